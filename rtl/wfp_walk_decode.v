module wfp_walk_decode (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         head_valid,
  input  wire         head_fetched,
  input  wire [47:0]  head_tile_base,
  input  wire [1:0]   head_format,
  input  wire [4:0]   head_rows,
  output wire         head_pop,

  input  wire [4:0]   pq_count,
  input  wire [15:0]  pq_head0,
  input  wire [15:0]  pq_head1,
  input  wire [15:0]  pq_head2,
  output wire [1:0]   pq_pop,

  output reg          pair_valid,
  output reg          pair_first,
  output reg          pair_close,
  output reg  [2:0]   pair_index,
  output reg  [1:0]   pair_format,
  output reg          pair_count_error,
  output reg  [1:0]   pair_zero,
  output reg  [1:0]   pair_error,
  output reg  [1:0]   pair_fetch,
  output reg          pair_same_a,
  output reg  [3:0]   pair_span,
  output reg  [3:0]   pair_new,
  output reg  [2:0]   pair_first_b,
  output reg  [83:0]  pair_line,
  output reg  [11:0]  pair_offset,
  output reg  [13:0]  pair_length,
  output reg  [9:0]   pair_halves,
  input  wire         pair_advance,

  output wire         decode_idle
);

  genvar r;

  wire advance = pair_advance;

  // d1 command start and row pair selection
  reg         command_active;
  reg  [2:0]  pair_count;
  reg  [47:0] command_base;
  reg  [1:0]  command_format;
  reg  [4:0]  command_rows;
  reg         command_bad;

  wire [4:0]  row_even    = {1'b0, pair_count, 1'b0};
  wire [4:0]  row_next    = row_even + 5'd2;
  wire        pointer_a   = ~command_bad & (row_even < command_rows);
  wire        pointer_b   = ~command_bad & ((row_even + 5'd1) < command_rows);
  wire        pair_more   = row_next < command_rows;
  wire [1:0]  tail_need   = command_rows[0] ? 2'd2 : 2'd3;
  wire [1:0]  pointer_need = !pointer_a ? 2'd0 : pair_more ? 2'd3 : tail_need;
  wire [1:0]  pointer_pop  = !pointer_a ? 2'd0 : pair_more ? 2'd2 : tail_need;
  wire        pair_emit   = command_active & advance & (pq_count >= {3'd0, pointer_need});
  wire        command_end = pair_emit & (pair_count == 3'd7);
  wire        command_load = head_valid & head_fetched & (~command_active | command_end);
  wire        command_clk;

  assign head_pop = command_load;
  assign pq_pop   = pair_emit ? pointer_pop : 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      command_active <= 1'b0;
      pair_count     <= 3'd0;
    end else begin
      if (command_load) begin
        command_active <= 1'b1;
      end else if (command_end) begin
        command_active <= 1'b0;
      end
      if (pair_emit) begin
        pair_count <= pair_count + 3'd1;
      end
    end
  end

  wfp_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_load | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (command_clk)
  );

  always @(posedge command_clk) begin
    command_base   <= head_tile_base;
    command_format <= head_format;
    command_rows   <= head_rows;
    command_bad    <= (head_rows == 5'd0) | (head_rows > 5'd16);
  end

  reg         d1_valid;
  reg         d1_first;
  reg         d1_close;
  reg  [2:0]  d1_index;
  reg  [1:0]  d1_format;
  reg         d1_bad;
  reg  [47:0] d1_base;
  reg  [1:0]  d1_pointer;
  reg  [15:0] d1_ptr0;
  reg  [15:0] d1_ptr1;
  reg  [15:0] d1_ptr2;
  wire        d1_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else if (advance) begin
      d1_valid <= pair_emit;
    end
  end

  wfp_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (pair_emit | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (d1_clk)
  );

  always @(posedge d1_clk) begin
    d1_first   <= pair_count == 3'd0;
    d1_close   <= command_bad | (pointer_a & ~pair_more);
    d1_index   <= pair_count;
    d1_format  <= command_format;
    d1_bad     <= command_bad;
    d1_base    <= command_base;
    d1_pointer <= {pointer_b, pointer_a};
    d1_ptr0    <= pq_head0;
    d1_ptr1    <= pq_head1;
    d1_ptr2    <= pq_head2;
  end

  // d2 extents, malformed rows, low address sums
  reg  [15:0] start_max;

  wire [15:0] low  [0:1];
  wire [15:0] high [0:1];

  assign low[0]  = d1_ptr0;
  assign high[0] = d1_ptr1;
  assign low[1]  = d1_ptr1;
  assign high[1] = d1_ptr2;

  wire [15:0] max_before = d1_first ? 16'd0 : start_max;
  wire        a_over_max = low[0] >= max_before;
  wire        b_over_max = low[1] >= max_before;
  wire        b_over_a   = low[1] >= low[0];
  wire        a_falls    = high[0] < low[0];

  wire [1:0]  d2_bad_next;

  assign d2_bad_next[0] = d1_pointer[0] & (a_falls | ~a_over_max);
  assign d2_bad_next[1] = d1_pointer[1] & ((high[1] < low[1]) | ~b_over_max | ~b_over_a);

  wire [15:0] max_next = (b_over_max & b_over_a) ? low[1] : (a_over_max & ~b_over_a) ? low[0] : max_before;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_max <= 16'd0;
    end else if (advance & d1_valid & d1_pointer[0]) begin
      start_max <= max_next;
    end
  end

  reg         d2_valid;
  reg         d2_first;
  reg         d2_close;
  reg  [2:0]  d2_index;
  reg  [1:0]  d2_format;
  reg         d2_bad;
  reg  [47:17] d2_base;
  reg  [47:17] d2_base_next;
  reg  [1:0]  d2_pointer;
  reg  [1:0]  d2_malformed;
  reg  [15:0] d2_extent [0:1];
  reg  [17:0] d2_start  [0:1];
  wire        d2_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
    end else if (advance) begin
      d2_valid <= d1_valid;
    end
  end

  wfp_clock_gate u_d2_gate (
    .clk         (clk),
    .enable      ((advance & d1_valid) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (d2_clk)
  );

  always @(posedge d2_clk) begin
    d2_first     <= d1_first;
    d2_close     <= d1_close;
    d2_index     <= d1_index;
    d2_format    <= d1_format;
    d2_bad       <= d1_bad;
    d2_base      <= d1_base[47:17];
    d2_base_next <= d1_base[47:17] + 31'd1;
    d2_pointer   <= d1_pointer;
    d2_malformed <= d2_bad_next;
  end

  generate
    for (r = 0; r < 2; r = r + 1) begin : g_d2
      always @(posedge d2_clk) begin
        d2_extent[r] <= high[r] - low[r];
        d2_start[r]  <= {1'b0, d1_base[16:0]} + {2'b00, low[r]};
      end
    end
  endgenerate

  // d3 fetch length, offset, half-line mask, line address
  wire [6:0]  cap = d2_format[0] ? 7'd40 : 7'd72;

  wire [1:0]  fetch_next;
  wire [6:0]  length_next [0:1];
  wire [1:0]  span_next   [0:1];
  wire [4:0]  halves_next [0:1];
  wire [10:0] end_next    [0:1];

  generate
    for (r = 0; r < 2; r = r + 1) begin : g_d3
      wire [15:0] extent = d2_extent[r];
      wire [16:0] start  = d2_start[r][16:0];
      wire        over   = extent > {9'd0, cap};
      wire [6:0]  length = over ? cap : extent[6:0];
      wire [7:0]  last   = {2'b00, start[5:0]} + {1'b0, length} - 8'd1;
      wire        fetch  = d2_pointer[r] & ~d2_malformed[r] & (extent != 16'd0);

      assign fetch_next[r]  = fetch;
      assign length_next[r] = length;
      assign span_next[r]   = {last >= 8'd128, (last >= 8'd64) & (last < 8'd128)};
      assign end_next[r]    = start[16:6] + {9'd0, span_next[r]};

      assign halves_next[r][0] = fetch & ~start[5];
      assign halves_next[r][1] = fetch & (last >= 8'd32);
      assign halves_next[r][2] = fetch & (last >= 8'd64);
      assign halves_next[r][3] = fetch & (last >= 8'd96);
      assign halves_next[r][4] = fetch & (last >= 8'd128);
    end
  endgenerate

  reg         d3_valid;
  reg         d3_first;
  reg         d3_close;
  reg  [2:0]  d3_index;
  reg  [1:0]  d3_format;
  reg         d3_bad;
  reg  [47:17] d3_base;
  reg  [47:17] d3_base_next;
  reg  [1:0]  d3_pointer;
  reg  [1:0]  d3_malformed;
  reg  [1:0]  d3_fetch;
  reg  [6:0]  d3_length [0:1];
  reg  [5:0]  d3_offset [0:1];
  reg  [1:0]  d3_span   [0:1];
  reg  [4:0]  d3_halves [0:1];
  reg  [10:0] d3_start  [0:1];
  reg  [10:0] d3_end    [0:1];
  reg         d3_carry  [0:1];
  wire        d3_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      d3_valid <= 1'b0;
    end else if (advance) begin
      d3_valid <= d2_valid;
    end
  end

  wfp_clock_gate u_d3_gate (
    .clk         (clk),
    .enable      ((advance & d2_valid) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (d3_clk)
  );

  always @(posedge d3_clk) begin
    d3_first     <= d2_first;
    d3_close     <= d2_close;
    d3_index     <= d2_index;
    d3_format    <= d2_format;
    d3_bad       <= d2_bad;
    d3_base      <= d2_base;
    d3_base_next <= d2_base_next;
    d3_pointer   <= d2_pointer;
    d3_malformed <= d2_malformed;
    d3_fetch     <= fetch_next;
  end

  generate
    for (r = 0; r < 2; r = r + 1) begin : g_d3_reg
      always @(posedge d3_clk) begin
        d3_length[r] <= length_next[r];
        d3_offset[r] <= d2_start[r][5:0];
        d3_span[r]   <= span_next[r];
        d3_halves[r] <= halves_next[r];
        d3_start[r]  <= d2_start[r][16:6];
        d3_end[r]    <= end_next[r];
        d3_carry[r]  <= d2_start[r][17];
      end
    end
  endgenerate

  // d4 shared first line and new line counts
  reg         last_valid;
  reg  [10:0] last_line;

  wire        before_valid = ~d3_first & last_valid;
  wire        same_a  = d3_fetch[0] & before_valid & (d3_start[0] == last_line);
  wire        middle_valid = before_valid | d3_fetch[0];
  wire [10:0] middle_line  = d3_fetch[0] ? d3_end[0] : last_line;
  wire        same_b  = d3_fetch[1] & middle_valid & (d3_start[1] == middle_line);

  always @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_line  <= 11'd0;
    end else if (advance & d3_valid) begin
      last_valid <= middle_valid | d3_fetch[1];
      last_line  <= d3_fetch[1] ? d3_end[1] : middle_line;
    end
  end

  wire [1:0]  new_a = d3_fetch[0] ? d3_span[0] + {1'b0, ~same_a} : 2'd0;
  wire [1:0]  new_b = d3_fetch[1] ? d3_span[1] + {1'b0, ~same_b} : 2'd0;
  wire        d4_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (advance) begin
      pair_valid <= d3_valid;
    end
  end

  wfp_clock_gate u_d4_gate (
    .clk         (clk),
    .enable      ((advance & d3_valid) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (d4_clk)
  );

  always @(posedge d4_clk) begin
    pair_first       <= d3_first;
    pair_close       <= d3_close;
    pair_index       <= d3_index;
    pair_format      <= d3_format;
    pair_count_error <= d3_bad;
    pair_zero        <= ~d3_pointer | {2{d3_bad}};
    pair_error       <= d3_malformed & {2{~d3_bad}};
    pair_fetch       <= d3_fetch;
    pair_same_a      <= same_a;
    pair_span        <= {d3_span[1], d3_span[0]};
    pair_new         <= {new_b, new_a};
    pair_first_b     <= {1'b0, new_a} - {2'b00, same_b};
    pair_line        <= {d3_carry[1] ? d3_base_next : d3_base, d3_start[1], d3_carry[0] ? d3_base_next : d3_base, d3_start[0]};
    pair_offset      <= {d3_offset[1], d3_offset[0]};
    pair_length      <= {d3_fetch[1] ? d3_length[1] : 7'd0, d3_fetch[0] ? d3_length[0] : 7'd0};
    pair_halves      <= {d3_halves[1], d3_halves[0]};
  end

  assign decode_idle = ~command_active & ~d1_valid & ~d2_valid & ~d3_valid & ~pair_valid;

endmodule
