// Header and command input registers
module tme_ingress (
  input             clk,
  input             rst,
  input             scan_en,

  // Header port
  input             hdr_valid,
  output reg        hdr_ready,
  input      [15:0] hdr_comm,
  input      [23:0] hdr_src,
  input      [31:0] hdr_tag,
  input      [27:0] hdr_msg_id,

  // Command port
  input             cmd_valid,
  output reg        cmd_ready,
  input      [2:0]  cmd_op,
  input      [7:0]  cmd_rid,
  input      [15:0] cmd_comm,
  input      [23:0] cmd_src,
  input             cmd_src_any,
  input      [31:0] cmd_tag,
  input      [31:0] cmd_tag_ign,
  input      [31:0] cmd_arg,

  // Header to issue
  input             hdr_admit,
  output            hdr_accept,
  output reg        hdr_refused,
  output reg        hdr_pending,
  output reg [4:0]  hdr_bin_q,
  output reg [15:0] hdr_comm_q,
  output reg [23:0] hdr_src_q,
  output reg [31:0] hdr_tag_q,
  output reg [27:0] hdr_msg_id_q,

  // Command to issue
  input             cmd_pop,
  output reg        cmd_pending,
  output reg [4:0]  cmd_bin_q,
  output reg [2:0]  cmd_op_q,
  output reg [7:0]  cmd_rid_q,
  output reg [15:0] cmd_comm_q,
  output reg [23:0] cmd_src_q,
  output reg        cmd_src_any_q,
  output reg [31:0] cmd_tag_q,
  output reg [31:0] cmd_tag_ign_q,
  output reg [31:0] cmd_arg_q
);

  wire cmd_accept;
  wire cmd_pending_next;
  wire hdr_clk;
  wire cmd_clk;

  assign hdr_accept = hdr_valid & hdr_ready;
  assign cmd_accept = cmd_valid & cmd_ready;
  assign cmd_pending_next = (cmd_pending & ~cmd_pop) | cmd_accept;

  // Ready flags; a header is taken at most every second cycle
  always @(posedge clk) begin
    if (rst) begin
      hdr_ready <= 1'b0;
      hdr_refused <= 1'b0;
      hdr_pending <= 1'b0;
      cmd_ready <= 1'b0;
      cmd_pending <= 1'b0;
    end else begin
      hdr_ready <= hdr_admit & ~hdr_accept;
      hdr_refused <= hdr_valid & ~hdr_ready;
      hdr_pending <= hdr_accept;
      cmd_ready <= ~cmd_pending_next;
      cmd_pending <= cmd_pending_next;
    end
  end

  // Header register
  tme_clock_gate u_hdr_gate (
    .clk         (clk),
    .enable      (hdr_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (hdr_clk)
  );

  always @(posedge hdr_clk) begin
    hdr_bin_q <= hash(hdr_comm);
    hdr_comm_q <= hdr_comm;
    hdr_src_q <= hdr_src;
    hdr_tag_q <= hdr_tag;
    hdr_msg_id_q <= hdr_msg_id;
  end

  // Command register
  tme_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (cmd_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always @(posedge cmd_clk) begin
    cmd_bin_q <= hash(cmd_comm);
    cmd_op_q <= cmd_op;
    cmd_rid_q <= cmd_rid;
    cmd_comm_q <= cmd_comm;
    cmd_src_q <= cmd_src;
    cmd_src_any_q <= cmd_src_any;
    cmd_tag_q <= cmd_tag;
    cmd_tag_ign_q <= cmd_tag_ign;
    cmd_arg_q <= cmd_arg;
  end

  // Bin of a communicator
  function [4:0] hash;
    input [15:0] comm;
    begin
      hash = comm[4:0] ^ comm[9:5] ^ comm[14:10] ^ {4'b0000, comm[15]};
    end
  endfunction

endmodule
