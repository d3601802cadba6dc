// Reset synchronizer
module tme_sync (
  input  clk,
  input  rst_n,
  output rst
);

  reg first_q;
  reg second_q;

  // Resample the reset pin twice
  always @(posedge clk) begin
    first_q <= rst_n;
    second_q <= first_q;
  end

  assign rst = ~second_q;

endmodule
