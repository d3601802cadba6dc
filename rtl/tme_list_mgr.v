// List manager: slot masks, occupancy and sequence counters
module tme_list_mgr #(
  parameter LIST = 0
) (
  input             clk,
  input             rst,
  input             scan_en,

  // Header lookup
  input      [4:0]  hdr_bin,
  output     [7:0]  hdr_occupancy,
  output     [21:0] hdr_seq,

  // Command and configuration lookup
  input      [4:0]  cmd_bin,
  output     [7:0]  cmd_occupancy,
  output     [21:0] cmd_seq,
  output     [6:0]  cmd_live,
  output     [3:0]  cmd_rows,

  // Live slots of the row being accessed
  input      [7:0]  access_addr,
  output     [7:0]  access_live,

  // Insert position for the bin being decided
  input             dec_active,
  input      [31:0] dec_bin_select,
  output reg [2:0]  insert_row,
  output reg [2:0]  insert_slot,
  output            insert_full,
  output            insert_lap,
  output     [21:0] insert_seq,
  output            insert_partner_live,

  // Update of the decision
  input             update_insert,
  input             update_remove,
  input      [2:0]  update_row,
  input      [2:0]  update_slot,
  input             update_half,

  // Entry move: choice on the selected bin, and the switch
  output            move_spread,
  output reg [2:0]  move_pick_source_row,
  output reg [2:0]  move_pick_source_slot,
  output reg [2:0]  move_pick_target_row,
  output reg [2:0]  move_pick_target_slot,
  input             move_switch,
  input      [2:0]  move_source_row,
  input      [2:0]  move_source_slot,
  input      [2:0]  move_target_row,
  input      [2:0]  move_target_slot,
  input             move_reserve,

  // Counter write from the configuration registers
  input             seq_write_valid,
  input             seq_write_list,
  input      [4:0]  seq_write_bin,
  input      [21:0] seq_write_value,
  output            seq_write_busy
);

  integer r;
  integer s;
  integer q;

  wire [32*64-1:0] mask_all;
  wire [32*8-1:0]  occupancy_all;
  wire [32*7-1:0]  half0_all;
  wire [32*7-1:0]  half1_all;
  wire [32*22-1:0] counter_all;

  reg  [63:0]      bin_mask;
  reg  [6:0]       bin_half0;
  reg  [6:0]       bin_half1;
  reg  [21:0]      bin_counter;

  reg  [7:0]       row_used;
  reg  [7:0]       row_open;
  reg  [63:0]      reserve_bit;
  reg  [63:0]      choice_mask;
  reg  [7:0]       choice_open;
  reg  [2:0]       choice_row;
  reg  [2:0]       choice_slot;
  wire             choice_full;
  reg  [7:0]       fill_hot;
  reg  [7:0]       row_slots;
  reg  [63:0]      insert_bit;
  reg  [63:0]      remove_bit;
  reg  [7:0]       next_occupancy;
  reg  [63:0]      switch_set_bit;
  reg  [63:0]      switch_clear_bit;
  reg  [31:0]      row_counts;
  reg  [3:0]       rows_used;
  reg  [7:0]       source_hot;
  reg  [7:0]       source_bits;
  reg  [7:0]       target_open;
  reg  [7:0]       target_hot;
  reg  [7:0]       target_bits;
  wire [6:0]       bin_live;
  wire [6:0]       fit_live;

  wire [63:0]      next_mask;
  wire [6:0]       next_half0;
  wire [6:0]       next_half1;
  wire [21:0]      next_counter;
  wire [63:0]      state_mask;
  wire [7:0]       state_occupancy;
  wire [6:0]       state_half0;
  wire [6:0]       state_half1;
  wire [21:0]      state_counter;
  wire             insert_half;

  reg              pending_write;
  reg  [4:0]       pending_bin;
  reg  [21:0]      pending_value;
  wire             write_now;

  // Select the decided bin, one-hot
  always @(*) begin
    bin_mask = 64'd0;
    bin_half0 = 7'd0;
    bin_half1 = 7'd0;
    bin_counter = 22'd0;
    for (r = 0; r < 32; r = r + 1) begin
      bin_mask = bin_mask | ({64{dec_bin_select[r]}} & mask_all[r*64 +: 64]);
      bin_half0 = bin_half0 | ({7{dec_bin_select[r]}} & half0_all[r*7 +: 7]);
      bin_half1 = bin_half1 | ({7{dec_bin_select[r]}} & half1_all[r*7 +: 7]);
      bin_counter = bin_counter | ({22{dec_bin_select[r]}} & counter_all[r*22 +: 22]);
    end
  end

  // Rows in use and rows with a free slot
  always @(*) begin
    for (r = 0; r < 8; r = r + 1) begin
      row_used[r] = |bin_mask[r*8 +: 8];
      row_open[r] = ~&bin_mask[r*8 +: 8];
    end
  end

  // A store does not choose the target slot of a move on this bin and list,
  // so that the bin's own stores never undo the move, and it reads the target
  // as a live partner, so that a store beside it keeps the copy. Only when
  // the target is the last free slot does the store take it, and that ends
  // the move.
  always @(*) begin
    reserve_bit = 64'd0;
    reserve_bit[{move_target_row, move_target_slot}] = move_reserve;
    choice_mask = bin_mask | reserve_bit;
    for (r = 0; r < 8; r = r + 1) begin
      choice_open[r] = ~&choice_mask[r*8 +: 8];
    end
  end

  assign choice_full = &choice_mask;

  // Prefer the first used row with room, else the first empty row
  always @(*) begin
    choice_row = 3'd0;
    for (r = 7; r >= 0; r = r - 1) begin
      if (~row_used[r]) begin
        choice_row = r[2:0];
      end
    end
    for (r = 7; r >= 0; r = r - 1) begin
      if (row_used[r] & choice_open[r]) begin
        choice_row = r[2:0];
      end
    end
  end

  // First free slot of the chosen row
  always @(*) begin
    row_slots = choice_mask[choice_row*8 +: 8];
    choice_slot = 3'd0;
    for (s = 7; s >= 0; s = s - 1) begin
      if (~row_slots[s]) begin
        choice_slot = s[2:0];
      end
    end
    insert_row = choice_full ? move_target_row : choice_row;
    insert_slot = choice_full ? move_target_slot : choice_slot;
  end

  assign insert_full = &bin_mask;
  assign insert_seq = bin_counter;
  assign insert_half = bin_counter[21];
  assign insert_partner_live = row_slots[{choice_slot[2:1], ~choice_slot[0]}];

  // A store that starts a half of the number space is refused while the bin
  // still holds an entry of that half, so ages stay exact.
  assign insert_lap = (bin_counter[20:0] == 21'd0) & (insert_half ? (bin_half1 != 7'd0) : (bin_half0 != 7'd0));

  // Count the live slots of each row and the occupied rows
  always @(*) begin
    rows_used = 4'd0;
    for (r = 0; r < 8; r = r + 1) begin
      row_counts[r*4 +: 4] = 4'd0;
      for (s = 0; s < 8; s = s + 1) begin
        row_counts[r*4 +: 4] = row_counts[r*4 +: 4] + {3'd0, bin_mask[r*8+s]};
      end
      rows_used = rows_used + {3'd0, row_used[r]};
    end
  end

  // A bin is spread when its entries fit into one occupied row fewer. Eight
  // rows are 3'd0 in three bits, and 3'd0 - 1 wraps to the seven wanted.
  assign bin_live = bin_half0 + bin_half1;
  assign fit_live = {1'b0, rows_used[2:0] - 3'd1, 3'b000};
  assign move_spread = (rows_used >= 4'd3) & (bin_live <= fit_live);

  // The row that stores fill: the first occupied row with room
  always @(*) begin
    fill_hot = row_used & row_open & (~(row_used & row_open) + 8'd1);
  end

  // Take the source from the emptiest occupied row other than the one that
  // stores fill, the highest on a tie, so that the source is not an entry
  // that an operation in flight has just stored. Every pair of rows is
  // compared at once to keep the choice shallow.
  always @(*) begin
    for (r = 0; r < 8; r = r + 1) begin
      source_hot[r] = row_used[r] & ~fill_hot[r];
      for (q = 0; q < 8; q = q + 1) begin
        if ((q < r) & row_used[q] & ~fill_hot[q] & (row_counts[q*4 +: 4] < row_counts[r*4 +: 4])) begin
          source_hot[r] = 1'b0;
        end
        if ((q > r) & row_used[q] & ~fill_hot[q] & (row_counts[q*4 +: 4] <= row_counts[r*4 +: 4])) begin
          source_hot[r] = 1'b0;
        end
      end
    end
    move_pick_source_row = 3'd0;
    source_bits = 8'd0;
    for (r = 0; r < 8; r = r + 1) begin
      if (source_hot[r]) begin
        move_pick_source_row = move_pick_source_row | r[2:0];
      end
      source_bits = source_bits | ({8{source_hot[r]}} & bin_mask[r*8 +: 8]);
    end
    move_pick_source_slot = 3'd0;
    for (s = 0; s < 8; s = s + 1) begin
      if (source_bits[s]) begin
        move_pick_source_slot = s[2:0];
      end
    end
  end

  // Put it into the lowest other occupied row with room, which is the row
  // that stores fill
  always @(*) begin
    target_open = row_used & row_open & ~source_hot;
    target_hot = target_open & (~target_open + 8'd1);
    move_pick_target_row = 3'd0;
    target_bits = 8'd0;
    for (r = 0; r < 8; r = r + 1) begin
      if (target_hot[r]) begin
        move_pick_target_row = move_pick_target_row | r[2:0];
      end
      target_bits = target_bits | ({8{target_hot[r]}} & bin_mask[r*8 +: 8]);
    end
    move_pick_target_slot = 3'd0;
    for (s = 7; s >= 0; s = s - 1) begin
      if (~target_bits[s]) begin
        move_pick_target_slot = s[2:0];
      end
    end
  end

  // Apply the decision or the switch of a move to the bin
  always @(*) begin
    insert_bit = 64'd0;
    remove_bit = 64'd0;
    switch_set_bit = 64'd0;
    switch_clear_bit = 64'd0;
    insert_bit[{insert_row, insert_slot}] = update_insert;
    remove_bit[{update_row, update_slot}] = update_remove;
    switch_set_bit[{move_target_row, move_target_slot}] = move_switch;
    switch_clear_bit[{move_source_row, move_source_slot}] = move_switch;
  end

  assign next_mask = (bin_mask | insert_bit | switch_set_bit) & ~(remove_bit | switch_clear_bit);

  always @(*) begin
    for (r = 0; r < 8; r = r + 1) begin
      next_occupancy[r] = |next_mask[r*8 +: 8];
    end
  end

  assign next_half0 = bin_half0 + {6'd0, update_insert & ~insert_half} - {6'd0, update_remove & ~update_half};
  assign next_half1 = bin_half1 + {6'd0, update_insert & insert_half} - {6'd0, update_remove & update_half};

  // Hold a counter write while another bin takes the counter bus
  assign write_now = pending_write & (~dec_active | dec_bin_select[pending_bin]);
  assign seq_write_busy = pending_write;
  assign next_counter = write_now ? pending_value : bin_counter + {21'd0, update_insert};

  always @(posedge clk) begin
    if (rst) begin
      pending_write <= 1'b0;
    end else if (seq_write_valid & (seq_write_list == LIST[0])) begin
      pending_write <= 1'b1;
    end else if (write_now) begin
      pending_write <= 1'b0;
    end
    if (seq_write_valid) begin
      pending_bin <= seq_write_bin;
      pending_value <= seq_write_value;
    end
  end

  // Every bin loads the same buses, cleared by the reset
  assign state_mask = rst ? 64'd0 : next_mask;
  assign state_occupancy = rst ? 8'd0 : next_occupancy;
  assign state_half0 = rst ? 7'd0 : next_half0;
  assign state_half1 = rst ? 7'd0 : next_half1;
  assign state_counter = rst ? 22'd0 : next_counter;

  // Per-bin state. A slot is live only by its mask bit, which the reset
  // clears, so the SRAM contents need no clearing at reset.
  genvar b;
  generate
    for (b = 0; b < 32; b = b + 1) begin : g_bin
      wire       state_clk;
      wire       counter_clk;
      wire       state_enable;
      wire       counter_enable;
      reg [63:0] mask;
      reg [7:0]  occupancy;
      reg [6:0]  half0;
      reg [6:0]  half1;
      reg [21:0] counter;

      assign state_enable = (dec_active | move_switch) & dec_bin_select[b];
      assign counter_enable = write_now ? (pending_bin == b) : state_enable;

      tme_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (state_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
      );

      tme_clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (counter_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always @(posedge state_clk) begin
        mask <= state_mask;
        occupancy <= state_occupancy;
        half0 <= state_half0;
        half1 <= state_half1;
      end

      always @(posedge counter_clk) begin
        counter <= state_counter;
      end

      assign mask_all[b*64 +: 64] = mask;
      assign occupancy_all[b*8 +: 8] = occupancy;
      assign half0_all[b*7 +: 7] = half0;
      assign half1_all[b*7 +: 7] = half1;
      assign counter_all[b*22 +: 22] = counter;
    end
  endgenerate

  // Lookups
  assign hdr_occupancy = occupancy_all[hdr_bin*8 +: 8];
  assign hdr_seq = counter_all[hdr_bin*22 +: 22];
  assign cmd_occupancy = occupancy_all[cmd_bin*8 +: 8];
  assign cmd_seq = counter_all[cmd_bin*22 +: 22];
  assign cmd_live = half0_all[cmd_bin*7 +: 7] + half1_all[cmd_bin*7 +: 7];
  assign cmd_rows = {3'd0, cmd_occupancy[0]} + {3'd0, cmd_occupancy[1]} + {3'd0, cmd_occupancy[2]} + {3'd0, cmd_occupancy[3]}
                  + {3'd0, cmd_occupancy[4]} + {3'd0, cmd_occupancy[5]} + {3'd0, cmd_occupancy[6]} + {3'd0, cmd_occupancy[7]};
  assign access_live = mask_all[access_addr*8 +: 8];


endmodule
