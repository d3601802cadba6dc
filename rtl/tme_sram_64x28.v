// Handle table SRAM wrapper
module tme_sram_64x28 (
  input         clk,
  input         ce,
  input         we,
  input  [5:0]  addr,
  input  [27:0] wdata,
  output [27:0] rdata
);

  // Place the kit macro
  fakeram7_64x28 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
