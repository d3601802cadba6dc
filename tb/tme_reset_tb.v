// Four-state reset test of tme
`timescale 1ns / 1ps
module tme_reset_tb;

  localparam real PERIOD_NS = 1.0416;
  localparam [31:0] ID_VALUE = 32'h544D_4530;
  localparam [3:0] CONFIG_DONE = 4'd15;
  localparam [2:0] OP_CONFIG_READ = 3'd5;
  localparam [7:0] RID = 8'h5A;

  reg          clk;
  reg          rst_n;
  reg          hdr_valid;
  reg  [15:0]  hdr_comm;
  reg  [23:0]  hdr_src;
  reg  [31:0]  hdr_tag;
  reg  [27:0]  hdr_msg_id;
  reg          cmd_valid;
  reg  [2:0]   cmd_op;
  reg  [7:0]   cmd_rid;
  reg  [15:0]  cmd_comm;
  reg  [23:0]  cmd_src;
  reg          cmd_src_any;
  reg  [31:0]  cmd_tag;
  reg  [31:0]  cmd_tag_ign;
  reg  [31:0]  cmd_arg;
  reg          res_ready;
  reg          scan_en;
  reg  [15:0]  scan_in;
  wire         hdr_ready;
  wire         cmd_ready;
  wire         res_valid;
  wire [3:0]   res_kind;
  wire [7:0]   res_rid;
  wire [15:0]  res_comm;
  wire [23:0]  res_src;
  wire [31:0]  res_tag;
  wire [27:0]  res_msg_id;
  wire [21:0]  res_seq;
  wire [5:0]   res_handle;
  wire [15:0]  scan_out;

  integer reset_cycles;
  integer idle_cycles;
  integer cycle;
  integer checks;
  integer errors;
  integer results;
  integer wait_cycles;
  integer hdr_ready_edge;
  integer cmd_ready_edge;
  reg     command_done;

  tme dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_comm    (hdr_comm),
    .hdr_src     (hdr_src),
    .hdr_tag     (hdr_tag),
    .hdr_msg_id  (hdr_msg_id),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_op      (cmd_op),
    .cmd_rid     (cmd_rid),
    .cmd_comm    (cmd_comm),
    .cmd_src     (cmd_src),
    .cmd_src_any (cmd_src_any),
    .cmd_tag     (cmd_tag),
    .cmd_tag_ign (cmd_tag_ign),
    .cmd_arg     (cmd_arg),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_kind    (res_kind),
    .res_rid     (res_rid),
    .res_comm    (res_comm),
    .res_src     (res_src),
    .res_tag     (res_tag),
    .res_msg_id  (res_msg_id),
    .res_seq     (res_seq),
    .res_handle  (res_handle),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run the clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Report a failure with its cycle and the control outputs
  task fail;
    input [8*96-1:0] text;
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("reset-sim: cycle %0d: %0s: hdr_ready=%b cmd_ready=%b res_valid=%b", cycle, text, hdr_ready, cmd_ready, res_valid);
      end
    end
  endtask

  // Check that each control output is 0 or 1; an x or z makes the reduction x
  task check_control;
    begin
      checks = checks + 1;
      if (^hdr_ready === 1'bx) fail("hdr_ready is unknown");
      if (^cmd_ready === 1'bx) fail("cmd_ready is unknown");
      if (^res_valid === 1'bx) fail("res_valid is unknown");
    end
  endtask

  // Check the result of the configuration read of ID
  task check_result;
    begin
      results = results + 1;
      if (^{res_kind, res_rid, res_comm, res_src, res_tag, res_msg_id, res_seq, res_handle} === 1'bx) begin
        fail("a result field is unknown while res_valid is high");
      end
      if (res_kind !== CONFIG_DONE || res_rid !== RID || res_tag !== ID_VALUE || res_comm !== 16'd0 || res_src !== 24'd0
          || res_msg_id !== 28'd0 || res_seq !== 22'd0 || res_handle !== 6'd0) begin
        fail("the result is not CONFIG_DONE with the ID");
        $display("reset-sim: result kind=%h rid=%h comm=%h src=%h tag=%h msg_id=%h seq=%h handle=%h",
                 res_kind, res_rid, res_comm, res_src, res_tag, res_msg_id, res_seq, res_handle);
      end
    end
  endtask

  // Step to the next falling edge, where inputs change and outputs are sampled
  task next_cycle;
    begin
      @(negedge clk);
      cycle = cycle + 1;
    end
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 4;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 16;
    cycle = 0;
    checks = 0;
    errors = 0;
    results = 0;
    hdr_ready_edge = 0;
    cmd_ready_edge = 0;
    command_done = 1'b0;

    // Hold the inputs idle and rst_n low from time zero
    rst_n = 1'b0;
    hdr_valid = 1'b0;
    hdr_comm = 16'd0;
    hdr_src = 24'd0;
    hdr_tag = 32'd0;
    hdr_msg_id = 28'd0;
    cmd_valid = 1'b0;
    cmd_op = 3'd0;
    cmd_rid = 8'd0;
    cmd_comm = 16'd0;
    cmd_src = 24'd0;
    cmd_src_any = 1'b0;
    cmd_tag = 32'd0;
    cmd_tag_ign = 32'd0;
    cmd_arg = 32'd0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 16'd0;
    if (reset_cycles < 4) begin
      $display("reset-sim: FAIL: %0d cycles of reset, the interface asks for at least 4", reset_cycles);
      $error("reset shorter than the interface allows");
      $finish;
    end

    // Require unknown outputs before the first clock edge, or the run did not start in four states
    #(PERIOD_NS / 4.0);
    if (^{hdr_ready, cmd_ready, res_valid} !== 1'bx) begin
      $display("reset-sim: FAIL: the control outputs are known before the first clock edge (%b%b%b), so the run does not start unknown",
               hdr_ready, cmd_ready, res_valid);
      $error("no four-state start");
      $finish;
    end
    $display("reset-sim: before the first clock edge hdr_ready=%b cmd_ready=%b res_valid=%b", hdr_ready, cmd_ready, res_valid);

    // Keep rst_n low for reset_cycles rising edges
    repeat (reset_cycles) next_cycle;

    // Check the control outputs low at the end of reset, then release it
    checks = checks + 1;
    if (hdr_ready !== 1'b0 || cmd_ready !== 1'b0 || res_valid !== 1'b0) fail("not low in reset");
    rst_n = 1'b1;
    $display("reset-sim: rst_n low for %0d cycles, released at %0.3f ns", reset_cycles, $realtime);

    // Check idle cycles after the release; both ready outputs rise within 4 cycles
    repeat (idle_cycles) begin
      next_cycle;
      check_control;
      if (hdr_ready === 1'b1 && hdr_ready_edge == 0) hdr_ready_edge = cycle - reset_cycles;
      if (cmd_ready === 1'b1 && cmd_ready_edge == 0) cmd_ready_edge = cycle - reset_cycles;
      if (res_valid !== 1'b0) fail("a result without a command");
    end
    $display("reset-sim: hdr_ready high %0d and cmd_ready %0d cycles after the release", hdr_ready_edge, cmd_ready_edge);
    if (hdr_ready_edge == 0 || hdr_ready_edge > 4) fail("hdr_ready not high within 4 cycles of the release");
    if (cmd_ready_edge == 0 || cmd_ready_edge > 4) fail("cmd_ready not high within 4 cycles of the release");

    // Offer a configuration read of ID until it is taken
    cmd_valid = 1'b1;
    cmd_op = OP_CONFIG_READ;
    cmd_rid = RID;
    cmd_tag = 32'h0000_0000;
    wait_cycles = 0;
    while (!command_done && wait_cycles < 32) begin
      if (cmd_ready === 1'b1) command_done = 1'b1;
      next_cycle;
      check_control;
      wait_cycles = wait_cycles + 1;
    end
    cmd_valid = 1'b0;
    cmd_op = 3'd0;
    cmd_rid = 8'd0;
    if (!command_done) fail("the command was not taken in 32 cycles");

    // Wait for its result, then check more idle cycles
    wait_cycles = 0;
    while (results == 0 && wait_cycles < 64) begin
      check_control;
      if (res_valid === 1'b1) check_result;
      next_cycle;
      wait_cycles = wait_cycles + 1;
    end
    if (results == 0) begin
      fail("no result in 64 cycles");
    end else begin
      $display("reset-sim: configuration read taken and its result offered %0d cycles later", wait_cycles);
    end
    repeat (idle_cycles) begin
      next_cycle;
      check_control;
      if (res_valid !== 1'b0) fail("a second result");
    end

    if (errors) begin
      $display("reset-sim: FAIL: %0d failures over %0d cycles", errors, cycle);
      $error("control outputs unknown or wrong after reset");
    end else begin
      $display("reset-sim: PASS: hdr_ready, cmd_ready and res_valid known in %0d checks of %0d cycles; result CONFIG_DONE with the ID", checks, cycle);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * 2000);
    $display("reset-sim: FAIL: time-out");
    $error("time-out");
    $finish;
  end

endmodule
