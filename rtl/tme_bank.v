// List bank: SRAM, two match units and partner register
module tme_bank #(
  parameter LIST = 0
) (
  input              clk,
  input              rst,
  input              scan_en,

  // SRAM access
  input              access_ce,
  input              access_we,
  input      [7:0]   access_addr,
  input      [127:0] write_entry,
  input              write_slot_odd,

  // Partner capture of a read-modify-write
  input              capture,
  input              capture_slot_odd,
  output     [127:0] partner_entry,

  // Search key of the row being read
  input              search_load,
  input      [15:0]  key_comm,
  input      [23:0]  key_src,
  input              key_src_any,
  input      [31:0]  key_tag,
  input      [31:0]  key_tag_ign,
  input              key_cancel,
  input      [21:0]  key_seq,
  input      [21:0]  key_snapshot,
  input      [21:0]  key_counter,
  input              key_counter_wraps,
  input      [1:0]   qualify,

  // Registered slot results
  output reg [1:0]   hit,
  output reg [1:0]   wrap,
  output reg [43:0]  seq,
  output reg [47:0]  src,
  output reg [63:0]  tag,
  output reg [55:0]  msg_id
);

  localparam PRQ = 0;

  wire [255:0] read_data;
  wire [255:0] write_data;
  wire [127:0] entry0;
  wire [127:0] entry1;
  wire [31:0]  tag0;
  wire [31:0]  tag1;
  wire [21:0]  seq0;
  wire [21:0]  seq1;
  wire [27:0]  msg_id0;
  wire [27:0]  msg_id1;
  wire         src_any0;
  wire         src_any1;
  wire [31:0]  tag_ignore0;
  wire [31:0]  tag_ignore1;
  wire         match0;
  wire         match1;
  wire [1:0]   above;
  wire [1:0]   below;
  wire [1:0]   fresh;
  wire         result_clk;
  wire         partner_clk;
  reg  [127:0] partner;

  // Write the new entry beside the kept partner
  assign write_data = write_slot_odd ? {write_entry, partner} : {partner, write_entry};

  tme_sram_256x256 u_sram (
    .clk   (clk),
    .ce    (access_ce & ~scan_en),
    .we    (access_we),
    .addr  (access_addr),
    .wdata (write_data),
    .rdata (read_data)
  );

  // Keep the partner slot of an insert
  tme_clock_gate u_partner_gate (
    .clk         (clk),
    .enable      (capture | rst),
    .test_enable (scan_en),
    .gated_clk   (partner_clk)
  );

  always @(posedge partner_clk) begin
    partner <= capture_slot_odd ? read_data[127:0] : read_data[255:128];
  end

  // An entry move reads its source slot through the same register
  assign partner_entry = partner;

  // Split the two entries
  assign entry0 = read_data[127:0];
  assign entry1 = read_data[255:128];

  generate
    if (LIST == PRQ) begin : g_receive
      assign tag0 = entry0[86:55];
      assign tag1 = entry1[86:55];
      assign seq0 = entry0[22:1];
      assign seq1 = entry1[22:1];
      assign msg_id0 = 28'd0;
      assign msg_id1 = 28'd0;
      assign src_any0 = entry0[87];
      assign src_any1 = entry1[87];
      assign tag_ignore0 = entry0[54:23];
      assign tag_ignore1 = entry1[54:23];
    end else begin : g_message
      assign tag0 = entry0[87:56];
      assign tag1 = entry1[87:56];
      assign seq0 = entry0[27:6];
      assign seq1 = entry1[27:6];
      assign msg_id0 = entry0[55:28];
      assign msg_id1 = entry1[55:28];
      assign src_any0 = key_src_any;
      assign src_any1 = key_src_any;
      assign tag_ignore0 = key_tag_ign;
      assign tag_ignore1 = key_tag_ign;
    end
  endgenerate

  // Match both slots
  tme_match #(.CANCEL(LIST == PRQ)) u_match0 (
    .key_comm   (key_comm),
    .key_src    (key_src),
    .key_tag    (key_tag),
    .key_cancel (key_cancel),
    .key_seq    (key_seq),
    .entry_comm (entry0[127:112]),
    .entry_src  (entry0[111:88]),
    .entry_tag  (tag0),
    .entry_seq  (seq0),
    .src_any    (src_any0),
    .tag_ignore (tag_ignore0),
    .hit        (match0)
  );

  tme_match #(.CANCEL(LIST == PRQ)) u_match1 (
    .key_comm   (key_comm),
    .key_src    (key_src),
    .key_tag    (key_tag),
    .key_cancel (key_cancel),
    .key_seq    (key_seq),
    .entry_comm (entry1[127:112]),
    .entry_src  (entry1[111:88]),
    .entry_tag  (tag1),
    .entry_seq  (seq1),
    .src_any    (src_any1),
    .tag_ignore (tag_ignore1),
    .hit        (match1)
  );

  // Entries numbered from the snapshot up to the counter were stored after
  // the search was issued. They reach the search as forwarded inserts and
  // must not come back from the SRAM as the oldest entries.
  assign above = {seq1 >= key_snapshot, seq0 >= key_snapshot};
  assign below = {seq1 < key_counter, seq0 < key_counter};
  assign fresh = key_counter_wraps ? (above | below) : (above & below);

  // Register the slot results
  tme_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (search_load | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // An entry numbered above the snapshot is older than every entry below it.
  always @(posedge result_clk) begin
    hit <= {match1, match0} & qualify & ~fresh;
    wrap <= above;
    seq <= {seq1, seq0};
    src <= {entry1[111:88], entry0[111:88]};
    tag <= {tag1, tag0};
    msg_id <= {msg_id1, msg_id0};
  end

endmodule
