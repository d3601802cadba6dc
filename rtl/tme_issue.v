// Issue of headers and commands
module tme_issue #(
  parameter N_SEARCH = 4,
  parameter N_COMMAND = 3
) (
  input                     clk,
  input                     rst,

  // Header register
  input                     hdr_pending,
  input      [4:0]          hdr_bin,
  input      [15:0]         hdr_comm,
  input      [23:0]         hdr_src,
  input      [31:0]         hdr_tag,
  input      [27:0]         hdr_msg_id,
  output                    hdr_admit,
  input                     hdr_refused,

  // Command register
  input                     cmd_pending,
  input      [4:0]          cmd_bin,
  input      [2:0]          cmd_op,
  input      [7:0]          cmd_rid,
  input      [15:0]         cmd_comm,
  input      [23:0]         cmd_src,
  input      [31:0]         cmd_tag,
  input      [21:0]         cmd_cancel_seq,
  output                    cmd_pop,

  // Bin lookups
  input      [7:0]          prq_hdr_occupancy,
  input      [21:0]         prq_hdr_seq,
  output     [4:0]          lookup_bin,
  input      [7:0]          prq_cmd_occupancy,
  input      [21:0]         prq_cmd_seq,
  input      [7:0]          umq_cmd_occupancy,
  input      [21:0]         umq_cmd_seq,
  input      [6:0]          prq_cmd_live,
  input      [3:0]          prq_cmd_rows,
  input      [6:0]          umq_cmd_live,
  input      [3:0]          umq_cmd_rows,
  input                     prq_seq_write_busy,
  input                     umq_seq_write_busy,

  // Context state
  input      [N_SEARCH-1:0] prq_ctx_valid,
  input      [N_SEARCH*3-1:0] prq_ctx_op,
  input      [N_COMMAND-1:0] umq_ctx_valid,
  input                     prq_header_rows_ok,
  input                     prq_command_waiting,
  input                     prq_pending_low,
  input                     umq_pending_low,
  input      [31:0]         overflow_bins,
  input                     overflow_set,
  input      [4:0]          overflow_bin,
  input                     events_pending,

  // Entry move
  input                     move_hold_headers,
  input                     move_hold_commands,
  input                     move_list,
  input      [4:0]          move_bin,

  // PRQ context allocation
  output                    prq_alloc_valid,
  output reg [2:0]          prq_alloc_index,
  output     [2:0]          prq_alloc_op,
  output     [4:0]          prq_alloc_bin,
  output     [15:0]         prq_alloc_comm,
  output     [23:0]         prq_alloc_src,
  output     [31:0]         prq_alloc_tag,
  output     [7:0]          prq_alloc_rid,
  output     [27:0]         prq_alloc_msg_id,
  output     [21:0]         prq_alloc_cancel_seq,
  output     [21:0]         prq_alloc_snapshot,
  output     [7:0]          prq_alloc_rows,
  output                    prq_alloc_overflow,

  // UMQ context allocation
  output                    umq_alloc_valid,
  output reg [2:0]          umq_alloc_index,
  output     [2:0]          umq_alloc_op,
  output     [21:0]         umq_alloc_snapshot,
  output     [7:0]          umq_alloc_rows,
  output                    umq_alloc_overflow,
  output     [5:0]          umq_alloc_handle,

  // Egress credit
  input                     cmd_credit,
  input                     hdr_room,
  input                     side_done,
  output                    cmd_issued,

  // Handle table
  input                     reserve_ok,
  input      [5:0]          reserve_handle,
  input                     any_reserved,
  output                    reserve_req,
  output                    recv_valid,

  // Configuration registers
  input                     sel_list,
  input      [4:0]          sel_bin,
  output     [6:0]          bin_live,
  output     [3:0]          bin_rows,
  output     [21:0]         bin_seq,
  output                    cfg_req_valid,
  output                    cfg_req_write,

  // Direct side result
  output                    core_side_valid,
  output     [3:0]          core_side_kind,
  output     [15:0]         core_side_comm
);

  localparam N = N_SEARCH;

  localparam OP_POST = 3'd0;
  localparam OP_PROBE = 3'd1;
  localparam OP_MPROBE = 3'd2;
  localparam OP_MRECV = 3'd3;
  localparam OP_CANCEL = 3'd4;
  localparam OP_CONFIG_READ = 3'd5;
  localparam OP_CONFIG_WRITE = 3'd6;
  localparam OP_HEADER = 3'd7;

  localparam HOLD_LIMIT = 4'd8;

  localparam CMD_ERROR = 4'd0;
  localparam MPROBE_NO_HANDLE = 4'd10;

  integer c;

  reg        side_busy;
  reg  [2:0] prq_free_count;
  reg        umq_free;
  reg        cancel_in_flight;
  reg        header_turn;
  reg  [3:0] refused_count;
  reg        commands_held;

  wire       hdr_overflow;
  wire       cmd_overflow;
  wire       is_search;
  wire       is_cancel;
  wire       is_mprobe;
  wire       is_config;
  wire       no_handle;
  wire       side_command;
  wire       can_issue;
  wire       cmd_issue;
  wire       cancel_issue;
  wire       umq_issue;
  wire       prq_alloc_now;
  wire       move_hold;
  wire       cancel_waiting;

  // Free contexts
  always @(*) begin
    prq_free_count = 3'd0;
    prq_alloc_index = 3'd0;
    umq_free = 1'b0;
    umq_alloc_index = 3'd0;
    cancel_in_flight = 1'b0;
    for (c = N - 1; c >= 0; c = c - 1) begin
      if (~prq_ctx_valid[c]) begin
        prq_alloc_index = c[2:0];
      end
    end
    for (c = N_COMMAND - 1; c >= 0; c = c - 1) begin
      if (~umq_ctx_valid[c]) begin
        umq_alloc_index = c[2:0];
      end
    end
    for (c = 0; c < N; c = c + 1) begin
      prq_free_count = prq_free_count + {2'd0, ~prq_ctx_valid[c]};
      cancel_in_flight = cancel_in_flight | (prq_ctx_valid[c] & (prq_ctx_op[c*3 +: 3] != OP_HEADER));
    end
    umq_free = ~&umq_ctx_valid;
  end

  // Overflow of the bin, including the one set by the last decision
  assign hdr_overflow = overflow_bins[hdr_bin] | (overflow_set & (overflow_bin == hdr_bin));
  assign cmd_overflow = overflow_bins[cmd_bin] | (overflow_set & (overflow_bin == cmd_bin));

  // Classify the command
  assign is_search = (cmd_op == OP_POST) | (cmd_op == OP_PROBE) | (cmd_op == OP_MPROBE);
  assign is_cancel = cmd_op == OP_CANCEL;
  assign is_mprobe = cmd_op == OP_MPROBE;
  assign is_config = (cmd_op == OP_CONFIG_READ) | (cmd_op == OP_CONFIG_WRITE);
  assign no_handle = is_mprobe & ~reserve_ok & ~any_reserved;
  assign side_command = (cmd_op == OP_MRECV) | is_config | (cmd_op == 3'd7) | no_handle;

  // A configuration command waits for every earlier command to be decided
  // and for the counter events of the last decision to land.
  // A cancel leaves one context for a header, never issues beside one, and
  // after a cancel the next waits until hdr_ready has been high once.
  assign can_issue = no_handle
                   | (is_search & umq_free & (~is_mprobe | reserve_ok))
                   | (is_cancel & (prq_free_count >= 3'd2) & ~hdr_pending & ~header_turn)
                   | (cmd_op == OP_MRECV)
                   | (is_config & ~(|umq_ctx_valid) & ~cancel_in_flight & ~events_pending)
                   | (cmd_op == 3'd7);
  // A search of the list and bin that waits for a move's switch stays here
  assign move_hold = move_hold_commands & (cmd_bin == move_bin) & (move_list ? is_search : is_cancel);
  assign cmd_issue = cmd_pending & cmd_credit & ~side_busy & ~prq_seq_write_busy & ~umq_seq_write_busy & can_issue & ~move_hold
                   & ~(commands_held & ~is_cancel);
  assign cancel_issue = cmd_issue & is_cancel;

  // A cancel that waits only for PRQ contexts or for the header of the last
  // cycle, and whose turn it is, holds headers back until it issues.
  assign cancel_waiting = cmd_pending & is_cancel & cmd_credit & ~side_busy & ~prq_seq_write_busy & ~umq_seq_write_busy & ~move_hold & ~header_turn;

  // A header refused for HOLD_LIMIT cycles in a row stops the issue of
  // commands other than cancels until hdr_ready has been high for a cycle.
  always @(posedge clk) begin
    if (rst) begin
      refused_count <= 4'd0;
    end else if (~hdr_refused) begin
      refused_count <= 4'd0;
    end else if (refused_count != HOLD_LIMIT) begin
      refused_count <= refused_count + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      commands_held <= 1'b0;
    end else if (hdr_admit) begin
      commands_held <= 1'b0;
    end else if (refused_count == HOLD_LIMIT) begin
      commands_held <= 1'b1;
    end
  end

  // Headers and cancels take turns: a cancel gives the turn to the headers,
  // and the headers give it back once hdr_ready has been high for a cycle.
  always @(posedge clk) begin
    if (rst) begin
      header_turn <= 1'b0;
    end else if (cancel_issue) begin
      header_turn <= 1'b1;
    end else if (hdr_admit) begin
      header_turn <= 1'b0;
    end
  end
  assign umq_issue = cmd_issue & is_search & ~no_handle;

  assign cmd_pop = cmd_issue;
  assign cmd_issued = cmd_issue;
  assign reserve_req = umq_issue & is_mprobe;
  assign recv_valid = cmd_issue & (cmd_op == OP_MRECV);
  assign cfg_req_valid = cmd_issue & is_config;
  assign cfg_req_write = cmd_op == OP_CONFIG_WRITE;
  assign core_side_valid = cmd_issue & ((cmd_op == 3'd7) | no_handle);
  assign core_side_kind = no_handle ? MPROBE_NO_HANDLE : CMD_ERROR;
  assign core_side_comm = no_handle ? cmd_comm : 16'd0;

  // One side command at a time, and later commands wait for its result
  always @(posedge clk) begin
    if (rst) begin
      side_busy <= 1'b0;
    end else if (cmd_issue & side_command) begin
      side_busy <= 1'b1;
    end else if (side_done) begin
      side_busy <= 1'b0;
    end
  end

  // The configuration registers read the selected bin through this lookup
  assign lookup_bin = is_config ? sel_bin : cmd_bin;
  assign bin_live = sel_list ? umq_cmd_live : prq_cmd_live;
  assign bin_rows = sel_list ? umq_cmd_rows : prq_cmd_rows;
  assign bin_seq = sel_list ? umq_cmd_seq : prq_cmd_seq;

  // PRQ allocation: the header of the last cycle, else a cancel
  assign prq_alloc_valid = hdr_pending | cancel_issue;
  assign prq_alloc_op = hdr_pending ? OP_HEADER : OP_CANCEL;
  assign prq_alloc_bin = hdr_pending ? hdr_bin : cmd_bin;
  assign prq_alloc_comm = hdr_pending ? hdr_comm : cmd_comm;
  assign prq_alloc_src = hdr_pending ? hdr_src : cmd_src;
  assign prq_alloc_tag = hdr_pending ? hdr_tag : cmd_tag;
  assign prq_alloc_rid = hdr_pending ? 8'd0 : cmd_rid;
  assign prq_alloc_msg_id = hdr_msg_id;
  assign prq_alloc_cancel_seq = cmd_cancel_seq;
  assign prq_alloc_snapshot = hdr_pending ? prq_hdr_seq : prq_cmd_seq;
  assign prq_alloc_overflow = hdr_pending & hdr_overflow;
  assign prq_alloc_rows = hdr_pending ? (hdr_overflow ? 8'd0 : prq_hdr_occupancy) : prq_cmd_occupancy;

  // UMQ allocation
  assign umq_alloc_valid = umq_issue;
  assign umq_alloc_op = cmd_op;
  assign umq_alloc_snapshot = umq_cmd_seq;
  assign umq_alloc_overflow = (cmd_op == OP_POST) & cmd_overflow;
  assign umq_alloc_rows = ((cmd_op == OP_POST) & cmd_overflow) ? 8'd0 : umq_cmd_occupancy;
  assign umq_alloc_handle = reserve_handle;

  // Header admission for the next cycle. A header accepted then reads from
  // two cycles later on, after every booked header read.
  assign prq_alloc_now = prq_alloc_valid;
  assign hdr_admit = (prq_free_count > {2'd0, prq_alloc_now})
                   & prq_header_rows_ok
                   & (~hdr_pending | at_most_two(prq_alloc_rows))
                   & prq_pending_low
                   & umq_pending_low
                   & hdr_room
                   & ~prq_command_waiting
                   & ~cancel_waiting
                   & ~move_hold_headers;

  // At most two rows
  function at_most_two;
    input [7:0] rows;
    reg   [7:0] fewer;
    begin
      fewer = rows & (rows - 8'd1);
      at_most_two = (fewer & (fewer - 8'd1)) == 8'd0;
    end
  endfunction

endmodule
