// Configuration and status registers
module tme_cfg (
  input             clk,
  input             rst,
  input             scan_en,

  // Configuration command
  input             req_valid,
  input             req_write,
  input      [7:0]  req_rid,
  input      [7:0]  req_addr,
  input      [31:0] req_data,

  // Result to the egress
  output reg        cfg_res_valid,
  output reg [3:0]  cfg_res_kind,
  output reg [7:0]  cfg_res_rid,
  output reg [31:0] cfg_res_value,

  // Decision events
  input             ev_header,
  input             ev_post,
  input             ev_match,
  input             ev_drop,
  input             ev_lap,
  input             ev_overflow_set,
  input      [4:0]  ev_overflow_bin,
  output reg [31:0] overflow_bins,

  // Bin readout and counter write
  output            sel_list,
  output     [4:0]  sel_bin,
  input      [6:0]  bin_live,
  input      [3:0]  bin_rows,
  input      [21:0] bin_seq,
  output reg        seq_write_valid,
  output reg [21:0] seq_write_value,

  input      [6:0]  handles_in_use
);

  localparam CMD_ERROR = 4'd0;
  localparam CONFIG_DONE = 4'd15;
  localparam ID_VALUE = 32'h544D4530;

  localparam ADDR_ID = 8'h00;
  localparam ADDR_STATUS = 8'h01;
  localparam ADDR_HEADERS = 8'h02;
  localparam ADDR_POSTS = 8'h03;
  localparam ADDR_MATCHES = 8'h04;
  localparam ADDR_DROPS = 8'h05;
  localparam ADDR_BIN_SELECT = 8'h06;
  localparam ADDR_BIN_COUNT = 8'h07;
  localparam ADDR_BIN_SEQ = 8'h08;
  localparam ADDR_OVERFLOW = 8'h09;
  localparam ADDR_SCRATCH = 8'h0A;

  reg         lap;
  reg  [5:0]  bin_select;
  reg  [31:0] header_count;
  reg  [31:0] post_count;
  reg  [31:0] match_count;
  reg  [31:0] drop_count;
  reg  [31:0] scratch;

  wire        write;
  wire        write_status;
  wire        write_headers;
  wire        write_posts;
  wire        write_matches;
  wire        write_drops;
  wire        write_bin_select;
  wire        write_bin_seq;
  wire        write_overflow;
  wire        write_scratch;
  wire [31:0] overflow_cleared;
  wire [31:0] overflow_event;
  reg  [31:0] value;
  reg         known;

  wire        header_count_clk;
  wire        post_count_clk;
  wire        match_count_clk;
  wire        drop_count_clk;
  wire        overflow_clk;
  wire        scratch_clk;
  wire        result_clk;

  // Decode writes
  assign write = req_valid & req_write;
  assign write_status = write & (req_addr == ADDR_STATUS);
  assign write_headers = write & (req_addr == ADDR_HEADERS);
  assign write_posts = write & (req_addr == ADDR_POSTS);
  assign write_matches = write & (req_addr == ADDR_MATCHES);
  assign write_drops = write & (req_addr == ADDR_DROPS);
  assign write_bin_select = write & (req_addr == ADDR_BIN_SELECT);
  assign write_bin_seq = write & (req_addr == ADDR_BIN_SEQ);
  assign write_overflow = write & (req_addr == ADDR_OVERFLOW);
  assign write_scratch = write & (req_addr == ADDR_SCRATCH);

  // Set or clear the lap flag
  always @(posedge clk) begin
    if (rst) begin
      lap <= 1'b0;
    end else if (ev_lap) begin
      lap <= 1'b1;
    end else if (write_status & req_data[0]) begin
      lap <= 1'b0;
    end
  end

  // Count decided headers
  tme_clock_gate u_header_count_gate (
    .clk         (clk),
    .enable      (ev_header | write_headers | rst),
    .test_enable (scan_en),
    .gated_clk   (header_count_clk)
  );

  always @(posedge header_count_clk) begin
    if (rst) begin
      header_count <= 32'd0;
    end else if (write_headers) begin
      header_count <= req_data;
    end else begin
      header_count <= header_count + 32'd1;
    end
  end

  // Count decided posts
  tme_clock_gate u_post_count_gate (
    .clk         (clk),
    .enable      (ev_post | write_posts | rst),
    .test_enable (scan_en),
    .gated_clk   (post_count_clk)
  );

  always @(posedge post_count_clk) begin
    if (rst) begin
      post_count <= 32'd0;
    end else if (write_posts) begin
      post_count <= req_data;
    end else begin
      post_count <= post_count + 32'd1;
    end
  end

  // Count matches
  tme_clock_gate u_match_count_gate (
    .clk         (clk),
    .enable      (ev_match | write_matches | rst),
    .test_enable (scan_en),
    .gated_clk   (match_count_clk)
  );

  always @(posedge match_count_clk) begin
    if (rst) begin
      match_count <= 32'd0;
    end else if (write_matches) begin
      match_count <= req_data;
    end else begin
      match_count <= match_count + 32'd1;
    end
  end

  // Count drops and refusals
  tme_clock_gate u_drop_count_gate (
    .clk         (clk),
    .enable      (ev_drop | write_drops | rst),
    .test_enable (scan_en),
    .gated_clk   (drop_count_clk)
  );

  always @(posedge drop_count_clk) begin
    if (rst) begin
      drop_count <= 32'd0;
    end else if (write_drops) begin
      drop_count <= req_data;
    end else begin
      drop_count <= drop_count + 32'd1;
    end
  end

  // Set and clear overflow bits
  assign overflow_cleared = write_overflow ? (overflow_bins & ~req_data) : overflow_bins;
  assign overflow_event = {31'd0, ev_overflow_set} << ev_overflow_bin;

  tme_clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (ev_overflow_set | write_overflow | rst),
    .test_enable (scan_en),
    .gated_clk   (overflow_clk)
  );

  // An overflow event in the cycle of a clearing write wins, because the
  // decision that raised it is taken as ordered after the write.
  always @(posedge overflow_clk) begin
    if (rst) begin
      overflow_bins <= 32'd0;
    end else begin
      overflow_bins <= overflow_cleared | overflow_event;
    end
  end

  // Hold the bin selection
  always @(posedge clk) begin
    if (rst) begin
      bin_select <= 6'd0;
    end else if (write_bin_select) begin
      bin_select <= req_data[5:0];
    end
  end

  assign sel_bin = bin_select[4:0];
  assign sel_list = bin_select[5];

  // Pass a counter write to the list manager
  always @(posedge clk) begin
    if (rst) begin
      seq_write_valid <= 1'b0;
    end else begin
      seq_write_valid <= write_bin_seq;
    end
    seq_write_value <= req_data[21:0];
  end

  // Keep the scratch word
  tme_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (write_scratch | rst),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always @(posedge scratch_clk) begin
    if (rst) begin
      scratch <= 32'd0;
    end else begin
      scratch <= req_data;
    end
  end

  // Read the register after the write
  always @(*) begin
    known = 1'b1;
    value = 32'd0;
    case (req_addr)
      ADDR_ID: begin
        known = ~req_write;
        value = ID_VALUE;
      end
      ADDR_STATUS: begin
        value = {17'd0, handles_in_use, 7'd0, lap & ~(write_status & req_data[0])};
      end
      ADDR_HEADERS: begin
        value = req_write ? req_data : header_count;
      end
      ADDR_POSTS: begin
        value = req_write ? req_data : post_count;
      end
      ADDR_MATCHES: begin
        value = req_write ? req_data : match_count;
      end
      ADDR_DROPS: begin
        value = req_write ? req_data : drop_count;
      end
      ADDR_BIN_SELECT: begin
        value = {26'd0, req_write ? req_data[5:0] : bin_select};
      end
      ADDR_BIN_COUNT: begin
        known = ~req_write;
        value = {20'd0, bin_rows, 1'b0, bin_live};
      end
      ADDR_BIN_SEQ: begin
        value = {10'd0, req_write ? req_data[21:0] : bin_seq};
      end
      ADDR_OVERFLOW: begin
        value = overflow_cleared;
      end
      ADDR_SCRATCH: begin
        value = req_write ? req_data : scratch;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // Register the result
  tme_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (req_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    cfg_res_kind <= known ? CONFIG_DONE : CMD_ERROR;
    cfg_res_rid <= req_rid;
    cfg_res_value <= known ? value : 32'd0;
  end

  always @(posedge clk) begin
    if (rst) begin
      cfg_res_valid <= 1'b0;
    end else begin
      cfg_res_valid <= req_valid;
    end
  end

endmodule
