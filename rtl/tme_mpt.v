// Matched-probe handle table
module tme_mpt (
  input             clk,
  input             rst,
  input             scan_en,

  // Reservation at issue
  input             reserve_req,
  output            reserve_ok,
  output reg [5:0]  reserve_handle,
  output            any_reserved,

  // Outcome of a matched probe
  input             commit_valid,
  input      [5:0]  commit_handle,
  input      [27:0] commit_msg_id,
  input             release_valid,
  input      [5:0]  release_handle,

  // Matched receive
  input             recv_valid,
  input      [7:0]  recv_rid,
  input      [31:0] recv_arg,

  // Result to the egress
  output            mpt_res_valid,
  output     [3:0]  mpt_res_kind,
  output     [7:0]  mpt_res_rid,
  output     [27:0] mpt_res_msg_id,
  output     [5:0]  mpt_res_handle,

  output reg [6:0]  handles_in_use
);

  localparam MRECV_DONE = 4'd11;
  localparam MRECV_BAD_HANDLE = 4'd12;

  integer k;

  reg  [63:0] in_use;
  reg  [63:0] reserved;
  wire [63:0] free;

  reg         write_valid;
  reg  [5:0]  write_handle;
  reg  [27:0] write_msg_id;

  reg         request_valid;
  reg         request_good;
  reg  [7:0]  request_rid;
  reg  [5:0]  request_handle;
  wire        recv_good;
  wire        request_done;
  wire        read_enable;

  reg         result_valid;
  reg         result_good;
  wire [27:0] sram_rdata;

  // Choose the lowest free handle
  assign free = ~in_use & ~reserved;
  assign reserve_ok = |free;

  always @(*) begin
    reserve_handle = 6'd0;
    for (k = 63; k >= 0; k = k - 1) begin
      if (free[k]) begin
        reserve_handle = k[5:0];
      end
    end
  end

  // A receive in progress may free a handle, so a probe waits for it.
  assign any_reserved = (|reserved) | (request_valid & request_good);

  // Check the receive's handle
  assign recv_good = (recv_arg[31:6] == 26'd0) & in_use[recv_arg[5:0]];

  // The SRAM has one port. A commit's write goes first, in the cycle after
  // the commit, and a receive's read waits in the request register while
  // writes take the port. The handle stays in use until its read, so no
  // commit can rewrite it before then, and every read sees all earlier writes.
  assign read_enable = request_valid & request_good & ~write_valid;
  assign request_done = request_valid & (~request_good | ~write_valid);

  // Update handle states
  genvar h;
  generate
    for (h = 0; h < 64; h = h + 1) begin : g_handle
      always @(posedge clk) begin
        if (rst) begin
          reserved[h] <= 1'b0;
        end else if ((commit_valid & (commit_handle == h)) | (release_valid & (release_handle == h))) begin
          reserved[h] <= 1'b0;
        end else if (reserve_req & (reserve_handle == h)) begin
          reserved[h] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          in_use[h] <= 1'b0;
        end else if (commit_valid & (commit_handle == h)) begin
          in_use[h] <= 1'b1;
        end else if (read_enable & (request_handle == h)) begin
          in_use[h] <= 1'b0;
        end
      end
    end
  endgenerate

  // Count handles in use
  always @(posedge clk) begin
    if (rst) begin
      handles_in_use <= 7'd0;
    end else if (commit_valid & ~read_enable) begin
      handles_in_use <= handles_in_use + 7'd1;
    end else if (read_enable & ~commit_valid) begin
      handles_in_use <= handles_in_use - 7'd1;
    end
  end

  // Delay the commit write by a cycle
  always @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= commit_valid;
    end
    write_handle <= commit_handle;
    write_msg_id <= commit_msg_id;
  end

  // Hold the receive until its read
  always @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (recv_valid) begin
      request_valid <= 1'b1;
    end else if (request_done) begin
      request_valid <= 1'b0;
    end
    if (recv_valid) begin
      request_good <= recv_good;
      request_rid <= recv_rid;
      request_handle <= recv_arg[5:0];
    end
  end

  // Give the result after the read
  always @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= request_done;
    end
    if (request_done) begin
      result_good <= request_good;
    end
  end

  assign mpt_res_valid = result_valid;
  assign mpt_res_kind = result_good ? MRECV_DONE : MRECV_BAD_HANDLE;
  assign mpt_res_rid = request_rid;
  assign mpt_res_msg_id = result_good ? sram_rdata : 28'd0;
  assign mpt_res_handle = result_good ? request_handle : 6'd0;

  // Message identifier SRAM
  tme_sram_64x28 u_sram (
    .clk   (clk),
    .ce    ((write_valid | read_enable) & ~scan_en),
    .we    (write_valid),
    .addr  (write_valid ? write_handle : request_handle),
    .wdata (write_msg_id),
    .rdata (sram_rdata)
  );

endmodule
