module wfp_walker (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire [3:0]   queue_level,
  output wire [2:0]   peek_offset,
  input  wire [47:1]  peek_ptr_addr,
  input  wire [4:0]   peek_rows,
  input  wire         head_valid,
  input  wire [47:0]  head_tile_base,
  input  wire [1:0]   head_format,
  input  wire [4:0]   head_rows,
  output wire         head_pop,

  output wire [3:0]   req_valid,
  input  wire [3:0]   req_ready,
  output wire [191:0] req_addr,
  output wire [31:0]  req_tag,

  output wire [1:0]   note_valid,
  output wire [15:0]  note_tag,
  output wire [15:0]  note_mask,
  input  wire [3:0]   done_valid,
  input  wire [31:0]  done_tag,

  input  wire         ptr_valid,
  output wire         ptr_ready,
  input  wire [7:0]   ptr_tag,
  input  wire         ptr_half,
  input  wire [255:0] ptr_data,

  output wire [3:0]   desc_valid,
  output wire [15:0]  desc_row,
  output wire [3:0]   desc_zero,
  output wire [3:0]   desc_error,
  output wire [3:0]   desc_format,
  output wire [23:0]  desc_slot,
  output wire [23:0]  desc_offset,
  output wire [27:0]  desc_length,
  input  wire [3:0]   desc_credit,
  input  wire [255:0] rel_mask,

  output wire         info_valid,
  output wire         info_dtype,
  output wire         info_error,

  output wire [1:0]   pb_ce,
  output wire         pb_we,
  output wire [7:0]   pb_addr,
  output wire [63:0]  pb_wdata,
  input  wire [63:0]  pb_rdata,

  output wire         walker_idle
);

  // line done, registered once for the fetch side and the slot state
  reg  [3:0]   done_seen;
  reg  [31:0]  done_seen_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 4'd0;
    end else begin
      done_seen <= done_valid;
    end
  end

  always @(posedge clk) begin
    done_seen_tag <= done_tag;
  end

  wire         head_fetched;
  wire         preq_valid;
  wire [47:6]  preq_line;
  wire [7:0]   preq_tag;
  wire         preq_take;
  wire [4:0]   pq_count;
  wire [15:0]  pq_head0;
  wire [15:0]  pq_head1;
  wire [15:0]  pq_head2;
  wire [1:0]   pq_pop;
  wire         fetch_idle;

  wfp_walk_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .queue_level   (queue_level),
    .peek_offset   (peek_offset),
    .peek_ptr_addr (peek_ptr_addr),
    .peek_rows     (peek_rows),
    .head_fetched  (head_fetched),
    .head_pop      (head_pop),
    .preq_valid    (preq_valid),
    .preq_line     (preq_line),
    .preq_tag      (preq_tag),
    .preq_take     (preq_take),
    .ptr_valid     (ptr_valid),
    .ptr_ready     (ptr_ready),
    .ptr_tag       (ptr_tag),
    .ptr_half      (ptr_half),
    .ptr_data      (ptr_data),
    .done_valid    (done_seen),
    .done_tag      (done_seen_tag),
    .pb_ce         (pb_ce),
    .pb_we         (pb_we),
    .pb_addr       (pb_addr),
    .pb_wdata      (pb_wdata),
    .pb_rdata      (pb_rdata),
    .pq_count      (pq_count),
    .pq_head0      (pq_head0),
    .pq_head1      (pq_head1),
    .pq_head2      (pq_head2),
    .pq_pop        (pq_pop),
    .fetch_idle    (fetch_idle)
  );

  wire         pair_valid;
  wire         pair_first;
  wire         pair_close;
  wire [2:0]   pair_index;
  wire [1:0]   pair_format;
  wire         pair_count_error;
  wire [1:0]   pair_zero;
  wire [1:0]   pair_error;
  wire [1:0]   pair_fetch;
  wire         pair_same_a;
  wire [3:0]   pair_span;
  wire [3:0]   pair_new;
  wire [2:0]   pair_first_b;
  wire [83:0]  pair_line;
  wire [11:0]  pair_offset;
  wire [13:0]  pair_length;
  wire [9:0]   pair_halves;
  wire         pair_advance;
  wire         decode_idle;

  wfp_walk_decode u_decode (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .head_valid       (head_valid),
    .head_fetched     (head_fetched),
    .head_tile_base   (head_tile_base),
    .head_format      (head_format),
    .head_rows        (head_rows),
    .head_pop         (head_pop),
    .pq_count         (pq_count),
    .pq_head0         (pq_head0),
    .pq_head1         (pq_head1),
    .pq_head2         (pq_head2),
    .pq_pop           (pq_pop),
    .pair_valid       (pair_valid),
    .pair_first       (pair_first),
    .pair_close       (pair_close),
    .pair_index       (pair_index),
    .pair_format      (pair_format),
    .pair_count_error (pair_count_error),
    .pair_zero        (pair_zero),
    .pair_error       (pair_error),
    .pair_fetch       (pair_fetch),
    .pair_same_a      (pair_same_a),
    .pair_span        (pair_span),
    .pair_new         (pair_new),
    .pair_first_b     (pair_first_b),
    .pair_line        (pair_line),
    .pair_offset      (pair_offset),
    .pair_length      (pair_length),
    .pair_halves      (pair_halves),
    .pair_advance     (pair_advance),
    .decode_idle      (decode_idle)
  );

  wire [1:0]   line_valid;
  wire [83:0]  line_address;
  wire [11:0]  line_slot;
  wire [15:0]  line_mask;
  wire [1:0]   line_take;
  wire         alloc_idle;

  wfp_walk_alloc u_alloc (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .pair_valid       (pair_valid),
    .pair_first       (pair_first),
    .pair_close       (pair_close),
    .pair_index       (pair_index),
    .pair_format      (pair_format),
    .pair_count_error (pair_count_error),
    .pair_zero        (pair_zero),
    .pair_error       (pair_error),
    .pair_fetch       (pair_fetch),
    .pair_same_a      (pair_same_a),
    .pair_span        (pair_span),
    .pair_new         (pair_new),
    .pair_first_b     (pair_first_b),
    .pair_line        (pair_line),
    .pair_offset      (pair_offset),
    .pair_length      (pair_length),
    .pair_halves      (pair_halves),
    .pair_advance     (pair_advance),
    .desc_valid       (desc_valid),
    .desc_row         (desc_row),
    .desc_zero        (desc_zero),
    .desc_error       (desc_error),
    .desc_format      (desc_format),
    .desc_slot        (desc_slot),
    .desc_offset      (desc_offset),
    .desc_length      (desc_length),
    .desc_credit      (desc_credit),
    .rel_mask         (rel_mask),
    .info_valid       (info_valid),
    .info_dtype       (info_dtype),
    .info_error       (info_error),
    .line_valid       (line_valid),
    .line_address     (line_address),
    .line_slot        (line_slot),
    .line_mask        (line_mask),
    .line_take        (line_take),
    .done_valid       (done_seen),
    .done_tag         (done_seen_tag),
    .alloc_idle       (alloc_idle)
  );

  wire         issue_idle;

  wfp_walk_issue u_issue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .preq_valid   (preq_valid),
    .preq_line    (preq_line),
    .preq_tag     (preq_tag),
    .preq_take    (preq_take),
    .line_valid   (line_valid),
    .line_address (line_address),
    .line_slot    (line_slot),
    .line_mask    (line_mask),
    .line_take    (line_take),
    .note_valid   (note_valid),
    .note_tag     (note_tag),
    .note_mask    (note_mask),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_addr     (req_addr),
    .req_tag      (req_tag),
    .issue_idle   (issue_idle)
  );

  assign walker_idle = fetch_idle & decode_idle & alloc_idle & issue_idle;

endmodule
