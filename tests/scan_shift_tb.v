// Scan chain shift test
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer MAX_CYCLES = 8192;
  localparam integer PROGRESS_CYCLES = 250;

  // Shift clock of 10 ns
  reg clk = 1'b0;
  always #5 clk = ~clk;

  // Scan and functional inputs
  reg scan_en = 1'b1;
  reg rst_n = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // Layout netlist, functional inputs held low
  tme dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid(1'b0),
    .cmd_src_any(1'b0),
    .cmd_arg(32'd0),
    .cmd_comm(16'd0),
    .cmd_op(3'd0),
    .cmd_rid(8'd0),
    .cmd_src(24'd0),
    .cmd_tag(32'd0),
    .cmd_tag_ign(32'd0),
    .cmd_ready(),
    .hdr_valid(1'b0),
    .hdr_comm(16'd0),
    .hdr_msg_id(28'd0),
    .hdr_src(24'd0),
    .hdr_tag(32'd0),
    .hdr_ready(),
    .res_ready(1'b0),
    .res_valid(),
    .res_comm(),
    .res_handle(),
    .res_kind(),
    .res_msg_id(),
    .res_rid(),
    .res_seq(),
    .res_src(),
    .res_tag()
  );

  // Expected chains: one line "chain length parity" each
  integer length [0:CHAINS-1];
  reg parity [0:CHAINS-1];
  integer file;
  integer fields;
  integer chain;
  integer chain_length;
  integer chain_parity;
  reg [1023:0] chain_path;

  // Bits sent and seen, by chain
  reg [31:0] state [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] sent [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] seen [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  integer first_error [0:CHAINS-1];

  integer margin;
  integer pattern_bits;
  integer cycles;
  integer longest;
  integer cycle;
  integer offset;
  integer delay;
  integer polarity;
  integer found_delay;
  integer found_polarity;
  integer failed_chains;
  reg [MAX_CYCLES-1:0] mask;
  reg expected;
  reg observed;

  // Next bit of a chain's xorshift pattern
  task automatic next_bit(input integer index, output reg bit_value);
    reg [31:0] value;
    begin
      value = state[index];
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
      state[index] = value;
      bit_value = value[0];
    end
  endtask

  // Whether a chain's output showed the whole pattern after a delay, with a polarity
  function automatic pattern_seen(input integer index, input integer shift, input integer inverted);
    reg [MAX_CYCLES-1:0] difference;
    begin
      difference = ((seen[index] >> shift) ^ sent[index] ^ {MAX_CYCLES{inverted[0]}}) & mask;
      pattern_seen = difference === {MAX_CYCLES{1'b0}};
    end
  endfunction

  initial begin
    // Chain lengths and parities traced from the layout
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 64;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = -1;
    end
    file = $fopen(chain_path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read %0s", chain_path);
    end
    fields = $fscanf(file, "%d %d %d\n", chain, chain_length, chain_parity);
    while (fields == 3) begin
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan: chain %0d out of range in %0s", chain, chain_path);
      end
      length[chain] = chain_length;
      parity[chain] = chain_parity[0];
      fields = $fscanf(file, "%d %d %d\n", chain, chain_length, chain_parity);
    end
    if (!$feof(file)) begin
      $fatal(1, "scan: unparsed line in %0s", chain_path);
    end
    $fclose(file);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1) begin
        $fatal(1, "scan: no length for chain %0d in %0s", chain, chain_path);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Pattern of the longest chain plus a margin, shifted until all of it has left every chain; every bit out after a chain's length is checked
    pattern_bits = longest + margin;
    cycles = pattern_bits + longest;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    end
    mask = {MAX_CYCLES{1'b0}};
    for (offset = 0; offset < pattern_bits; offset = offset + 1) begin
      mask[offset] = 1'b1;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
      sent[chain] = {MAX_CYCLES{1'b0}};
      seen[chain] = {MAX_CYCLES{1'bx}};
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
    end
    $display("scan: %0d chains, longest %0d flops, pattern of %0d bits, %0d shift cycles of 10 ns", CHAINS, longest, pattern_bits, cycles);
    $fflush;

    // Shift: drive 1 ns after the falling edge, sample 1 ns before the rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        next_bit(chain, expected);
        sent[chain][cycle] = expected;
        scan_in[chain] = expected;
      end
      #3;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed = scan_out[chain];
        seen[chain][cycle] = observed;
        offset = cycle - length[chain];
        if (offset >= 0) begin
          expected = sent[chain][offset] ^ parity[chain];
          if (observed !== 1'b0 && observed !== 1'b1) begin
            unknowns[chain] = unknowns[chain] + 1;
          end
          if (observed !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
          end
        end
      end
      if ((cycle + 1) % PROGRESS_CYCLES == 0 || cycle + 1 == cycles) begin
        failed_chains = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          if (mismatches[chain] > 0) begin
            failed_chains = failed_chains + 1;
          end
        end
        $display("scan: cycle %0d of %0d, chains with mismatches so far: %0d", cycle + 1, cycles, failed_chains);
        $fflush;
      end
    end

    // Verdict by chain, with the delay at which the whole pattern was seen: the traced one first, then any
    failed_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found_delay = -1;
      found_polarity = 0;
      if (pattern_seen(chain, length[chain], parity[chain])) begin
        found_delay = length[chain];
        found_polarity = parity[chain];
      end
      for (delay = 0; delay + pattern_bits <= cycles && found_delay < 0; delay = delay + 1) begin
        for (polarity = 0; polarity < 2 && found_delay < 0; polarity = polarity + 1) begin
          if (pattern_seen(chain, delay, polarity)) begin
            found_delay = delay;
            found_polarity = polarity;
          end
        end
      end
      if (mismatches[chain] == 0 && unknowns[chain] == 0 && found_delay == length[chain] && found_polarity == parity[chain]) begin
        $display("scan: chain %0d: PASS: %0d flops, pattern out after %0d cycles, %0s", chain, length[chain],
                 found_delay, parity[chain] ? "inverted" : "not inverted");
      end else begin
        failed_chains = failed_chains + 1;
        if (found_delay < 0) begin
          $display("scan: chain %0d: FAIL: %0d flops, %0d of %0d bits wrong (%0d unknown), first at cycle %0d; the pattern was not seen at any delay",
                   chain, length[chain], mismatches[chain], cycles - length[chain], unknowns[chain], first_error[chain]);
        end else begin
          $display("scan: chain %0d: FAIL: %0d flops, %0d of %0d bits wrong (%0d unknown); the pattern was seen after %0d cycles, %0s",
                   chain, length[chain], mismatches[chain], cycles - length[chain], unknowns[chain], found_delay,
                   found_polarity ? "inverted" : "not inverted");
        end
      end
    end
    if (failed_chains > 0) begin
      $display("scan-test: FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1, "scan: %0d chains failed", failed_chains);
    end
    $display("scan-test: PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
