// Slot match unit
module tme_match #(
  parameter CANCEL = 0
) (
  input  [15:0] key_comm,
  input  [23:0] key_src,
  input  [31:0] key_tag,
  input         key_cancel,
  input  [21:0] key_seq,
  input  [15:0] entry_comm,
  input  [23:0] entry_src,
  input  [31:0] entry_tag,
  input  [21:0] entry_seq,
  input         src_any,
  input  [31:0] tag_ignore,
  output        hit
);

  wire comm_equal;
  wire src_equal;
  wire tag_equal;
  wire envelope_hit;

  // Compare the envelope
  assign comm_equal = key_comm == entry_comm;
  assign src_equal = src_any | (key_src == entry_src);
  assign tag_equal = ~|((key_tag ^ entry_tag) & ~tag_ignore);
  assign envelope_hit = src_equal & tag_equal;

  // A cancel compares the sequence number instead
  generate
    if (CANCEL != 0) begin : g_cancel
      wire seq_equal;

      assign seq_equal = key_seq == entry_seq;
      assign hit = comm_equal & (key_cancel ? seq_equal : envelope_hit);
    end else begin : g_search
      assign hit = comm_equal & envelope_hit;
    end
  endgenerate

endmodule
