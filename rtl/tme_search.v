// Search contexts of one list
module tme_search #(
  parameter N_SEARCH = 4,
  parameter LIST = 0
) (
  input                     clk,
  input                     rst,
  input                     scan_en,

  // Context allocation
  input                     alloc_valid,
  input      [2:0]          alloc_index,
  input      [2:0]          alloc_op,
  input      [4:0]          alloc_bin,
  input      [15:0]         alloc_comm,
  input      [23:0]         alloc_src,
  input                     alloc_src_any,
  input      [31:0]         alloc_tag,
  input      [31:0]         alloc_tag_ign,
  input      [7:0]          alloc_rid,
  input      [27:0]         alloc_msg_id,
  input      [5:0]          alloc_handle,
  input      [21:0]         alloc_cancel_seq,
  input      [21:0]         alloc_snapshot,
  input      [7:0]          alloc_rows,
  input                     alloc_overflow,
  input      [3:0]          alloc_preload,
  input      [1:0]          alloc_preload_head,

  // Pending inserts of this list
  input      [4*112-1:0]    pending_payload,

  // Context state
  output     [N_SEARCH-1:0]    ctx_valid,
  output     [N_SEARCH*3-1:0]  ctx_op,
  output     [N_SEARCH*5-1:0]  ctx_bin,
  output     [N_SEARCH-1:0]    ctx_merged,
  output     [N_SEARCH-1:0]    ctx_done_next,
  output     [N_SEARCH*16-1:0] ctx_comm,
  output     [N_SEARCH*24-1:0] ctx_src,
  output     [N_SEARCH-1:0]    ctx_src_any,
  output     [N_SEARCH*32-1:0] ctx_tag,
  output     [N_SEARCH*32-1:0] ctx_tag_ign,
  output     [N_SEARCH*22-1:0] ctx_cancel_seq,
  output reg                   header_rows_ok,
  output reg                   command_waiting,

  // Update broadcast
  input                     update_valid,
  input                     update_list,
  input                     update_insert,
  input      [4:0]          update_bin,
  input      [2:0]          update_row,
  input      [2:0]          update_slot,
  input      [21:0]         update_seq,
  input      [23:0]         update_src,
  input      [31:0]         update_tag,
  input      [27:0]         update_msg_id,
  input      [N_SEARCH-1:0] snoop_hit,

  // Decision of the granted context
  input      [N_SEARCH-1:0] grant,
  output reg [2:0]          dec_op,
  output reg [15:0]         dec_comm,
  output reg [23:0]         dec_src,
  output reg                dec_src_any,
  output reg [31:0]         dec_tag,
  output reg [31:0]         dec_tag_ign,
  output reg [7:0]          dec_rid,
  output reg [27:0]         dec_msg_id,
  output reg [5:0]          dec_handle,
  output reg [21:0]         dec_cancel_seq,
  output reg                dec_overflow,
  output reg                dec_found,
  output reg [2:0]          dec_found_row,
  output reg [2:0]          dec_found_slot,
  output reg [21:0]         dec_found_seq,
  output reg [23:0]         dec_found_src,
  output reg [31:0]         dec_found_tag,
  output reg [27:0]         dec_found_msg_id,

  // Write engine of this list
  input                     write_request,
  input                     write_is_write,
  input      [7:0]          write_addr,
  input      [2:0]          write_slot,
  input      [127:0]        write_entry,
  output                    write_grant,

  // Copy read of an entry move
  input                     move_read_request,
  input      [7:0]          move_read_addr,
  input      [2:0]          move_read_slot,
  output                    move_read_grant,
  input      [4*128-1:0]    bank_partner,
  output     [127:0]        move_entry,

  // Bank access
  output     [3:0]          bank_ce,
  output     [3:0]          bank_we,
  output     [7:0]          bank_addr,
  output     [127:0]        bank_write_entry,
  output                    bank_write_slot_odd,
  output     [3:0]          bank_capture,
  output                    bank_capture_slot_odd,
  output                    bank_search_load,
  output     [15:0]         key_comm,
  output     [23:0]         key_src,
  output                    key_src_any,
  output     [31:0]         key_tag,
  output     [31:0]         key_tag_ign,
  output                    key_cancel,
  output     [21:0]         key_seq,
  output     [21:0]         key_snapshot,
  output     [21:0]         key_counter,
  output                    key_counter_wraps,
  output     [7:0]          bank_qualify,

  // Live and pending slots of the accessed row
  input      [7:0]          access_live,
  input      [7:0]          access_pending,

  // Registered bank results
  input      [7:0]          result_hit,
  input      [7:0]          result_wrap,
  input      [8*22-1:0]     result_seq,
  input      [8*24-1:0]     result_src,
  input      [8*32-1:0]     result_tag,
  input      [8*28-1:0]     result_msg_id
);

  localparam N = N_SEARCH;
  localparam PRQ = 0;
  localparam OP_CANCEL = 3'd4;
  localparam OP_HEADER = 3'd7;
  localparam ELEMENTS = N + 8;

  integer c;
  integer p;
  integer e;
  integer f;
  integer k;

  // Context registers
  reg  [N-1:0]      valid;
  reg  [N-1:0]      merged;
  reg  [N-1:0]      init_pending;
  reg  [N*8-1:0]    rows_left;
  reg  [N*7-1:0]    inserts;
  wire [21:0]       access_counter;
  reg  [N*4-1:0]    preload;
  reg  [N*2-1:0]    preload_head;
  wire [N*3-1:0]    op;
  wire [N*5-1:0]    bin;
  wire [N*16-1:0]   comm;
  wire [N*24-1:0]   src;
  wire [N-1:0]      src_any;
  wire [N*32-1:0]   tag;
  wire [N*32-1:0]   tag_ign;
  wire [N*8-1:0]    rid;
  wire [N*28-1:0]   msg_id;
  wire [N*6-1:0]    handle;
  wire [N*22-1:0]   cancel_seq;
  wire [N*22-1:0]   snapshot;
  wire [N-1:0]      overflow;

  // Candidate registers, N per context
  reg  [N*N-1:0]    cand_valid;
  wire [N*N-1:0]    cand_forward;
  wire [N*N-1:0]    cand_wrap;
  wire [N*N*3-1:0]  cand_row;
  wire [N*N*3-1:0]  cand_slot;
  wire [N*N*22-1:0] cand_seq;
  wire [N*N*24-1:0] cand_src;
  wire [N*N*32-1:0] cand_tag;
  wire [N*N*28-1:0] cand_msg_id;
  wire [N*24-1:0]   found_src;
  wire [N*32-1:0]   found_tag;

  // Port schedule
  reg  [N-1:0]      header_reading;
  reg  [N-1:0]      command_reading;
  reg               header_new;
  reg               header_read;
  reg               command_read;
  reg  [2:0]        read_index;
  reg  [7:0]        read_rows;
  reg  [4:0]        read_bin;
  reg  [7:0]        read_lowest;
  reg  [2:0]        read_row;
  wire              read_now;
  wire              read_last;

  // Access stage
  reg               access_search;
  reg  [2:0]        access_index;
  reg               access_last;
  reg  [7:0]        access_addr;
  reg  [3:0]        access_write_bank;
  reg  [3:0]        access_read_bank;
  reg               access_slot_odd;
  reg  [127:0]      access_entry;
  wire              entry_clk;
  wire              key_clk;
  reg  [15:0]       key_comm_q;
  reg  [23:0]       key_src_q;
  reg  [31:0]       key_tag_q;
  reg  [21:0]       key_snapshot_q;
  reg  [21:0]       key_counter_q;
  reg               key_counter_wraps_q;

  // Data stage
  reg               data_search;
  reg  [2:0]        data_index;
  reg               data_last;
  reg  [7:0]        data_addr;
  reg  [3:0]        data_capture;
  reg               data_slot_odd;
  reg  [7:0]        data_qualify;
  reg  [7:0]        data_kill;

  // Merge stage
  reg               merge_valid;
  reg  [2:0]        merge_index;
  reg               merge_last;
  reg  [2:0]        merge_row;

  // Per-context update terms
  reg  [N*N-1:0]    kill;
  reg  [N*N-1:0]    kept;
  reg  [N-1:0]      forward;
  reg  [N*N-1:0]    append;
  reg  [N-1:0]      merge_here;
  reg  [N*N-1:0]    load_init;
  reg  [N*N-1:0]    load_merge;
  reg  [N*N-1:0]    load_forward;
  reg  [N*N-1:0]    next_cand_valid;

  // Merge unit
  reg  [N-1:0]      merge_kept_valid;
  reg  [N-1:0]      merge_kept_forward;
  reg  [ELEMENTS-1:0]    element_valid;
  reg  [ELEMENTS-1:0]    element_forward;
  reg  [ELEMENTS-1:0]    element_wrap;
  reg  [ELEMENTS*3-1:0]  element_row;
  reg  [ELEMENTS*3-1:0]  element_slot;
  reg  [ELEMENTS*22-1:0] element_seq;
  reg  [ELEMENTS*24-1:0] element_src;
  reg  [ELEMENTS*32-1:0] element_tag;
  reg  [ELEMENTS*28-1:0] element_msg_id;
  reg  [ELEMENTS*ELEMENTS-1:0] beats;
  reg  [ELEMENTS*4-1:0]  rank;
  reg  [3:0]        merge_count;
  reg  [7:0]        duplicate;
  reg  [7:0]        merge_kill;
  reg               merge_forward;
  reg  [N-1:0]      merge_out_valid;
  reg  [N-1:0]      merge_out_forward;
  reg  [N-1:0]      merge_out_wrap;
  reg  [N*3-1:0]    merge_out_row;
  reg  [N*3-1:0]    merge_out_slot;
  reg  [N*22-1:0]   merge_out_seq;
  reg  [N*24-1:0]   merge_out_src;
  reg  [N*32-1:0]   merge_out_tag;
  reg  [N*28-1:0]   merge_out_msg_id;

  // Initial candidates from the pending inserts
  reg  [2:0]        init_index;
  reg  [3:0]        init_take;
  reg  [3:0]        init_count;
  reg  [N-1:0]      init_out_valid;
  reg  [N-1:0]      init_out_forward;
  reg  [N-1:0]      init_out_wrap;
  reg  [N*3-1:0]    init_out_row;
  reg  [N*3-1:0]    init_out_slot;
  reg  [N*22-1:0]   init_out_seq;
  reg  [N*24-1:0]   init_out_src;
  reg  [N*32-1:0]   init_out_tag;
  reg  [N*28-1:0]   init_out_msg_id;
  reg  [1:0]        init_entry;
  reg  [111:0]      init_payload;
  reg  [21:0]       init_snapshot;

  // Update broadcast of this list
  wire              update_here;

  // Flags padded to eight contexts for a three-bit index
  wire [7:0]        forward_wide;

  // Decision selection
  reg  [N-1:0]      dec_pick;
  reg               dec_taken;
  reg               dec_forward;

  // Read the context fields
  assign ctx_valid = valid;
  assign ctx_op = op;
  assign ctx_bin = bin;
  assign ctx_merged = merged;
  assign ctx_comm = comm;
  assign ctx_src = src;
  assign ctx_src_any = src_any;
  assign ctx_tag = tag;
  assign ctx_tag_ign = tag_ign;
  assign ctx_cancel_seq = cancel_seq;

  assign update_here = update_valid & (update_list == LIST[0]);
  assign forward_wide = {{(8-N){1'b0}}, forward};

  // Schedule the port for the next cycle
  always @(*) begin
    header_new = 1'b0;
    if (LIST == PRQ) begin
      header_new = alloc_valid & (alloc_op == OP_HEADER) & (|alloc_rows);
    end
    for (c = 0; c < N; c = c + 1) begin
      header_reading[c] = valid[c] & (op[c*3 +: 3] == OP_HEADER) & (|rows_left[c*8 +: 8]);
      command_reading[c] = valid[c] & (op[c*3 +: 3] != OP_HEADER) & (|rows_left[c*8 +: 8]);
    end
    header_read = header_new | (|header_reading);
    command_read = ~header_read & ~write_request & ~move_read_request & (|command_reading);
    read_index = 3'd0;
    read_rows = 8'd0;
    read_bin = 5'd0;
    if (header_new) begin
      read_index = alloc_index;
      read_rows = alloc_rows;
      read_bin = alloc_bin;
    end else begin
      for (c = N - 1; c >= 0; c = c - 1) begin
        if (header_read ? header_reading[c] : command_reading[c]) begin
          read_index = c[2:0];
          read_rows = rows_left[c*8 +: 8];
          read_bin = bin[c*5 +: 5];
        end
      end
    end
    read_lowest = read_rows & (~read_rows + 8'd1);
    read_row = 3'd0;
    for (k = 0; k < 8; k = k + 1) begin
      if (read_lowest[k]) begin
        read_row = k[2:0];
      end
    end
  end

  assign read_now = header_read | command_read;
  assign read_last = (read_rows & ~read_lowest) == 8'd0;
  assign write_grant = write_request & ~header_read;

  // A move's copy read goes after header reads and writes, before command reads
  assign move_read_grant = move_read_request & ~header_read & ~write_request;

  // Summaries for admission
  always @(*) begin
    header_rows_ok = 1'b1;
    command_waiting = 1'b0;
    for (c = 0; c < N; c = c + 1) begin
      if (header_reading[c]) begin
        header_rows_ok = header_rows_ok & at_most_two(rows_left[c*8 +: 8]);
      end
      command_waiting = command_waiting | command_reading[c];
    end
  end

  // Context flags
  always @(posedge clk) begin
    for (c = 0; c < N; c = c + 1) begin
      if (rst) begin
        valid[c] <= 1'b0;
      end else if (alloc_valid & (alloc_index == c[2:0])) begin
        valid[c] <= 1'b1;
      end else if (grant[c]) begin
        valid[c] <= 1'b0;
      end
      if (rst) begin
        init_pending[c] <= 1'b0;
      end else begin
        init_pending[c] <= alloc_valid & (alloc_index == c[2:0]);
      end
      if (alloc_valid & (alloc_index == c[2:0])) begin
        inserts[c*7 +: 7] <= 7'd0;
      end else if (update_here & update_insert & (update_bin == bin[c*5 +: 5]) & ~(&inserts[c*7 +: 7])) begin
        inserts[c*7 +: 7] <= inserts[c*7 +: 7] + 7'd1;
      end
      if (alloc_valid & (alloc_index == c[2:0])) begin
        rows_left[c*8 +: 8] <= header_new ? (alloc_rows & ~read_lowest) : alloc_rows;
        merged[c] <= alloc_rows == 8'd0;
        preload[c*4 +: 4] <= alloc_preload;
        preload_head[c*2 +: 2] <= alloc_preload_head;
      end else begin
        if (read_now & (read_index == c[2:0])) begin
          rows_left[c*8 +: 8] <= rows_left[c*8 +: 8] & ~read_lowest;
        end
        if (merge_valid & merge_last & (merge_index == c[2:0])) begin
          merged[c] <= 1'b1;
        end
      end
    end
  end

  // Decision eligibility for the next cycle
  genvar g;
  generate
    for (g = 0; g < N; g = g + 1) begin : g_done
      assign ctx_done_next[g] = valid[g] & ~grant[g] & (merged[g] | (merge_valid & merge_last & (merge_index == g)));
    end
  endgenerate

  // Context fields, loaded at allocation
  generate
    for (g = 0; g < N; g = g + 1) begin : g_context
      wire        context_clk;
      reg  [2:0]  op_q;
      reg  [4:0]  bin_q;
      reg  [15:0] comm_q;
      reg  [23:0] src_q;
      reg  [31:0] tag_q;
      reg  [7:0]  rid_q;
      reg  [21:0] snapshot_q;
      reg         overflow_q;

      tme_clock_gate u_context_gate (
        .clk         (clk),
        .enable      ((alloc_valid & (alloc_index == g)) | rst),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
      );

      always @(posedge context_clk) begin
        op_q <= alloc_op;
        bin_q <= alloc_bin;
        comm_q <= alloc_comm;
        src_q <= alloc_src;
        tag_q <= alloc_tag;
        rid_q <= alloc_rid;
        snapshot_q <= alloc_snapshot;
        overflow_q <= alloc_overflow;
      end

      assign op[g*3 +: 3] = op_q;
      assign bin[g*5 +: 5] = bin_q;
      assign comm[g*16 +: 16] = comm_q;
      assign src[g*24 +: 24] = src_q;
      assign tag[g*32 +: 32] = tag_q;
      assign rid[g*8 +: 8] = rid_q;
      assign snapshot[g*22 +: 22] = snapshot_q;
      assign overflow[g] = overflow_q;

      // Headers carry a message identifier and cancels a sequence number;
      // posts and probes carry wildcards and matched probes a handle.
      if (LIST == PRQ) begin : g_receive_key
        reg [27:0] msg_id_q;
        reg [21:0] cancel_seq_q;

        always @(posedge context_clk) begin
          msg_id_q <= alloc_msg_id;
          cancel_seq_q <= alloc_cancel_seq;
        end

        assign msg_id[g*28 +: 28] = msg_id_q;
        assign cancel_seq[g*22 +: 22] = cancel_seq_q;
        assign src_any[g] = 1'b0;
        assign tag_ign[g*32 +: 32] = 32'd0;
        assign handle[g*6 +: 6] = 6'd0;
      end else begin : g_message_key
        reg        src_any_q;
        reg [31:0] tag_ign_q;
        reg [5:0]  handle_q;

        always @(posedge context_clk) begin
          src_any_q <= alloc_src_any;
          tag_ign_q <= alloc_tag_ign;
          handle_q <= alloc_handle;
        end

        assign msg_id[g*28 +: 28] = 28'd0;
        assign cancel_seq[g*22 +: 22] = 22'd0;
        assign src_any[g] = src_any_q;
        assign tag_ign[g*32 +: 32] = tag_ign_q;
        assign handle[g*6 +: 6] = handle_q;
      end
    end
  endgenerate

  // Access stage registers
  always @(posedge clk) begin
    if (rst) begin
      access_search <= 1'b0;
      access_write_bank <= 4'd0;
      access_read_bank <= 4'd0;
    end else begin
      access_search <= read_now;
      access_write_bank <= 4'd0;
      access_read_bank <= 4'd0;
      if (write_grant & write_is_write) begin
        access_write_bank[write_slot[2:1]] <= 1'b1;
      end
      if (write_grant & ~write_is_write) begin
        access_read_bank[write_slot[2:1]] <= 1'b1;
      end
      if (move_read_grant) begin
        access_read_bank[move_read_slot[2:1]] <= 1'b1;
      end
    end
    access_index <= read_index;
    access_last <= read_last;
    access_addr <= read_now ? {read_bin, read_row} : (write_request ? write_addr : move_read_addr);

    // The copy read keeps its own slot, the opposite half of a partner read
    access_slot_odd <= write_request ? write_slot[0] : ~move_read_slot[0];
  end

  // Source entry of a move, kept in its bank's partner register
  assign move_entry = bank_partner[move_read_slot[2:1]*128 +: 128];

  tme_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      ((write_grant & write_is_write) | rst),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk) begin
    access_entry <= write_entry;
  end

  assign bank_ce = {4{access_search}} | access_write_bank | access_read_bank;
  assign bank_we = access_write_bank;
  assign bank_addr = access_addr;
  assign bank_write_entry = access_entry;
  assign bank_write_slot_odd = access_slot_odd;

  // Counter of the bin when the row is read: the snapshot plus the inserts
  // broadcast since the issue. Entries stored in the cycle before are not
  // in the SRAM yet, so they need not be counted.
  assign access_counter = snapshot[access_index*22 +: 22] + {15'd0, inserts[access_index*7 +: 7]};

  // Key of the row being read, for the match units in the next cycle
  tme_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (access_search | rst),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always @(posedge key_clk) begin
    key_comm_q <= comm[access_index*16 +: 16];
    key_src_q <= src[access_index*24 +: 24];
    key_tag_q <= tag[access_index*32 +: 32];
    key_snapshot_q <= snapshot[access_index*22 +: 22];
    key_counter_q <= access_counter;
    key_counter_wraps_q <= access_counter < snapshot[access_index*22 +: 22];
  end

  assign key_comm = key_comm_q;
  assign key_src = key_src_q;
  assign key_tag = key_tag_q;
  assign key_snapshot = key_snapshot_q;
  assign key_counter = key_counter_q;
  assign key_counter_wraps = key_counter_wraps_q;

  generate
    if (LIST == PRQ) begin : g_cancel_key
      reg        key_cancel_q;
      reg [21:0] key_seq_q;

      always @(posedge key_clk) begin
        key_cancel_q <= op[access_index*3 +: 3] == OP_CANCEL;
        key_seq_q <= cancel_seq[access_index*22 +: 22];
      end

      assign key_cancel = key_cancel_q;
      assign key_seq = key_seq_q;
      assign key_src_any = 1'b0;
      assign key_tag_ign = 32'd0;
    end else begin : g_wildcard_key
      reg        key_src_any_q;
      reg [31:0] key_tag_ign_q;
      wire [7:0] src_any_wide;

      assign src_any_wide = {{(8-N){1'b0}}, src_any};

      always @(posedge key_clk) begin
        key_src_any_q <= src_any_wide[access_index];
        key_tag_ign_q <= tag_ign[access_index*32 +: 32];
      end

      assign key_cancel = 1'b0;
      assign key_seq = 22'd0;
      assign key_src_any = key_src_any_q;
      assign key_tag_ign = key_tag_ign_q;
    end
  endgenerate

  // Data stage registers
  always @(posedge clk) begin
    if (rst) begin
      data_search <= 1'b0;
      data_capture <= 4'd0;
    end else begin
      data_search <= access_search;
      data_capture <= access_read_bank;
    end
    data_index <= access_index;
    data_last <= access_last;
    data_addr <= access_addr;
    data_slot_odd <= access_slot_odd;
    data_qualify <= access_live & ~access_pending;
  end

  // A removal decided in the access cycle is seen here, one cycle late for
  // the live mask, so it clears its slot before the match register.
  always @(*) begin
    data_kill = 8'd0;
    data_kill[update_slot] = update_here & ({update_bin, update_row} == data_addr);
  end

  assign bank_search_load = data_search;
  assign bank_qualify = data_qualify & ~data_kill;
  assign bank_capture = data_capture;
  assign bank_capture_slot_odd = data_slot_odd;

  // Merge stage registers
  always @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= data_search;
    end
    merge_index <= data_index;
    merge_last <= data_last;
    merge_row <= data_addr[2:0];
  end

  // Kill candidates at the broadcast slot and append forwarded inserts. A
  // forwarded insert that finds the last place taken is dropped: the
  // candidates ahead of it outnumber the removals still to come.
  always @(*) begin
    for (c = 0; c < N; c = c + 1) begin
      forward[c] = update_here & update_insert & snoop_hit[c];
      merge_here[c] = merge_valid & (merge_index == c[2:0]);
      for (p = 0; p < N; p = p + 1) begin
        kill[c*N+p] = update_here & (update_bin == bin[c*5 +: 5]) & (update_row == cand_row[(c*N+p)*3 +: 3])
                    & (update_slot == cand_slot[(c*N+p)*3 +: 3]);
        kept[c*N+p] = cand_valid[c*N+p] & ~kill[c*N+p];
      end
      for (p = 0; p < N; p = p + 1) begin
        append[c*N+p] = forward[c];
        for (f = p; f < N; f = f + 1) begin
          append[c*N+p] = append[c*N+p] & ~kept[c*N+f];
        end
        if (p > 0) begin
          append[c*N+p] = append[c*N+p] & kept[c*N+p-1];
        end
      end
      for (p = 0; p < N; p = p + 1) begin
        load_init[c*N+p] = init_pending[c];
        load_merge[c*N+p] = ~init_pending[c] & merge_here[c];
        load_forward[c*N+p] = ~init_pending[c] & ~merge_here[c] & append[c*N+p];
        if (init_pending[c]) begin
          next_cand_valid[c*N+p] = init_out_valid[p];
        end else if (merge_here[c]) begin
          next_cand_valid[c*N+p] = merge_out_valid[p];
        end else begin
          next_cand_valid[c*N+p] = kept[c*N+p] | append[c*N+p];
        end
      end
    end
  end

  // Candidate registers
  generate
    for (g = 0; g < N * N; g = g + 1) begin : g_candidate
      wire        candidate_clk;
      reg         forward_q;
      reg         wrap_q;
      reg  [2:0]  row_q;
      reg  [2:0]  slot_q;
      reg  [21:0] seq_q;

      tme_clock_gate u_candidate_gate (
        .clk         (clk),
        .enable      (load_init[g] | load_merge[g] | load_forward[g] | rst),
        .test_enable (scan_en),
        .gated_clk   (candidate_clk)
      );

      always @(posedge candidate_clk) begin
        forward_q <= (load_init[g] & init_out_forward[g%N]) | (load_merge[g] & merge_out_forward[g%N]) | load_forward[g];
        wrap_q <= (load_init[g] & init_out_wrap[g%N]) | (load_merge[g] & merge_out_wrap[g%N]);
        row_q <= ({3{load_init[g]}} & init_out_row[(g%N)*3 +: 3]) | ({3{load_merge[g]}} & merge_out_row[(g%N)*3 +: 3])
               | ({3{load_forward[g]}} & update_row);
        slot_q <= ({3{load_init[g]}} & init_out_slot[(g%N)*3 +: 3]) | ({3{load_merge[g]}} & merge_out_slot[(g%N)*3 +: 3])
                | ({3{load_forward[g]}} & update_slot);
        seq_q <= ({22{load_init[g]}} & init_out_seq[(g%N)*22 +: 22]) | ({22{load_merge[g]}} & merge_out_seq[(g%N)*22 +: 22])
               | ({22{load_forward[g]}} & update_seq);
      end

      assign cand_forward[g] = forward_q;
      assign cand_wrap[g] = wrap_q;
      assign cand_row[g*3 +: 3] = row_q;
      assign cand_slot[g*3 +: 3] = slot_q;
      assign cand_seq[g*22 +: 22] = seq_q;

      // A message candidate carries the result fields. A receive candidate
      // needs them only for a cancel, which has a single hit, so they are
      // kept once per context from the first candidate.
      if (LIST == PRQ) begin : g_receive
        assign cand_src[g*24 +: 24] = found_src[(g/N)*24 +: 24];
        assign cand_tag[g*32 +: 32] = found_tag[(g/N)*32 +: 32];
        assign cand_msg_id[g*28 +: 28] = 28'd0;
      end else begin : g_message
        reg [23:0] src_q;
        reg [31:0] tag_q;
        reg [27:0] msg_id_q;

        always @(posedge candidate_clk) begin
          src_q <= ({24{load_init[g]}} & init_out_src[(g%N)*24 +: 24]) | ({24{load_merge[g]}} & merge_out_src[(g%N)*24 +: 24])
                 | ({24{load_forward[g]}} & update_src);
          tag_q <= ({32{load_init[g]}} & init_out_tag[(g%N)*32 +: 32]) | ({32{load_merge[g]}} & merge_out_tag[(g%N)*32 +: 32])
                 | ({32{load_forward[g]}} & update_tag);
          msg_id_q <= ({28{load_init[g]}} & init_out_msg_id[(g%N)*28 +: 28]) | ({28{load_merge[g]}} & merge_out_msg_id[(g%N)*28 +: 28])
                    | ({28{load_forward[g]}} & update_msg_id);
        end

        assign cand_src[g*24 +: 24] = src_q;
        assign cand_tag[g*32 +: 32] = tag_q;
        assign cand_msg_id[g*28 +: 28] = msg_id_q;
      end
    end

    // Result fields of a cancel's candidate
    for (g = 0; g < N; g = g + 1) begin : g_found
      if (LIST == PRQ) begin : g_receive
        wire       found_clk;
        wire       load_first;
        reg [23:0] src_q;
        reg [31:0] tag_q;

        assign load_first = load_init[g*N] | load_merge[g*N] | load_forward[g*N];

        tme_clock_gate u_found_gate (
          .clk         (clk),
          .enable      (load_first | rst),
          .test_enable (scan_en),
          .gated_clk   (found_clk)
        );

        always @(posedge found_clk) begin
          src_q <= ({24{load_init[g*N]}} & init_out_src[23:0]) | ({24{load_merge[g*N]}} & merge_out_src[23:0])
                 | ({24{load_forward[g*N]}} & update_src);
          tag_q <= ({32{load_init[g*N]}} & init_out_tag[31:0]) | ({32{load_merge[g*N]}} & merge_out_tag[31:0])
                 | ({32{load_forward[g*N]}} & update_tag);
        end

        assign found_src[g*24 +: 24] = src_q;
        assign found_tag[g*32 +: 32] = tag_q;
      end else begin : g_message
        assign found_src[g*24 +: 24] = 24'd0;
        assign found_tag[g*32 +: 32] = 32'd0;
      end
    end
  endgenerate

  always @(posedge clk) begin
    cand_valid <= next_cand_valid;
  end

  // Collect the merge elements: kept candidates first, then the row's hits.
  // A hit already held as a candidate, a pending insert written since, is
  // dropped.
  always @(*) begin
    duplicate = 8'd0;
    merge_kill = 8'd0;
    for (p = 0; p < N; p = p + 1) begin
      merge_kept_valid[p] = kept[merge_index*N+p];
      merge_kept_forward[p] = cand_forward[merge_index*N+p];
      if (cand_valid[merge_index*N+p] & (cand_row[(merge_index*N+p)*3 +: 3] == merge_row)) begin
        duplicate[cand_slot[(merge_index*N+p)*3 +: 3]] = 1'b1;
      end
    end
    merge_kill[update_slot] = update_here & (update_bin == bin[merge_index*5 +: 5]) & (update_row == merge_row);
    merge_forward = forward_wide[merge_index];
    for (p = 0; p < N; p = p + 1) begin
      element_valid[p] = merge_kept_valid[p];
      element_forward[p] = merge_kept_forward[p];
      element_wrap[p] = cand_wrap[merge_index*N+p];
      element_row[p*3 +: 3] = cand_row[(merge_index*N+p)*3 +: 3];
      element_slot[p*3 +: 3] = cand_slot[(merge_index*N+p)*3 +: 3];
      element_seq[p*22 +: 22] = cand_seq[(merge_index*N+p)*22 +: 22];
      element_src[p*24 +: 24] = cand_src[(merge_index*N+p)*24 +: 24];
      element_tag[p*32 +: 32] = cand_tag[(merge_index*N+p)*32 +: 32];
      element_msg_id[p*28 +: 28] = cand_msg_id[(merge_index*N+p)*28 +: 28];
    end
    for (k = 0; k < 8; k = k + 1) begin
      element_valid[N+k] = result_hit[k] & ~duplicate[k] & ~merge_kill[k];
      element_forward[N+k] = 1'b0;
      element_wrap[N+k] = result_wrap[k];
      element_row[(N+k)*3 +: 3] = merge_row;
      element_slot[(N+k)*3 +: 3] = k[2:0];
      element_seq[(N+k)*22 +: 22] = result_seq[k*22 +: 22];
      element_src[(N+k)*24 +: 24] = result_src[k*24 +: 24];
      element_tag[(N+k)*32 +: 32] = result_tag[k*32 +: 32];
      element_msg_id[(N+k)*28 +: 28] = (LIST == PRQ) ? 28'd0 : result_msg_id[k*28 +: 28];
    end
  end

  // Rank the elements: kept ones keep their order, hits rank by age, and
  // forwarded candidates come after every hit.
  always @(*) begin
    beats = {ELEMENTS*ELEMENTS{1'b0}};
    for (e = 0; e < ELEMENTS; e = e + 1) begin
      for (f = 0; f < ELEMENTS; f = f + 1) begin
        if ((e < N) && (f < N)) begin
          beats[e*ELEMENTS+f] = e < f;
        end else if ((e >= N) && (f >= N) && (e < f)) begin
          beats[e*ELEMENTS+f] = ~older(element_wrap[f], element_seq[f*22 +: 22], element_wrap[e], element_seq[e*22 +: 22]);
          beats[f*ELEMENTS+e] = ~beats[e*ELEMENTS+f];
        end else if ((e >= N) && (f < N)) begin
          beats[e*ELEMENTS+f] = element_forward[f] | older(element_wrap[e], element_seq[e*22 +: 22], element_wrap[f], element_seq[f*22 +: 22]);
          beats[f*ELEMENTS+e] = ~beats[e*ELEMENTS+f];
        end
      end
    end
    merge_count = 4'd0;
    for (f = 0; f < ELEMENTS; f = f + 1) begin
      rank[f*4 +: 4] = 4'd0;
      for (e = 0; e < ELEMENTS; e = e + 1) begin
        rank[f*4 +: 4] = rank[f*4 +: 4] + {3'd0, element_valid[e] & beats[e*ELEMENTS+f]};
      end
      merge_count = merge_count + {3'd0, element_valid[f]};
    end
  end

  // Place the N best elements, then a forwarded insert
  always @(*) begin
    for (p = 0; p < N; p = p + 1) begin
      merge_out_valid[p] = 1'b0;
      merge_out_forward[p] = 1'b0;
      merge_out_wrap[p] = 1'b0;
      merge_out_row[p*3 +: 3] = 3'd0;
      merge_out_slot[p*3 +: 3] = 3'd0;
      merge_out_seq[p*22 +: 22] = 22'd0;
      merge_out_src[p*24 +: 24] = 24'd0;
      merge_out_tag[p*32 +: 32] = 32'd0;
      merge_out_msg_id[p*28 +: 28] = 28'd0;
      for (e = 0; e < ELEMENTS; e = e + 1) begin
        if (element_valid[e] & (rank[e*4 +: 4] == p[3:0])) begin
          merge_out_valid[p] = 1'b1;
          merge_out_forward[p] = merge_out_forward[p] | element_forward[e];
          merge_out_wrap[p] = merge_out_wrap[p] | element_wrap[e];
          merge_out_row[p*3 +: 3] = merge_out_row[p*3 +: 3] | element_row[e*3 +: 3];
          merge_out_slot[p*3 +: 3] = merge_out_slot[p*3 +: 3] | element_slot[e*3 +: 3];
          merge_out_seq[p*22 +: 22] = merge_out_seq[p*22 +: 22] | element_seq[e*22 +: 22];
          merge_out_src[p*24 +: 24] = merge_out_src[p*24 +: 24] | element_src[e*24 +: 24];
          merge_out_tag[p*32 +: 32] = merge_out_tag[p*32 +: 32] | element_tag[e*32 +: 32];
          merge_out_msg_id[p*28 +: 28] = merge_out_msg_id[p*28 +: 28] | element_msg_id[e*28 +: 28];
        end
      end
      if (merge_forward & (merge_count == p[3:0])) begin
        merge_out_valid[p] = 1'b1;
        merge_out_forward[p] = 1'b1;
        merge_out_row[p*3 +: 3] = update_row;
        merge_out_slot[p*3 +: 3] = update_slot;
        merge_out_seq[p*22 +: 22] = update_seq;
        merge_out_src[p*24 +: 24] = update_src;
        merge_out_tag[p*32 +: 32] = update_tag;
        merge_out_msg_id[p*28 +: 28] = (LIST == PRQ) ? 28'd0 : update_msg_id;
      end
    end
  end

  // Pending inserts of the bin, in queue order, become the first candidates
  always @(*) begin
    init_index = 3'd0;
    for (c = N - 1; c >= 0; c = c - 1) begin
      if (init_pending[c]) begin
        init_index = c[2:0];
      end
    end
    init_snapshot = snapshot[init_index*22 +: 22];
    for (k = 0; k < 4; k = k + 1) begin
      init_entry = preload_head[init_index*2 +: 2] + k[1:0];
      init_payload = pending_payload[init_entry*112 +: 112];
      init_take[k] = preload[init_index*4+k] & ~(update_here & (update_bin == bin[init_index*5 +: 5])
                   & (update_row == init_payload[2:0]) & (update_slot == init_payload[5:3]));
    end
    init_count = 4'd0;
    for (p = 0; p < N; p = p + 1) begin
      init_out_valid[p] = 1'b0;
      init_out_forward[p] = 1'b0;
      init_out_wrap[p] = 1'b0;
      init_out_row[p*3 +: 3] = 3'd0;
      init_out_slot[p*3 +: 3] = 3'd0;
      init_out_seq[p*22 +: 22] = 22'd0;
      init_out_src[p*24 +: 24] = 24'd0;
      init_out_tag[p*32 +: 32] = 32'd0;
      init_out_msg_id[p*28 +: 28] = 28'd0;
    end
    for (k = 0; k < 4; k = k + 1) begin
      init_entry = preload_head[init_index*2 +: 2] + k[1:0];
      init_payload = pending_payload[init_entry*112 +: 112];
      for (p = 0; p < N; p = p + 1) begin
        if (init_take[k] & (init_count == p[3:0])) begin
          init_out_valid[p] = 1'b1;
          init_out_wrap[p] = init_payload[27:6] > init_snapshot;
          init_out_row[p*3 +: 3] = init_payload[2:0];
          init_out_slot[p*3 +: 3] = init_payload[5:3];
          init_out_seq[p*22 +: 22] = init_payload[27:6];
          init_out_src[p*24 +: 24] = init_payload[51:28];
          init_out_tag[p*32 +: 32] = init_payload[83:52];
          init_out_msg_id[p*28 +: 28] = (LIST == PRQ) ? 28'd0 : init_payload[111:84];
        end
      end
      init_count = init_count + {3'd0, init_take[k]};
    end
    for (p = 0; p < N; p = p + 1) begin
      if (forward_wide[init_index] & (init_count == p[3:0])) begin
        init_out_valid[p] = 1'b1;
        init_out_forward[p] = 1'b1;
        init_out_row[p*3 +: 3] = update_row;
        init_out_slot[p*3 +: 3] = update_slot;
        init_out_seq[p*22 +: 22] = update_seq;
        init_out_src[p*24 +: 24] = update_src;
        init_out_tag[p*32 +: 32] = update_tag;
        init_out_msg_id[p*28 +: 28] = (LIST == PRQ) ? 28'd0 : update_msg_id;
      end
    end
  end

  // Oldest surviving candidate of the granted context, else the insert
  // broadcast in this cycle when it matches.
  always @(*) begin
    dec_op = 3'd0;
    dec_comm = 16'd0;
    dec_src = 24'd0;
    dec_src_any = 1'b0;
    dec_tag = 32'd0;
    dec_tag_ign = 32'd0;
    dec_rid = 8'd0;
    dec_msg_id = 28'd0;
    dec_handle = 6'd0;
    dec_cancel_seq = 22'd0;
    dec_overflow = 1'b0;
    dec_found = 1'b0;
    dec_found_row = 3'd0;
    dec_found_slot = 3'd0;
    dec_found_seq = 22'd0;
    dec_found_src = 24'd0;
    dec_found_tag = 32'd0;
    dec_found_msg_id = 28'd0;
    for (c = 0; c < N; c = c + 1) begin
      dec_op = dec_op | ({3{grant[c]}} & op[c*3 +: 3]);
      dec_comm = dec_comm | ({16{grant[c]}} & comm[c*16 +: 16]);
      dec_src = dec_src | ({24{grant[c]}} & src[c*24 +: 24]);
      dec_src_any = dec_src_any | (grant[c] & src_any[c]);
      dec_tag = dec_tag | ({32{grant[c]}} & tag[c*32 +: 32]);
      dec_tag_ign = dec_tag_ign | ({32{grant[c]}} & tag_ign[c*32 +: 32]);
      dec_rid = dec_rid | ({8{grant[c]}} & rid[c*8 +: 8]);
      dec_msg_id = dec_msg_id | ({28{grant[c]}} & msg_id[c*28 +: 28]);
      dec_handle = dec_handle | ({6{grant[c]}} & handle[c*6 +: 6]);
      dec_cancel_seq = dec_cancel_seq | ({22{grant[c]}} & cancel_seq[c*22 +: 22]);
      dec_overflow = dec_overflow | (grant[c] & overflow[c]);
      dec_taken = 1'b0;
      for (p = 0; p < N; p = p + 1) begin
        dec_pick[p] = grant[c] & kept[c*N+p] & ~dec_taken;
        dec_taken = dec_taken | kept[c*N+p];
        dec_found = dec_found | dec_pick[p];
        dec_found_row = dec_found_row | ({3{dec_pick[p]}} & cand_row[(c*N+p)*3 +: 3]);
        dec_found_slot = dec_found_slot | ({3{dec_pick[p]}} & cand_slot[(c*N+p)*3 +: 3]);
        dec_found_seq = dec_found_seq | ({22{dec_pick[p]}} & cand_seq[(c*N+p)*22 +: 22]);
        dec_found_src = dec_found_src | ({24{dec_pick[p]}} & cand_src[(c*N+p)*24 +: 24]);
        dec_found_tag = dec_found_tag | ({32{dec_pick[p]}} & cand_tag[(c*N+p)*32 +: 32]);
        dec_found_msg_id = dec_found_msg_id | ({28{dec_pick[p]}} & cand_msg_id[(c*N+p)*28 +: 28]);
      end
      dec_forward = grant[c] & ~dec_taken & forward[c];
      dec_found = dec_found | dec_forward;
      dec_found_row = dec_found_row | ({3{dec_forward}} & update_row);
      dec_found_slot = dec_found_slot | ({3{dec_forward}} & update_slot);
      dec_found_seq = dec_found_seq | ({22{dec_forward}} & update_seq);
      dec_found_src = dec_found_src | ({24{dec_forward}} & update_src);
      dec_found_tag = dec_found_tag | ({32{dec_forward}} & update_tag);
      dec_found_msg_id = dec_found_msg_id | ({28{dec_forward & (LIST != PRQ)}} & update_msg_id);
    end
  end

  // At most two rows left
  function at_most_two;
    input [7:0] rows;
    reg   [7:0] fewer;
    begin
      fewer = rows & (rows - 8'd1);
      at_most_two = (fewer & (fewer - 8'd1)) == 8'd0;
    end
  endfunction

  // Age order: an entry numbered above the snapshot wrapped and is older;
  // otherwise the lower number is older.
  function older;
    input        wrap_a;
    input [21:0] seq_a;
    input        wrap_b;
    input [21:0] seq_b;
    begin
      older = (wrap_a & ~wrap_b) | (~(wrap_a ^ wrap_b) & (seq_a < seq_b));
    end
  endfunction

endmodule
