// Result egress
module tme_egress #(
  parameter N_SEARCH = 4
) (
  input             clk,
  input             rst,
  input             scan_en,

  // Decisions of binned operations
  input             dec_valid,
  input             dec_is_header,
  input      [4:0]  dec_bin,
  input      [3:0]  dec_kind,
  input      [7:0]  dec_rid,
  input      [15:0] dec_comm,
  input      [23:0] dec_src,
  input      [31:0] dec_tag,
  input      [27:0] dec_msg_id,
  input      [21:0] dec_seq,
  input      [5:0]  dec_handle,

  // Side results of the handle table
  input             mpt_res_valid,
  input      [3:0]  mpt_res_kind,
  input      [7:0]  mpt_res_rid,
  input      [27:0] mpt_res_msg_id,
  input      [5:0]  mpt_res_handle,

  // Side results of the configuration registers
  input             cfg_res_valid,
  input      [3:0]  cfg_res_kind,
  input      [7:0]  cfg_res_rid,
  input      [31:0] cfg_res_value,

  // Side results of the core
  input             core_side_valid,
  input      [3:0]  core_side_kind,
  input      [7:0]  core_side_rid,
  input      [15:0] core_side_comm,
  output reg        side_done,

  // Credit and urgency
  input             cmd_issued,
  output reg        cmd_credit,
  input             hdr_issued,
  output            hdr_room,
  input      [31:0] urgent_bins,

  // Result port
  output reg        res_valid,
  input             res_ready,
  output     [3:0]  res_kind,
  output     [7:0]  res_rid,
  output     [15:0] res_comm,
  output     [23:0] res_src,
  output     [31:0] res_tag,
  output     [27:0] res_msg_id,
  output     [21:0] res_seq,
  output     [5:0]  res_handle
);

  localparam CMD_LIMIT = 3;
  localparam HEADER_SLOTS = N_SEARCH + 1;
  localparam SLOTS = HEADER_SLOTS + CMD_LIMIT;
  localparam WIDTH = 140;
  localparam HEADER_WIDTH = 124;

  integer i;
  integer j;

  // Slot state
  reg  [SLOTS-1:0]       slot_valid;
  reg  [SLOTS*SLOTS-1:0] slot_older;
  wire [SLOTS*5-1:0]     slot_bin;
  wire [SLOTS*WIDTH-1:0] slot_payload;

  // Selection terms
  reg  [SLOTS*SLOTS-1:0] same_bin;
  reg  [SLOTS*SLOTS-1:0] blocks;
  reg  [SLOTS-1:0]       slot_blocked;
  reg  [SLOTS-1:0]       slot_eligible;
  reg  [SLOTS-1:0]       slot_urgent;
  reg  [SLOTS-1:0]       command_class;
  reg  [SLOTS-1:0]       pick_slot;
  reg  [SLOTS-1:0]       write_slot;
  reg  [SLOTS-1:0]       header_taken;
  reg  [SLOTS-1:0]       command_taken;
  reg                    new_blocked;
  reg                    new_eligible;
  reg                    pick_new;
  reg                    pick_side;
  reg  [SLOTS-1:0]       oldest_header;
  reg  [SLOTS-1:0]       header_blocker;
  reg  [SLOTS-1:0]       new_blocker;
  reg                    header_waiting;
  reg                    oldest_eligible;
  reg                    new_header;
  reg                    new_header_blocked;
  reg                    any_command;
  reg                    any_urgent;
  reg                    new_command_class;
  reg  [WIDTH-1:0]       selected_payload;

  wire [WIDTH-1:0]       dec_payload;
  wire [HEADER_WIDTH-1:0] dec_header_payload;
  wire                   out_free;
  wire                   load;
  wire                   header_leaves;
  wire                   command_leaves;

  // Side slot
  reg                    side_valid;
  wire                   side_in_valid;
  wire [WIDTH-1:0]       side_in_payload;
  reg  [WIDTH-1:0]       side_payload;
  wire                   side_clk;

  // Output register
  reg  [WIDTH-1:0]       out_payload;
  wire                   out_clk;

  // Credit counters
  reg  [1:0]             cmd_count;
  reg  [1:0]             cmd_count_next;
  reg  [2:0]             hdr_count;
  reg  [2:0]             hdr_count_next;
  reg                    hdr_slots_free;

  // Pack the decision
  assign dec_header_payload = {dec_kind[1:0], dec_comm, dec_src, dec_tag, dec_msg_id, dec_seq};
  assign dec_payload = dec_is_header
                     ? {2'b00, dec_header_payload[123:122], 8'd0, dec_header_payload[121:0], 6'd0}
                     : {dec_kind, dec_rid, dec_comm, dec_src, dec_tag, dec_msg_id, dec_seq, dec_handle};

  // Slots below HEADER_SLOTS hold header results, the rest command results.
  // A result may leave only when no older result of its bin is waiting, so
  // each bin keeps its decision order while other bins pass it.
  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
      wire slot_clk;
      reg [4:0] bin;

      tme_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_slot[s] | rst),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      if (s < HEADER_SLOTS) begin : g_header
        reg [HEADER_WIDTH-1:0] data;

        always @(posedge slot_clk) begin
          bin <= dec_bin;
          data <= dec_header_payload;
        end

        assign slot_payload[s*WIDTH +: WIDTH] = {2'b00, data[123:122], 8'd0, data[121:0], 6'd0};
      end else begin : g_command
        reg [WIDTH-1:0] data;

        always @(posedge slot_clk) begin
          bin <= dec_bin;
          data <= dec_payload;
        end

        assign slot_payload[s*WIDTH +: WIDTH] = data;
      end

      assign slot_bin[s*5 +: 5] = bin;
    end
  endgenerate

  // Find same-bin order constraints
  always @(*) begin
    for (i = 0; i < SLOTS; i = i + 1) begin
      for (j = 0; j < SLOTS; j = j + 1) begin
        if (i < j) begin
          same_bin[i*SLOTS+j] = slot_bin[i*5 +: 5] == slot_bin[j*5 +: 5];
        end else begin
          same_bin[i*SLOTS+j] = 1'b0;
        end
      end
    end
    for (i = 0; i < SLOTS; i = i + 1) begin
      for (j = 0; j < SLOTS; j = j + 1) begin
        if (i < j) begin
          blocks[i*SLOTS+j] = slot_older[i*SLOTS+j] & same_bin[i*SLOTS+j];
        end else if (i > j) begin
          blocks[i*SLOTS+j] = slot_older[i*SLOTS+j] & same_bin[j*SLOTS+i];
        end else begin
          blocks[i*SLOTS+j] = 1'b0;
        end
      end
    end
    new_blocked = 1'b0;
    for (j = 0; j < SLOTS; j = j + 1) begin
      new_blocked = new_blocked | (slot_valid[j] & (slot_bin[j*5 +: 5] == dec_bin));
    end
    for (i = 0; i < SLOTS; i = i + 1) begin
      slot_blocked[i] = |blocks[i*SLOTS +: SLOTS];
    end
    slot_eligible = slot_valid & ~slot_blocked;
    new_eligible = dec_valid & ~new_blocked;
  end

  // Mark commands that hold back a header
  always @(*) begin
    for (i = 0; i < SLOTS; i = i + 1) begin
      slot_urgent[i] = 1'b0;
      if (i >= HEADER_SLOTS) begin
        slot_urgent[i] = urgent_bins[slot_bin[i*5 +: 5]];
        for (j = 0; j < HEADER_SLOTS; j = j + 1) begin
          slot_urgent[i] = slot_urgent[i] | (slot_valid[j] & blocks[j*SLOTS+i]);
        end
      end
    end
  end

  // Header results leave in decision order. When the oldest waiting header
  // result is held back by older command results of its bin, the oldest of
  // those goes first, ahead of later header results.
  always @(*) begin
    header_waiting = |slot_valid[HEADER_SLOTS-1:0];
    for (i = 0; i < SLOTS; i = i + 1) begin
      oldest_header[i] = 1'b0;
      if (i < HEADER_SLOTS) begin
        oldest_header[i] = slot_valid[i];
        for (j = 0; j < HEADER_SLOTS; j = j + 1) begin
          oldest_header[i] = oldest_header[i] & ~(slot_older[i*SLOTS+j] & slot_valid[j]);
        end
      end
    end
    oldest_eligible = |(oldest_header & slot_eligible);
    new_header = dec_valid & dec_is_header;
    new_header_blocked = new_header & new_blocked;
    for (i = 0; i < SLOTS; i = i + 1) begin
      header_blocker[i] = 1'b0;
      new_blocker[i] = 1'b0;
      if (i >= HEADER_SLOTS) begin
        for (j = 0; j < HEADER_SLOTS; j = j + 1) begin
          header_blocker[i] = header_blocker[i] | (oldest_header[j] & blocks[j*SLOTS+i]);
        end
        header_blocker[i] = header_blocker[i] & slot_eligible[i];
        new_blocker[i] = new_header_blocked & slot_eligible[i] & (slot_bin[i*5 +: 5] == dec_bin);
      end
    end
  end

  // Pick the oldest command, urgent bins first
  always @(*) begin
    any_urgent = new_eligible & ~dec_is_header & urgent_bins[dec_bin];
    any_command = new_eligible & ~dec_is_header;
    for (i = HEADER_SLOTS; i < SLOTS; i = i + 1) begin
      any_urgent = any_urgent | (slot_eligible[i] & slot_urgent[i]);
      any_command = any_command | slot_eligible[i];
    end
    for (i = 0; i < SLOTS; i = i + 1) begin
      command_class[i] = 1'b0;
      if (i >= HEADER_SLOTS) begin
        command_class[i] = slot_eligible[i] & (slot_urgent[i] | ~any_urgent);
      end
    end
    new_command_class = new_eligible & ~dec_is_header & (urgent_bins[dec_bin] | ~any_urgent);
    for (i = 0; i < SLOTS; i = i + 1) begin
      command_taken[i] = command_class[i];
      for (j = HEADER_SLOTS; j < SLOTS; j = j + 1) begin
        command_taken[i] = command_taken[i] & ~(slot_older[i*SLOTS+j] & command_class[j]);
      end
    end
  end

  // Rank header results and the command results that hold them back, then
  // urgent commands, side results, other commands. A new decision with
  // nothing ahead of it goes straight to the output.
  always @(*) begin
    if (header_waiting) begin
      pick_slot = oldest_eligible ? oldest_header : header_blocker;
      pick_new = 1'b0;
      pick_side = 1'b0;
    end else if (new_header & ~new_blocked) begin
      pick_slot = {SLOTS{1'b0}};
      pick_new = 1'b1;
      pick_side = 1'b0;
    end else if (new_header_blocked) begin
      pick_slot = new_blocker;
      pick_new = 1'b0;
      pick_side = 1'b0;
    end else if (any_urgent | (any_command & ~side_valid)) begin
      pick_slot = command_taken;
      pick_new = new_command_class & ~(|command_class);
      pick_side = 1'b0;
    end else begin
      pick_slot = {SLOTS{1'b0}};
      pick_new = 1'b0;
      pick_side = side_valid;
    end
  end

  // Select the payload
  always @(*) begin
    selected_payload = {WIDTH{pick_new}} & dec_payload;
    selected_payload = selected_payload | ({WIDTH{pick_side}} & side_payload);
    for (i = 0; i < SLOTS; i = i + 1) begin
      selected_payload = selected_payload | ({WIDTH{pick_slot[i]}} & slot_payload[i*WIDTH +: WIDTH]);
    end
  end

  assign out_free = ~res_valid | res_ready;
  assign load = out_free & (header_waiting | new_header | any_command | side_valid);
  assign header_leaves = load & (header_waiting ? oldest_eligible : (new_header & ~new_blocked));
  assign command_leaves = load & ~header_leaves;

  // Choose free slots for a decision
  always @(*) begin
    write_slot = {SLOTS{1'b0}};
    for (i = HEADER_SLOTS - 1; i >= 0; i = i - 1) begin
      if (!slot_valid[i]) begin
        write_slot = {SLOTS{1'b0}};
        write_slot[i] = dec_valid & dec_is_header;
      end
    end
    for (i = SLOTS - 1; i >= HEADER_SLOTS; i = i - 1) begin
      if (!slot_valid[i]) begin
        write_slot[SLOTS-1:HEADER_SLOTS] = {CMD_LIMIT{1'b0}};
        write_slot[i] = dec_valid & ~dec_is_header;
      end
    end
  end

  // Update slot validity and age
  genvar row;
  genvar column;
  generate
    for (row = 0; row < SLOTS; row = row + 1) begin : g_state
      always @(posedge clk) begin
        if (rst) begin
          slot_valid[row] <= 1'b0;
        end else if (write_slot[row]) begin
          slot_valid[row] <= ~(load & pick_new);
        end else if (load & pick_slot[row]) begin
          slot_valid[row] <= 1'b0;
        end
      end

      for (column = 0; column < SLOTS; column = column + 1) begin : g_age
        always @(posedge clk) begin
          if (write_slot[row]) begin
            slot_older[row*SLOTS+column] <= slot_valid[column] & ~(load & pick_slot[column]);
          end else if (load & pick_slot[column]) begin
            slot_older[row*SLOTS+column] <= 1'b0;
          end
        end
      end
    end
  endgenerate

  // Merge side results
  assign side_in_valid = mpt_res_valid | cfg_res_valid | core_side_valid;
  assign side_in_payload = ({WIDTH{mpt_res_valid}} & {mpt_res_kind, mpt_res_rid, 16'd0, 24'd0, 32'd0, mpt_res_msg_id, 22'd0, mpt_res_handle})
                         | ({WIDTH{cfg_res_valid}} & {cfg_res_kind, cfg_res_rid, 16'd0, 24'd0, cfg_res_value, 28'd0, 22'd0, 6'd0})
                         | ({WIDTH{core_side_valid}} & {core_side_kind, core_side_rid, core_side_comm, 24'd0, 32'd0, 28'd0, 22'd0, 6'd0});

  tme_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (side_in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  // Hold one side result
  always @(posedge side_clk) begin
    side_payload <= side_in_payload;
  end

  always @(posedge clk) begin
    if (rst) begin
      side_valid <= 1'b0;
    end else if (side_in_valid) begin
      side_valid <= 1'b1;
    end else if (load & pick_side) begin
      side_valid <= 1'b0;
    end
  end

  // Report a taken side result
  always @(posedge clk) begin
    if (rst) begin
      side_done <= 1'b0;
    end else begin
      side_done <= load & pick_side;
    end
  end

  tme_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // Load the output register
  always @(posedge out_clk) begin
    out_payload <= selected_payload;
  end

  always @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  assign res_kind = out_payload[139:136];
  assign res_rid = out_payload[135:128];
  assign res_comm = out_payload[127:112];
  assign res_src = out_payload[111:88];
  assign res_tag = out_payload[87:56];
  assign res_msg_id = out_payload[55:28];
  assign res_seq = out_payload[27:6];
  assign res_handle = out_payload[5:0];

  // Count command results not yet sent
  always @(*) begin
    cmd_count_next = cmd_count;
    if (cmd_issued & ~command_leaves) begin
      cmd_count_next = cmd_count + 2'd1;
    end else if (command_leaves & ~cmd_issued) begin
      cmd_count_next = cmd_count - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      cmd_count <= 2'd0;
      cmd_credit <= 1'b1;
    end else begin
      cmd_count <= cmd_count_next;
      cmd_credit <= cmd_count_next < CMD_LIMIT;
    end
  end

  // Count accepted headers whose results are not yet sent, so that the
  // header slots can always take every header in flight.
  always @(*) begin
    hdr_count_next = hdr_count;
    if (hdr_issued & ~header_leaves) begin
      hdr_count_next = hdr_count + 3'd1;
    end else if (header_leaves & ~hdr_issued) begin
      hdr_count_next = hdr_count - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      hdr_count <= 3'd0;
      hdr_slots_free <= 1'b1;
    end else begin
      hdr_count <= hdr_count_next;
      hdr_slots_free <= hdr_count_next < HEADER_SLOTS;
    end
  end

  // A header is admitted only while no header result waits in the slots, so
  // that at most the command results and the headers in flight go ahead of it.
  assign hdr_room = hdr_slots_free & ~header_waiting;

endmodule
