module wfp_mask_decode (
  input  wire [63:0] head,
  input  wire        sparse,
  output wire [63:0] stream_mask,
  output wire [63:0] element_mask,
  output wire        format_error
);

  wire [15:0] ordered;
  wire [63:0] picked;

  // 2:4 index pairs, low index in the low two bits
  genvar group;
  generate
    for (group = 0; group < 16; group = group + 1) begin : g_group
      wire [1:0] low = head[4*group +: 2];
      wire [1:0] high = head[4*group + 2 +: 2];

      assign ordered[group] = low < high;
      assign picked[4*group +: 4] = (4'b0001 << low) | (4'b0001 << high);

      // a bad group still owns its two value bytes, so the stream advances by two
      assign stream_mask[4*group +: 4] = !sparse ? head[4*group +: 4] : ordered[group] ? picked[4*group +: 4] : 4'b0011;
      assign element_mask[4*group +: 4] = !sparse ? head[4*group +: 4] : ordered[group] ? picked[4*group +: 4] : 4'b0000;
    end
  endgenerate

  assign format_error = sparse & ~(&ordered);

endmodule
