// Order, decision, update broadcast and pending inserts
module tme_hazard #(
  parameter N_SEARCH = 4,
  parameter N_COMMAND = 3
) (
  input                        clk,
  input                        rst,
  input                        scan_en,

  // Allocation of a PRQ context
  input                        prq_alloc_valid,
  input      [2:0]             prq_alloc_index,
  input      [2:0]             prq_alloc_op,
  input      [4:0]             prq_alloc_bin,
  input      [15:0]            prq_alloc_comm,
  input      [23:0]            prq_alloc_src,
  input      [31:0]            prq_alloc_tag,
  input      [21:0]            prq_alloc_cancel_seq,
  output     [3:0]             prq_preload,
  output     [1:0]             prq_preload_head,

  // Allocation of a UMQ context
  input                        umq_alloc_valid,
  input      [2:0]             umq_alloc_index,
  input      [4:0]             umq_alloc_bin,
  input      [15:0]            umq_alloc_comm,
  input      [23:0]            umq_alloc_src,
  input                        umq_alloc_src_any,
  input      [31:0]            umq_alloc_tag,
  input      [31:0]            umq_alloc_tag_ign,
  output     [3:0]             umq_preload,
  output     [1:0]             umq_preload_head,

  // Context state of both lists
  input      [N_SEARCH-1:0]    prq_ctx_valid,
  input      [N_SEARCH*3-1:0]  prq_ctx_op,
  input      [N_SEARCH*5-1:0]  prq_ctx_bin,
  input      [N_SEARCH-1:0]    prq_ctx_merged,
  input      [N_SEARCH-1:0]    prq_ctx_done_next,
  input      [N_SEARCH*16-1:0] prq_ctx_comm,
  input      [N_SEARCH*24-1:0] prq_ctx_src,
  input      [N_SEARCH*32-1:0] prq_ctx_tag,
  input      [N_SEARCH*22-1:0] prq_ctx_cancel_seq,
  input      [N_COMMAND-1:0]   umq_ctx_valid,
  input      [N_COMMAND*3-1:0] umq_ctx_op,
  input      [N_COMMAND*5-1:0] umq_ctx_bin,
  input      [N_COMMAND-1:0]   umq_ctx_merged,
  input      [N_COMMAND-1:0]   umq_ctx_done_next,
  input      [N_COMMAND*16-1:0] umq_ctx_comm,
  input      [N_COMMAND*24-1:0] umq_ctx_src,
  input      [N_COMMAND-1:0]   umq_ctx_src_any,
  input      [N_COMMAND*32-1:0] umq_ctx_tag,
  input      [N_COMMAND*32-1:0] umq_ctx_tag_ign,

  // Decision grant, registered
  output reg [N_SEARCH-1:0]    prq_grant,
  output reg [N_COMMAND-1:0]   umq_grant,
  output reg                   dec_active,
  output reg [4:0]             dec_bin,
  output reg [31:0]            dec_bin_select,

  // Granted context and its oldest candidate, from the list of the grant
  input      [2:0]             prq_dec_op,
  input      [15:0]            prq_dec_comm,
  input      [23:0]            prq_dec_src,
  input                        prq_dec_src_any,
  input      [31:0]            prq_dec_tag,
  input      [31:0]            prq_dec_tag_ign,
  input      [7:0]             prq_dec_rid,
  input      [27:0]            prq_dec_msg_id,
  input      [5:0]             prq_dec_handle,
  input      [21:0]            prq_dec_cancel_seq,
  input                        prq_dec_overflow,
  input                        prq_dec_found,
  input      [2:0]             prq_dec_found_row,
  input      [2:0]             prq_dec_found_slot,
  input      [21:0]            prq_dec_found_seq,
  input      [23:0]            prq_dec_found_src,
  input      [31:0]            prq_dec_found_tag,
  input      [27:0]            prq_dec_found_msg_id,
  input      [2:0]             umq_dec_op,
  input      [15:0]            umq_dec_comm,
  input      [23:0]            umq_dec_src,
  input                        umq_dec_src_any,
  input      [31:0]            umq_dec_tag,
  input      [31:0]            umq_dec_tag_ign,
  input      [7:0]             umq_dec_rid,
  input      [27:0]            umq_dec_msg_id,
  input      [5:0]             umq_dec_handle,
  input      [21:0]            umq_dec_cancel_seq,
  input                        umq_dec_overflow,
  input                        umq_dec_found,
  input      [2:0]             umq_dec_found_row,
  input      [2:0]             umq_dec_found_slot,
  input      [21:0]            umq_dec_found_seq,
  input      [23:0]            umq_dec_found_src,
  input      [31:0]            umq_dec_found_tag,
  input      [27:0]            umq_dec_found_msg_id,

  // Insert positions of the decided bin
  input      [2:0]             prq_insert_row,
  input      [2:0]             prq_insert_slot,
  input                        prq_insert_full,
  input                        prq_insert_lap,
  input      [21:0]            prq_insert_seq,
  input                        prq_insert_partner_live,
  input      [2:0]             umq_insert_row,
  input      [2:0]             umq_insert_slot,
  input                        umq_insert_full,
  input                        umq_insert_lap,
  input      [21:0]            umq_insert_seq,
  input                        umq_insert_partner_live,

  // Entry move: choice of each list on the presented bin, switch and copy
  input                        prq_move_spread,
  input      [2:0]             prq_move_pick_source_row,
  input      [2:0]             prq_move_pick_source_slot,
  input      [2:0]             prq_move_pick_target_row,
  input      [2:0]             prq_move_pick_target_slot,
  input                        umq_move_spread,
  input      [2:0]             umq_move_pick_source_row,
  input      [2:0]             umq_move_pick_source_slot,
  input      [2:0]             umq_move_pick_target_row,
  input      [2:0]             umq_move_pick_target_slot,
  output reg                   move_list,
  output reg [4:0]             move_bin,
  output reg [2:0]             move_source_row,
  output reg [2:0]             move_source_slot,
  output reg [2:0]             move_target_row,
  output reg [2:0]             move_target_slot,
  output                       prq_move_switch,
  output                       umq_move_switch,
  output                       prq_move_read_request,
  output                       umq_move_read_request,
  output     [7:0]             move_read_addr,
  input                        prq_move_read_grant,
  input                        umq_move_read_grant,
  input      [127:0]           prq_move_entry,
  input      [127:0]           umq_move_entry,
  output                       prq_move_reserve,
  output                       umq_move_reserve,
  output                       move_hold_headers,
  output                       move_hold_commands,

  // List updates
  output                       prq_update_insert,
  output                       prq_update_remove,
  output                       umq_update_insert,
  output                       umq_update_remove,
  output     [2:0]             update_remove_row,
  output     [2:0]             update_remove_slot,
  output                       update_remove_half,

  // Update broadcast, visible the cycle after the decision
  output reg                   update_valid,
  output reg                   update_list,
  output reg                   update_insert,
  output reg [4:0]             update_bin,
  output reg [2:0]             update_row,
  output reg [2:0]             update_slot,
  output reg [21:0]            update_seq,
  output reg [23:0]            update_src,
  output reg [31:0]            update_tag,
  output reg [27:0]            update_msg_id,
  output     [N_SEARCH-1:0]    prq_snoop_hit,
  output     [N_COMMAND-1:0]   umq_snoop_hit,

  // Write engines
  output                       prq_write_request,
  output                       prq_write_is_write,
  output     [7:0]             prq_write_addr,
  output     [2:0]             prq_write_slot,
  output     [127:0]           prq_write_entry,
  input                        prq_write_grant,
  output                       umq_write_request,
  output                       umq_write_is_write,
  output     [7:0]             umq_write_addr,
  output     [2:0]             umq_write_slot,
  output     [127:0]           umq_write_entry,
  input                        umq_write_grant,

  // Pending slots of the accessed rows and pending payloads
  input      [7:0]             prq_access_addr,
  output     [7:0]             prq_access_pending,
  input      [7:0]             umq_access_addr,
  output     [7:0]             umq_access_pending,
  output     [4*112-1:0]       prq_pending_payload,
  output     [4*112-1:0]       umq_pending_payload,
  output                       prq_pending_low,
  output                       umq_pending_low,

  // Result of the decision
  output                       res_valid,
  output                       res_is_header,
  output reg [3:0]             res_kind,
  output     [7:0]             res_rid,
  output     [15:0]            res_comm,
  output     [23:0]            res_src,
  output     [31:0]            res_tag,
  output     [27:0]            res_msg_id,
  output     [21:0]            res_seq,
  output     [5:0]             res_handle,
  output reg [31:0]            urgent_bins,
  input      [31:0]            overflow_bins,

  // Handle table
  output reg                   commit_valid,
  output reg [5:0]             commit_handle,
  output reg [27:0]            commit_msg_id,
  output reg                   release_valid,
  output reg [5:0]             release_handle,

  // Counter events
  output reg                   ev_header,
  output reg                   ev_post,
  output reg                   ev_match,
  output reg                   ev_drop,
  output reg                   ev_lap,
  output reg                   ev_overflow_set,
  output reg [4:0]             ev_overflow_bin,
  output                       events_pending
);

  localparam N = N_SEARCH;
  localparam U = N_COMMAND;
  localparam M = N_SEARCH + N_COMMAND;
  localparam DEPTH = 4;
  localparam PRQ = 0;
  localparam UMQ = 1;

  localparam OP_POST = 3'd0;
  localparam OP_PROBE = 3'd1;
  localparam OP_MPROBE = 3'd2;
  localparam OP_CANCEL = 3'd4;
  localparam OP_HEADER = 3'd7;

  localparam HDR_MATCHED = 4'd1;
  localparam HDR_UNEXPECTED = 4'd2;
  localparam HDR_DROPPED = 4'd3;
  localparam POST_POSTED = 4'd4;
  localparam POST_MATCHED = 4'd5;
  localparam POST_FULL = 4'd6;
  localparam PROBE_FOUND = 4'd7;
  localparam PROBE_EMPTY = 4'd8;
  localparam MPROBE_FOUND = 4'd9;
  localparam CANCEL_DONE = 4'd13;
  localparam CANCEL_NOT_FOUND = 4'd14;

  localparam MOVE_SCAN = 2'd0;
  localparam MOVE_READ = 2'd1;
  localparam MOVE_COPY = 2'd2;
  localparam MOVE_SWITCH = 2'd3;

  integer i;
  integer j;
  integer k;
  integer p;

  // Contexts of both lists: PRQ first, then UMQ
  wire [M-1:0]   ctx_valid;
  wire [M*3-1:0] ctx_op;
  wire [M*5-1:0] ctx_bin;
  wire [M-1:0]   ctx_merged;
  wire [M-1:0]   ctx_done_next;
  wire [M-1:0]   grant;
  reg  [M-1:0]   ctx_header;
  reg  [M-1:0]   ctx_post;

  reg  [M*M-1:0] waits_for;
  reg  [M*M-1:0] issued_before;
  reg  [M-1:0]   hdr_new;
  reg  [M-1:0]   cmd_new;
  wire [4:0]     cmd_new_bin;
  reg  [M-1:0]   active;
  reg  [M-1:0]   oldest_command;
  reg  [M-1:0]   search_done;

  reg  [M-1:0]   eligible;
  reg  [M-1:0]   next_grant;
  reg  [M-1:0]   candidate;
  reg  [M*N-1:0] blocked;
  reg  [M*N-1:0] oldest_blocked;
  reg  [M-1:0]   urgent;
  reg            any_urgent;
  reg  [M*M-1:0] beats;
  reg            first_deadline;
  reg            same_deadline;
  reg  [4:0]     next_bin;
  wire [1:0]     room;

  // Decision fields of the granted list
  wire [2:0]     search_op;
  wire [15:0]    search_comm;
  wire [23:0]    search_src;
  wire           search_src_any;
  wire [31:0]    search_tag;
  wire [31:0]    search_tag_ign;
  wire [7:0]     search_rid;
  wire [27:0]    search_msg_id;
  wire [5:0]     search_handle;
  wire [21:0]    search_cancel_seq;
  wire           search_overflow;
  wire           found;
  wire [2:0]     found_row;
  wire [2:0]     found_slot;
  wire [21:0]    found_seq;
  wire [23:0]    found_src;
  wire [31:0]    found_tag;
  wire [27:0]    found_msg_id;

  // Decision terms
  wire           header;
  wire           post;
  wire           probe;
  wire           mprobe;
  wire           cancel;
  wire           store;
  wire           overflow_now;
  wire           take;
  wire           miss;
  wire           refuse;
  wire           insert;
  wire           remove;
  wire           drop;
  wire           lap_event;
  wire           full;
  wire           lap;
  wire [21:0]    insert_seq;
  wire [2:0]     insert_row;
  wire [2:0]     insert_slot;
  wire           use_found;
  wire           use_key;
  wire [1:0]     push;

  // Entry move
  reg  [1:0]     move_step;
  reg  [1:0]     move_wait;
  reg  [4:0]     move_pointer;
  reg            move_abandon;
  reg            move_bin_busy;
  wire           move_choose;
  wire           move_hit;
  wire           move_stop;
  wire           move_read_grant;
  wire           move_copy_next;
  wire           move_copy_due;
  wire           move_push_due;
  wire           move_push_now;
  wire [1:0]     move_push;
  wire           move_switch_now;
  wire [1:0]     move_target_pending;
  wire [4:0]     move_present_bin;

  // Update broadcast fields used by the snoop
  reg  [15:0]    update_comm;
  reg            update_src_any;
  reg  [31:0]    update_tag_ign;

  // Pending insert queues
  wire [1:0]     write_grant;
  wire [2*8-1:0] access_addr;
  wire [2*8-1:0] access_pending;
  wire [2*3-1:0] queue_count;
  wire [1:0]     queue_pop;
  wire [2*4-1:0] preload_hits;
  wire [2*2-1:0] preload_head;

  assign ctx_valid = {umq_ctx_valid, prq_ctx_valid};
  assign ctx_op = {umq_ctx_op, prq_ctx_op};
  assign ctx_bin = {umq_ctx_bin, prq_ctx_bin};
  assign ctx_merged = {umq_ctx_merged, prq_ctx_merged};
  assign ctx_done_next = {umq_ctx_done_next, prq_ctx_done_next};
  assign grant = {umq_grant, prq_grant};

  always @(*) begin
    for (i = 0; i < M; i = i + 1) begin
      ctx_header[i] = (i < N) && (ctx_op[i*3 +: 3] == OP_HEADER);
      ctx_post[i] = (i >= N) && (ctx_op[i*3 +: 3] == OP_POST);
    end
  end

  // New contexts of this cycle
  assign cmd_new_bin = (prq_alloc_valid & (prq_alloc_op != OP_HEADER)) ? prq_alloc_bin : umq_alloc_bin;

  always @(*) begin
    hdr_new = {M{1'b0}};
    cmd_new = {M{1'b0}};
    for (i = 0; i < N; i = i + 1) begin
      hdr_new[i] = prq_alloc_valid & (prq_alloc_op == OP_HEADER) & (prq_alloc_index == i[2:0]);
      cmd_new[i] = prq_alloc_valid & (prq_alloc_op != OP_HEADER) & (prq_alloc_index == i[2:0]);
    end
    for (i = 0; i < U; i = i + 1) begin
      cmd_new[N+i] = umq_alloc_valid & (umq_alloc_index == i[2:0]);
    end
    active = ctx_valid & ~grant;
  end

  // A new header goes after the oldest undecided command of its bin once
  // that command has read and merged all its rows, and before every other
  // command. Steady headers then cannot hold a command back for ever, and a
  // header waits for at most one command, which keeps its latency. Taking
  // only the oldest command also keeps the order free of cycles when
  // commands finish their reads out of order.
  always @(*) begin
    for (i = 0; i < M; i = i + 1) begin
      oldest_command[i] = active[i] & ~ctx_header[i];
      for (k = 0; k < M; k = k + 1) begin
        if (active[k] & ~ctx_header[k] & (ctx_bin[k*5 +: 5] == ctx_bin[i*5 +: 5]) & issued_before[k*M+i]) begin
          oldest_command[i] = 1'b0;
        end
      end
      search_done[i] = oldest_command[i] & ctx_merged[i];
    end
  end

  // Order matrix. A header goes after every undecided header of its bin and
  // after the oldest command if it has finished its search, and before every other
  // command of its bin; a command goes after every undecided operation of
  // its bin. A column clears when its operation is decided.
  always @(posedge clk) begin
    for (i = 0; i < M; i = i + 1) begin
      for (j = 0; j < M; j = j + 1) begin
        if (rst) begin
          waits_for[i*M+j] <= 1'b0;
        end else if (hdr_new[i]) begin
          waits_for[i*M+j] <= active[j] & (ctx_bin[j*5 +: 5] == prq_alloc_bin) & (ctx_header[j] | search_done[j]);
        end else if (cmd_new[i]) begin
          waits_for[i*M+j] <= (active[j] & (ctx_bin[j*5 +: 5] == cmd_new_bin)) | (hdr_new[j] & (prq_alloc_bin == cmd_new_bin));
        end else if (grant[j]) begin
          waits_for[i*M+j] <= 1'b0;
        end else if (hdr_new[j] & active[i] & ~ctx_header[i] & ~search_done[i] & (ctx_bin[i*5 +: 5] == prq_alloc_bin)) begin
          waits_for[i*M+j] <= 1'b1;
        end
      end
    end
  end

  // Issue order, for the oldest-first choice among commands
  always @(posedge clk) begin
    for (i = 0; i < M; i = i + 1) begin
      for (j = 0; j < M; j = j + 1) begin
        if (hdr_new[i] | cmd_new[i]) begin
          issued_before[i*M+j] <= 1'b0;
        end else if (hdr_new[j] | cmd_new[j]) begin
          issued_before[i*M+j] <= ctx_valid[i];
        end
      end
    end
  end

  // Pick the next decision, earliest deadline first. Header deadlines follow
  // their age, since their reads are sequential. An operation takes the age
  // of the oldest header that it is or that waits for it; the rest follow,
  // oldest first.
  always @(*) begin
    for (i = 0; i < M; i = i + 1) begin
      eligible[i] = ctx_done_next[i] & ((waits_for[i*M +: M] & ~grant) == {M{1'b0}}) & ~move_copy_next;
      if (ctx_header[i]) begin
        eligible[i] = eligible[i] & room[UMQ];
      end
      if (ctx_post[i]) begin
        eligible[i] = eligible[i] & room[PRQ];
      end
      for (j = 0; j < N; j = j + 1) begin
        blocked[i*N+j] = ctx_valid[j] & ctx_header[j] & ((i == j) | waits_for[j*M+i]);
      end
    end
    for (i = 0; i < M; i = i + 1) begin
      for (j = 0; j < N; j = j + 1) begin
        oldest_blocked[i*N+j] = blocked[i*N+j];
        for (k = 0; k < N; k = k + 1) begin
          if (blocked[i*N+k] & issued_before[k*M+j]) begin
            oldest_blocked[i*N+j] = 1'b0;
          end
        end
      end
      urgent[i] = |blocked[i*N +: N];
    end
    any_urgent = |(eligible & urgent);
    candidate = any_urgent ? (eligible & urgent) : eligible;
    for (i = 0; i < M; i = i + 1) begin
      for (j = 0; j < M; j = j + 1) begin
        first_deadline = 1'b0;
        same_deadline = 1'b0;
        for (k = 0; k < N; k = k + 1) begin
          same_deadline = same_deadline | (oldest_blocked[j*N+k] & oldest_blocked[i*N+k]);
          for (p = 0; p < N; p = p + 1) begin
            first_deadline = first_deadline | (oldest_blocked[j*N+k] & oldest_blocked[i*N+p] & issued_before[k*M+p]);
          end
        end
        if (any_urgent) begin
          beats[j*M+i] = first_deadline | (same_deadline & issued_before[j*M+i]);
        end else begin
          beats[j*M+i] = issued_before[j*M+i];
        end
      end
    end
    for (i = 0; i < M; i = i + 1) begin
      next_grant[i] = candidate[i];
      for (j = 0; j < M; j = j + 1) begin
        if (candidate[j] & beats[j*M+i]) begin
          next_grant[i] = 1'b0;
        end
      end
    end
    next_bin = 5'd0;
    for (i = 0; i < M; i = i + 1) begin
      if (next_grant[i]) begin
        next_bin = next_bin | ctx_bin[i*5 +: 5];
      end
    end
    if (next_grant == {M{1'b0}}) begin
      next_bin = move_present_bin;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      prq_grant <= {N{1'b0}};
      umq_grant <= {U{1'b0}};
      dec_active <= 1'b0;
    end else begin
      prq_grant <= next_grant[N-1:0];
      umq_grant <= next_grant[M-1:N];
      dec_active <= |next_grant;
    end
    dec_bin <= next_bin;
    dec_bin_select <= 32'd1 << next_bin;
  end

  // Bins with an undecided header
  always @(*) begin
    urgent_bins = 32'd0;
    for (i = 0; i < N; i = i + 1) begin
      if (ctx_valid[i] & ctx_header[i]) begin
        urgent_bins[ctx_bin[i*5 +: 5]] = 1'b1;
      end
    end
  end

  // Only the granted list drives its decision fields
  assign search_op = prq_dec_op | umq_dec_op;
  assign search_comm = prq_dec_comm | umq_dec_comm;
  assign search_src = prq_dec_src | umq_dec_src;
  assign search_src_any = prq_dec_src_any | umq_dec_src_any;
  assign search_tag = prq_dec_tag | umq_dec_tag;
  assign search_tag_ign = prq_dec_tag_ign | umq_dec_tag_ign;
  assign search_rid = prq_dec_rid | umq_dec_rid;
  assign search_msg_id = prq_dec_msg_id | umq_dec_msg_id;
  assign search_handle = prq_dec_handle | umq_dec_handle;
  assign search_cancel_seq = prq_dec_cancel_seq | umq_dec_cancel_seq;
  assign search_overflow = prq_dec_overflow | umq_dec_overflow;
  assign found = prq_dec_found | umq_dec_found;
  assign found_row = prq_dec_found_row | umq_dec_found_row;
  assign found_slot = prq_dec_found_slot | umq_dec_found_slot;
  assign found_seq = prq_dec_found_seq | umq_dec_found_seq;
  assign found_src = prq_dec_found_src | umq_dec_found_src;
  assign found_tag = prq_dec_found_tag | umq_dec_found_tag;
  assign found_msg_id = prq_dec_found_msg_id | umq_dec_found_msg_id;

  // Decide the granted operation
  assign header = dec_active & (|prq_grant) & (search_op == OP_HEADER);
  assign cancel = dec_active & (|prq_grant) & (search_op == OP_CANCEL);
  assign post = dec_active & (|umq_grant) & (search_op == OP_POST);
  assign probe = dec_active & (|umq_grant) & (search_op == OP_PROBE);
  assign mprobe = dec_active & (|umq_grant) & (search_op == OP_MPROBE);
  assign store = header | post;

  // The overflow set by the previous decision is not in the register yet.
  assign overflow_now = search_overflow | overflow_bins[dec_bin] | (ev_overflow_set & (ev_overflow_bin == dec_bin));

  assign full = header ? umq_insert_full : prq_insert_full;
  assign lap = header ? umq_insert_lap : prq_insert_lap;
  assign insert_seq = header ? umq_insert_seq : prq_insert_seq;
  assign insert_row = header ? umq_insert_row : prq_insert_row;
  assign insert_slot = header ? umq_insert_slot : prq_insert_slot;

  assign take = found & ~(store & overflow_now);
  assign miss = store & ~overflow_now & ~found;
  assign refuse = miss & (full | lap);
  assign insert = miss & ~refuse;
  assign remove = take & ~probe;
  assign drop = store & (overflow_now | refuse);
  assign lap_event = miss & ~full & lap;

  // Result kind
  always @(*) begin
    res_kind = 4'd0;
    if (header) begin
      res_kind = drop ? HDR_DROPPED : (take ? HDR_MATCHED : HDR_UNEXPECTED);
    end
    if (post) begin
      res_kind = drop ? POST_FULL : (take ? POST_MATCHED : POST_POSTED);
    end
    if (probe) begin
      res_kind = take ? PROBE_FOUND : PROBE_EMPTY;
    end
    if (mprobe) begin
      res_kind = take ? MPROBE_FOUND : PROBE_EMPTY;
    end
    if (cancel) begin
      res_kind = take ? CANCEL_DONE : CANCEL_NOT_FOUND;
    end
  end

  // Result fields; the ones that a kind does not name are zero
  assign use_found = take & ~header;
  assign use_key = header | (post & ~take);
  assign res_valid = dec_active;
  assign res_is_header = header;
  assign res_rid = header ? 8'd0 : search_rid;
  assign res_comm = search_comm;
  assign res_src = ({24{use_found}} & found_src) | ({24{use_key}} & search_src);
  assign res_tag = ({32{use_found}} & found_tag) | ({32{use_key}} & search_tag);
  assign res_msg_id = ({28{use_found}} & found_msg_id) | ({28{header}} & search_msg_id);
  assign res_seq = ({22{take}} & found_seq) | ({22{insert}} & insert_seq) | ({22{cancel & ~take}} & search_cancel_seq);
  assign res_handle = {6{mprobe & take}} & search_handle;

  // List updates
  assign prq_update_insert = insert & post;
  assign umq_update_insert = insert & header;
  assign prq_update_remove = remove & (header | cancel);
  assign umq_update_remove = remove & (post | mprobe);
  assign update_remove_row = found_row;
  assign update_remove_slot = found_slot;
  assign update_remove_half = found_seq[21];
  assign push = {insert & header, insert & post};

  // Broadcast the update and the events
  always @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      commit_valid <= 1'b0;
      release_valid <= 1'b0;
      ev_header <= 1'b0;
      ev_post <= 1'b0;
      ev_match <= 1'b0;
      ev_drop <= 1'b0;
      ev_lap <= 1'b0;
      ev_overflow_set <= 1'b0;
    end else begin
      update_valid <= insert | remove;
      commit_valid <= mprobe & take;
      release_valid <= mprobe & ~take;
      ev_header <= header;
      ev_post <= post;
      ev_match <= take & (header | post | mprobe);
      ev_drop <= drop;
      ev_lap <= lap_event;
      ev_overflow_set <= refuse;
    end
    update_list <= insert ? header : (|umq_grant);
    update_insert <= insert;
    update_bin <= dec_bin;
    update_row <= insert ? insert_row : found_row;
    update_slot <= insert ? insert_slot : found_slot;
    update_seq <= insert ? insert_seq : found_seq;
    update_comm <= search_comm;
    update_src <= search_src;
    update_src_any <= search_src_any;
    update_tag <= search_tag;
    update_tag_ign <= search_tag_ign;
    update_msg_id <= search_msg_id;
    commit_handle <= search_handle;
    commit_msg_id <= found_msg_id;
    release_handle <= search_handle;
    ev_overflow_bin <= dec_bin;
  end

  // Counter and handle updates still to land in their registers
  assign events_pending = ev_header | ev_post | ev_match | ev_drop | ev_lap | ev_overflow_set | commit_valid | release_valid;

  // Snoop the broadcast insert against the keys of the searches
  genvar g;
  generate
    for (g = 0; g < N; g = g + 1) begin : g_prq_snoop
      tme_match #(.CANCEL(1)) u_prq_snoop (
        .key_comm   (prq_ctx_comm[g*16 +: 16]),
        .key_src    (prq_ctx_src[g*24 +: 24]),
        .key_tag    (prq_ctx_tag[g*32 +: 32]),
        .key_cancel (prq_ctx_op[g*3 +: 3] == OP_CANCEL),
        .key_seq    (prq_ctx_cancel_seq[g*22 +: 22]),
        .entry_comm (update_comm),
        .entry_src  (update_src),
        .entry_tag  (update_tag),
        .entry_seq  (update_seq),
        .src_any    (update_src_any),
        .tag_ignore (update_tag_ign),
        .hit        (prq_snoop_hit[g])
      );
    end
    for (g = 0; g < U; g = g + 1) begin : g_umq_snoop
      tme_match #(.CANCEL(0)) u_umq_snoop (
        .key_comm   (umq_ctx_comm[g*16 +: 16]),
        .key_src    (umq_ctx_src[g*24 +: 24]),
        .key_tag    (umq_ctx_tag[g*32 +: 32]),
        .key_cancel (1'b0),
        .key_seq    (22'd0),
        .entry_comm (update_comm),
        .entry_src  (update_src),
        .entry_tag  (update_tag),
        .entry_seq  (update_seq),
        .src_any    (umq_ctx_src_any[g]),
        .tag_ignore (umq_ctx_tag_ign[g*32 +: 32]),
        .hit        (umq_snoop_hit[g])
      );
    end
  endgenerate

  // Room in a queue for the next decision, counting a possible push now
  assign room[PRQ] = ({1'b0, queue_count[2:0]} - {3'd0, queue_pop[PRQ]} + {3'd0, (dec_active & (|umq_grant) & (search_op == OP_POST)) | (move_push_due & ~move_list)}) < DEPTH;
  assign room[UMQ] = ({1'b0, queue_count[5:3]} - {3'd0, queue_pop[UMQ]} + {3'd0, header | (move_push_due & move_list)}) < DEPTH;
  assign prq_pending_low = queue_count[2:0] <= 3'd1;
  assign umq_pending_low = queue_count[5:3] <= 3'd1;

  assign write_grant = {umq_write_grant, prq_write_grant};
  assign access_addr = {umq_access_addr, prq_access_addr};
  assign prq_access_pending = access_pending[7:0];
  assign umq_access_pending = access_pending[15:8];
  assign prq_preload = preload_hits[3:0];
  assign umq_preload = preload_hits[7:4];
  assign prq_preload_head = preload_head[1:0];
  assign umq_preload_head = preload_head[3:2];

  // Entry move. In cycles without a decision the decision bin select shows
  // the scanned bin, or the moving bin once a move has started, so the list
  // managers can choose on it and switch it.
  assign move_present_bin = (move_step == MOVE_SCAN) ? move_pointer : move_bin;
  assign move_choose = (move_step == MOVE_SCAN) & ~dec_active & (prq_move_spread | umq_move_spread);

  // From the choice to the end of the move, a store into the moving list and
  // bin does not choose the target slot unless it is the bin's last free one
  assign prq_move_reserve = (move_step != MOVE_SCAN) & ~move_list & (dec_bin == move_bin);
  assign umq_move_reserve = (move_step != MOVE_SCAN) & move_list & (dec_bin == move_bin);

  // A removal at the source, or a store into the target, ends the move
  assign move_hit = update_valid & (update_list == move_list) & (update_bin == move_bin)
                  & ((~update_insert & (update_row == move_source_row) & (update_slot == move_source_slot))
                   | (update_insert & (update_row == move_target_row) & (update_slot == move_target_slot)));
  assign move_stop = move_abandon | move_hit;

  // Copy read while the list's pending table is empty
  assign move_read_addr = {move_bin, move_source_row};
  assign prq_move_read_request = (move_step == MOVE_READ) & ~move_list & ~move_abandon & (queue_count[2:0] == 3'd0);
  assign umq_move_read_request = (move_step == MOVE_READ) & move_list & ~move_abandon & (queue_count[5:3] == 3'd0);
  assign move_read_grant = move_list ? umq_move_read_grant : prq_move_read_grant;

  // The source entry is in the partner register three cycles after the
  // read. It is pushed in a cycle without a decision, so that the insert
  // data path selects it from registers, not from the decision: no
  // decision is granted for that cycle, so that traffic at a steady rate
  // cannot meet every copy of a move with a decision and end it each time.
  assign move_copy_next = (move_step == MOVE_COPY) & (move_wait == 2'd1) & ~move_abandon;
  assign move_copy_due = (move_step == MOVE_COPY) & (move_wait == 2'd2);
  assign move_push_due = move_copy_due & ~move_abandon;
  assign move_push_now = move_copy_due & ~move_stop & ~dec_active;
  assign move_push = {move_push_now & move_list, move_push_now & ~move_list};

  // Switch once the copy is written and no search of the bin is in flight
  always @(*) begin
    move_bin_busy = 1'b0;
    for (i = 0; i < M; i = i + 1) begin
      if (ctx_valid[i] & (ctx_bin[i*5 +: 5] == move_bin) & ((i >= N) == move_list)) begin
        move_bin_busy = 1'b1;
      end
    end
  end

  assign move_switch_now = (move_step == MOVE_SWITCH) & ~dec_active & ~move_stop & ~move_bin_busy & ~move_target_pending[move_list];
  assign prq_move_switch = move_switch_now & ~move_list;
  assign umq_move_switch = move_switch_now & move_list;

  // Hold headers through a PRQ move, so that booked header reads end and
  // leave the port to the copy read, and searches of the moving list and
  // bin while the switch waits
  assign move_hold_headers = ~move_list & (move_step != MOVE_SCAN);
  assign move_hold_commands = move_step == MOVE_SWITCH;

  always @(posedge clk) begin
    if (rst) begin
      move_step <= MOVE_SCAN;
      move_pointer <= 5'd0;
      move_abandon <= 1'b0;
    end else begin
      case (move_step)
        MOVE_SCAN: begin
          if (move_choose) begin
            move_step <= MOVE_READ;
          end else if (~dec_active) begin
            move_pointer <= dec_bin + 5'd1;
          end
        end
        MOVE_READ: begin
          if (move_stop) begin
            move_step <= MOVE_SCAN;
            move_pointer <= move_bin;
          end else if (move_read_grant) begin
            move_step <= MOVE_COPY;
          end
        end
        MOVE_COPY: begin
          if (move_copy_due) begin
            move_step <= move_push_now ? MOVE_SWITCH : MOVE_SCAN;
            move_pointer <= move_bin;
          end
        end
        default: begin
          if (move_stop | move_switch_now) begin
            move_step <= MOVE_SCAN;
            move_pointer <= move_bin;
          end
        end
      endcase
      move_abandon <= (move_step != MOVE_SCAN) & move_stop;
    end
    move_wait <= (move_step == MOVE_COPY) ? move_wait + 2'd1 : 2'd0;
    if (move_choose) begin
      move_list <= ~prq_move_spread;
      move_bin <= dec_bin;
      move_source_row <= prq_move_spread ? prq_move_pick_source_row : umq_move_pick_source_row;
      move_source_slot <= prq_move_spread ? prq_move_pick_source_slot : umq_move_pick_source_slot;
      move_target_row <= prq_move_spread ? prq_move_pick_target_row : umq_move_pick_target_row;
      move_target_slot <= prq_move_spread ? prq_move_pick_target_slot : umq_move_pick_target_slot;
    end
  end

  // Pending insert queue of each list
  genvar l;
  genvar e;
  generate
    for (l = 0; l < 2; l = l + 1) begin : g_queue
      reg  [1:0]         head;
      reg  [2:0]         count;
      reg  [DEPTH-1:0]   read_done;
      reg  [DEPTH-1:0]   read_wait;
      reg  [DEPTH-1:0]   live;
      reg  [DEPTH-1:0]   partner_live;
      reg  [DEPTH-1:0]   occupied;
      reg  [DEPTH-1:0]   hit;
      reg  [7:0]         pending;
      wire [DEPTH*8-1:0]   entry_addr;
      wire [DEPTH*3-1:0]   entry_slot;
      wire [DEPTH*128-1:0] entry_data;
      wire [DEPTH*112-1:0] entry_payload;
      wire [DEPTH-1:0]     entry_match;
      wire [1:0]         tail;
      wire [1:0]         next;
      wire               head_ready;
      wire               head_read;
      wire               next_read;
      wire [1:0]         chosen;
      wire               request;
      wire               is_write;
      wire               pop;
      wire               own_update;
      wire               push_any;
      wire [7:0]         push_addr;
      wire [2:0]         push_slot;
      wire               push_partner_live;
      wire               alloc_valid;
      wire [127:0]       copy;
      wire [15:0]        push_comm;
      wire [23:0]        push_src;
      wire [31:0]        push_tag;
      wire [21:0]        push_seq;
      reg                target_pending;

      assign tail = head + count[1:0];
      assign next = head + 2'd1;
      assign own_update = update_valid & (update_list == l);
      assign alloc_valid = (l == PRQ) ? prq_alloc_valid : umq_alloc_valid;

      // A move's copy takes the place of an insert: never live, and it
      // always reads its partner, whose mask bit can change at any switch
      assign push_any = push[l] | move_push[l];
      assign push_addr = move_push[l] ? {move_bin, move_target_row} : {dec_bin, (l == PRQ) ? prq_insert_row : umq_insert_row};
      assign push_slot = move_push[l] ? move_target_slot : ((l == PRQ) ? prq_insert_slot : umq_insert_slot);
      assign push_partner_live = move_push[l] | ((l == PRQ) ? prq_insert_partner_live : umq_insert_partner_live);
      assign copy = (l == PRQ) ? prq_move_entry : umq_move_entry;
      assign push_comm = move_push[l] ? copy[127:112] : search_comm;
      assign push_src = move_push[l] ? copy[111:88] : search_src;
      assign push_tag = move_push[l] ? ((l == PRQ) ? copy[86:55] : copy[87:56]) : search_tag;
      assign push_seq = move_push[l] ? ((l == PRQ) ? copy[22:1] : copy[27:6]) : insert_seq;

      // A pending write needs the partner slot from the SRAM only while
      // that slot is live and already written. Writes go in queue order; the
      // next entry may read its partner while the head waits for its own,
      // if it uses another bank and so another partner register.
      assign head_ready = ~partner_live[head] | (read_done[head] & ~read_wait[head]);
      assign head_read = partner_live[head] & ~read_done[head];
      assign next_read = (count >= 3'd2) & partner_live[next] & ~read_done[next]
                       & (entry_slot[next*3+1 +: 2] != entry_slot[head*3+1 +: 2]);
      assign request = (count != 3'd0) & (head_ready | head_read | next_read);
      assign is_write = head_ready;
      assign chosen = (head_ready | head_read) ? head : next;
      assign pop = write_grant[l] & is_write;

      always @(*) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
          occupied[i] = ((i[1:0] - head) < count[1:0]) | (count == 3'd4);
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          head <= 2'd0;
          count <= 3'd0;
        end else begin
          head <= head + {1'b0, pop};
          count <= count + {2'd0, push_any} - {2'd0, pop};
        end
      end

      // Partner reads in flight
      always @(posedge clk) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
          if (push_any & (tail == i[1:0])) begin
            read_done[i] <= 1'b0;
            read_wait[i] <= 1'b0;
          end else begin
            read_wait[i] <= write_grant[l] & ~is_write & (chosen == i[1:0]);
            if (write_grant[l] & ~is_write & (chosen == i[1:0])) begin
              read_done[i] <= 1'b1;
            end
          end
        end
      end

      // Live flags follow removals and inserts of the broadcast
      always @(posedge clk) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
          if (push_any & (tail == i[1:0])) begin
            live[i] <= ~move_push[l];
            partner_live[i] <= push_partner_live;
          end else begin
            if (own_update & ~update_insert & ({update_bin, update_row} == entry_addr[i*8 +: 8]) & (update_slot == entry_slot[i*3 +: 3])) begin
              live[i] <= 1'b0;
            end
            if (own_update & ({update_bin, update_row} == entry_addr[i*8 +: 8]) & (update_slot == {entry_slot[i*3+1 +: 2], ~entry_slot[i*3]})) begin
              partner_live[i] <= 1'b0;
            end
          end
        end
      end

      for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
        wire        entry_clk;
        reg  [7:0]  addr;
        reg  [2:0]  slot;
        reg  [15:0] comm;
        reg  [23:0] src;
        reg  [31:0] tag;
        reg  [21:0] seq;
        wire        match;

        tme_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      ((push_any & (tail == e)) | rst),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
          addr <= push_addr;
          slot <= push_slot;
          comm <= push_comm;
          src <= push_src;
          tag <= push_tag;
          seq <= push_seq;
        end

        assign entry_addr[e*8 +: 8] = addr;
        assign entry_slot[e*3 +: 3] = slot;

        if (l == PRQ) begin : g_receive
          reg        src_any;
          reg [31:0] tag_ign;

          always @(posedge entry_clk) begin
            src_any <= move_push[l] ? copy[87] : search_src_any;
            tag_ign <= move_push[l] ? copy[54:23] : search_tag_ign;
          end

          assign entry_data[e*128 +: 128] = {comm, src, src_any, tag, tag_ign, seq, 1'b0};
          assign entry_payload[e*112 +: 112] = {28'd0, tag, src, seq, slot, addr[2:0]};

          tme_match #(.CANCEL(1)) u_preload (
            .key_comm   (prq_alloc_comm),
            .key_src    (prq_alloc_src),
            .key_tag    (prq_alloc_tag),
            .key_cancel (prq_alloc_op == OP_CANCEL),
            .key_seq    (prq_alloc_cancel_seq),
            .entry_comm (comm),
            .entry_src  (src),
            .entry_tag  (tag),
            .entry_seq  (seq),
            .src_any    (src_any),
            .tag_ignore (tag_ign),
            .hit        (match)
          );
        end else begin : g_message
          reg [27:0] msg_id;

          always @(posedge entry_clk) begin
            msg_id <= move_push[l] ? copy[55:28] : search_msg_id;
          end

          assign entry_data[e*128 +: 128] = {comm, src, tag, msg_id, seq, 6'd0};
          assign entry_payload[e*112 +: 112] = {msg_id, tag, src, seq, slot, addr[2:0]};

          tme_match #(.CANCEL(0)) u_preload (
            .key_comm   (umq_alloc_comm),
            .key_src    (umq_alloc_src),
            .key_tag    (umq_alloc_tag),
            .key_cancel (1'b0),
            .key_seq    (22'd0),
            .entry_comm (comm),
            .entry_src  (src),
            .entry_tag  (tag),
            .entry_seq  (seq),
            .src_any    (umq_alloc_src_any),
            .tag_ignore (umq_alloc_tag_ign),
            .hit        (match)
          );
        end

        assign entry_match[e] = match;
      end

      // Preload: live pending inserts that match the new key, in queue order.
      // A removal broadcast in this cycle is not in the live flags yet.
      always @(*) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
          hit[i] = occupied[i] & live[i] & entry_match[i]
                 & ~(own_update & ~update_insert & ({update_bin, update_row} == entry_addr[i*8 +: 8]) & (update_slot == entry_slot[i*3 +: 3]));
        end
        pending = 8'd0;
        target_pending = 1'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
          if (occupied[i] & (entry_addr[i*8 +: 8] == access_addr[l*8 +: 8])) begin
            pending[entry_slot[i*3 +: 3]] = 1'b1;
          end
          if (occupied[i] & (entry_addr[i*8 +: 8] == {move_bin, move_target_row})) begin
            target_pending = 1'b1;
          end
        end
      end

      assign move_target_pending[l] = target_pending;

      for (e = 0; e < DEPTH; e = e + 1) begin : g_order
        wire [1:0] position;

        assign position = head + e;
        assign preload_hits[l*4+e] = alloc_valid & hit[position];
      end

      assign preload_head[l*2 +: 2] = head;
      assign access_pending[l*8 +: 8] = pending;
      assign queue_count[l*3 +: 3] = count;
      assign queue_pop[l] = pop;

      if (l == PRQ) begin : g_prq_port
        assign prq_write_request = request;
        assign prq_write_is_write = is_write;
        assign prq_write_addr = entry_addr[chosen*8 +: 8];
        assign prq_write_slot = entry_slot[chosen*3 +: 3];
        assign prq_write_entry = entry_data[head*128 +: 128];
        assign prq_pending_payload = entry_payload;
      end else begin : g_umq_port
        assign umq_write_request = request;
        assign umq_write_is_write = is_write;
        assign umq_write_addr = entry_addr[chosen*8 +: 8];
        assign umq_write_slot = entry_slot[chosen*3 +: 3];
        assign umq_write_entry = entry_data[head*128 +: 128];
        assign umq_pending_payload = entry_payload;
      end
    end
  endgenerate

endmodule
