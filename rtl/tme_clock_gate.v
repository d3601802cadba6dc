// Clock gate wrapper
module tme_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  // Kit integrated clock gate
  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
