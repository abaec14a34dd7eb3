module wfp_walk_alloc (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         pair_valid,
  input  wire         pair_first,
  input  wire         pair_close,
  input  wire [2:0]   pair_index,
  input  wire [1:0]   pair_format,
  input  wire         pair_count_error,
  input  wire [1:0]   pair_zero,
  input  wire [1:0]   pair_error,
  input  wire [1:0]   pair_fetch,
  input  wire         pair_same_a,
  input  wire [3:0]   pair_span,
  input  wire [3:0]   pair_new,
  input  wire [2:0]   pair_first_b,
  input  wire [83:0]  pair_line,
  input  wire [11:0]  pair_offset,
  input  wire [13:0]  pair_length,
  input  wire [9:0]   pair_halves,
  output wire         pair_advance,

  output reg  [3:0]   desc_valid,
  output wire [15:0]  desc_row,
  output wire [3:0]   desc_zero,
  output wire [3:0]   desc_error,
  output wire [3:0]   desc_format,
  output wire [23:0]  desc_slot,
  output wire [23:0]  desc_offset,
  output wire [27:0]  desc_length,
  input  wire [3:0]   desc_credit,
  input  wire [255:0] rel_mask,

  output reg          info_valid,
  output reg          info_dtype,
  output reg          info_error,

  output wire [1:0]   line_valid,
  output wire [83:0]  line_address,
  output wire [11:0]  line_slot,
  output wire [15:0]  line_mask,
  input  wire [1:0]   line_take,

  input  wire [3:0]   done_valid,
  input  wire [31:0]  done_tag,

  output wire         alloc_idle
);

  genvar i;
  genvar p;

  reg  [6:0]  alloc;
  reg  [63:0] reclaim;
  reg  [6:0]  held;
  reg  [5:0]  request;
  reg  [3:0]  ring_count;
  reg         line_open;
  reg  [4:0]  credit [0:3];

  wire [63:0] slot_free_next;
  wire [63:0] slot_set;
  wire [1:0]  take_count = {1'b0, line_take[0]} + {1'b0, line_take[1]};

  // pair admission from registered counts only
  wire [1:0]  part_a = {pair_index[0], 1'b0};
  wire [1:0]  part_b = {pair_index[0], 1'b1};
  wire        credit_ok = (credit[part_a] != 5'd0) & (credit[part_b] != 5'd0);
  wire [2:0]  new_total = {1'b0, pair_new[1:0]} + {1'b0, pair_new[3:2]};
  wire        slots_ok  = ({1'b0, held} + {5'd0, new_total}) <= 8'd64;
  wire        ring_ok   = ({1'b0, ring_count} + {2'd0, new_total}) <= 5'd8;
  wire        pair_fire = pair_valid & credit_ok & slots_ok & ring_ok;
  wire [2:0]  fired     = pair_fire ? new_total : 3'd0;

  assign pair_advance = ~pair_valid | pair_fire;

  // slots of each row's first line
  wire [5:0]  first_a = alloc[5:0] - {5'd0, pair_same_a};
  wire [5:0]  first_b = alloc[5:0] + {{3{pair_first_b[2]}}, pair_first_b};

  // numbered slots are reclaimed in order once free, up to four a cycle, from a registered
  // copy of the next free vector. the reclaim pointer is one-hot to keep this path short.
  reg  [63:0] free_seen;
  wire [3:0]  reclaim_free;
  wire [63:0] reclaim_window [0:4];

  always @(posedge clk) begin
    if (!rst_n) begin
      free_seen <= 64'd0;
    end else begin
      free_seen <= slot_free_next;
    end
  end

  assign reclaim_window[0] = reclaim;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_reclaim
      localparam [6:0] STEP = i;
      assign reclaim_window[i+1] = {reclaim_window[i][62:0], reclaim_window[i][63]};
      assign reclaim_free[i]     = (|(free_seen & reclaim_window[i])) & (held > STEP);
    end
  endgenerate

  wire [2:0]  reclaimed = ~reclaim_free[0] ? 3'd0 :
                          ~reclaim_free[1] ? 3'd1 :
                          ~reclaim_free[2] ? 3'd2 :
                          ~reclaim_free[3] ? 3'd3 : 3'd4;

  // a waiting pair that does not touch the open line shows that the line is complete, and
  // the line is closed at once. a slot stall would otherwise also hold back its request.
  wire        pair_uses_open = (pair_fetch[0] & pair_same_a) | (~pair_fetch[0] & pair_fetch[1] & (pair_first_b == 3'b111));
  wire        open_done = pair_valid & ~pair_uses_open & ((pair_fetch != 2'b00) | pair_close);

  always @(posedge clk) begin
    if (!rst_n) begin
      alloc      <= 7'd0;
      reclaim    <= 64'd1;
      held       <= 7'd0;
      ring_count <= 4'd0;
      line_open  <= 1'b0;
    end else begin
      alloc      <= alloc + {4'd0, fired};
      reclaim    <= reclaim_window[reclaimed];
      held       <= held + {4'd0, fired} - {4'd0, reclaimed};
      ring_count <= ring_count + {1'b0, fired} - {2'd0, take_count};
      if (pair_fire) begin
        if (pair_close) begin
          line_open <= 1'b0;
        end else if (pair_fetch != 2'b00) begin
          line_open <= 1'b1;
        end
      end else if (open_done) begin
        line_open <= 1'b0;
      end
    end
  end

  // credits
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_credit
      localparam [1:0] PART = p;
      wire sent = pair_fire & (pair_index[0] == PART[1]);

      always @(posedge clk) begin
        if (!rst_n) begin
          credit[p] <= 5'd16;
        end else begin
          credit[p] <= credit[p] - {4'd0, sent} + {4'd0, desc_credit[p]};
        end
      end
    end
  endgenerate

  // descriptors, rows 2j and 2j+1 go to partitions 2(j mod 2) and 2(j mod 2)+1
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_desc
      localparam [1:0] PART = p;
      localparam integer ROW = p % 2;
      wire load = pair_fire & (pair_index[0] == PART[1]);

      always @(posedge clk) begin
        if (!rst_n) begin
          desc_valid[p] <= 1'b0;
        end else begin
          desc_valid[p] <= load;
        end
      end

      wire desc_clk;

      wfp_clock_gate u_gate (
        .clk         (clk),
        .enable      (load | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (desc_clk)
      );

      reg [3:0] row;
      reg       zero;
      reg       error;
      reg       format;
      reg [5:0] slot;
      reg [5:0] offset;
      reg [6:0] length;

      always @(posedge desc_clk) begin
        if (!rst_n) begin
          row    <= 4'd0;
          zero   <= 1'b0;
          error  <= 1'b0;
          format <= 1'b0;
          slot   <= 6'd0;
          offset <= 6'd0;
          length <= 7'd0;
        end else begin
          row    <= {pair_index, PART[0]};
          zero   <= pair_zero[ROW];
          error  <= pair_error[ROW];
          format <= pair_format[0];
          slot   <= (ROW == 0) ? first_a : first_b;
          offset <= pair_offset[6*ROW +: 6];
          length <= pair_length[7*ROW +: 7];
        end
      end

      assign desc_row[4*p +: 4]    = row;
      assign desc_zero[p]          = zero;
      assign desc_error[p]         = error;
      assign desc_format[p]        = format;
      assign desc_slot[6*p +: 6]   = slot;
      assign desc_offset[6*p +: 6] = offset;
      assign desc_length[7*p +: 7] = length;
    end
  endgenerate

  // tile info
  always @(posedge clk) begin
    if (!rst_n) begin
      info_valid <= 1'b0;
      info_dtype <= 1'b0;
      info_error <= 1'b0;
    end else begin
      info_valid <= pair_fire & pair_first;
      if (pair_fire & pair_first) begin
        info_dtype <= pair_format[1];
        info_error <= pair_count_error;
      end
    end
  end

  // line ring of numbered lines not yet requested, entry = number mod 8
  wire [47:6] ring_base [0:7];
  wire [1:0]  ring_step [0:7];
  wire [7:0]  ring_mask [0:7];
  wire        ring_clk;

  wfp_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (pair_fire | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (ring_clk)
  );

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_ring
      localparam [2:0] ENTRY = i;

      reg [47:6] base;
      reg [1:0]  step;
      reg [7:0]  mask;

      wire [2:0] place_new = ENTRY - alloc[2:0];
      wire [2:0] place_a   = place_new + {2'd0, pair_same_a};
      wire [2:0] place_b   = place_new - pair_first_b;
      wire       is_new    = place_new < new_total;
      wire       owner_b   = place_new >= {1'b0, pair_new[1:0]};
      wire       in_a      = pair_fetch[0] & (place_a <= {1'b0, pair_span[1:0]});
      wire       in_b      = pair_fetch[1] & (place_b <= {1'b0, pair_span[3:2]});
      wire [1:0] step_a    = place_a[1:0];
      wire [1:0] step_b    = place_b[1:0];
      wire [7:0] halves_a  = {3'd0, pair_halves[4:0]};
      wire [7:0] halves_b  = {3'd0, pair_halves[9:5]};

      wire       a_beat0   = in_a & halves_a[{step_a, 1'b0}];
      wire       a_beat1   = in_a & halves_a[{step_a, 1'b1}];
      wire       b_beat0   = in_b & halves_b[{step_b, 1'b0}];
      wire       b_beat1   = in_b & halves_b[{step_b, 1'b1}];

      wire [7:0] add_a = ({7'd0, a_beat0} << part_a) | ({7'd0, a_beat1} << (3'd4 + {1'b0, part_a}));
      wire [7:0] add_b = ({7'd0, b_beat0} << part_b) | ({7'd0, b_beat1} << (3'd4 + {1'b0, part_b}));

      always @(posedge ring_clk) begin
        if (is_new) begin
          base <= owner_b ? pair_line[83:42] : pair_line[41:0];
          step <= owner_b ? step_b : step_a;
        end
        mask <= (is_new ? 8'd0 : mask) | add_a | add_b;
      end

      assign ring_base[i] = base;
      assign ring_step[i] = step;
      assign ring_mask[i] = mask;
    end
  endgenerate

  // oldest two closed lines go to the issuer
  wire [2:0]  entry0 = request[2:0];
  wire [2:0]  entry1 = request[2:0] + 3'd1;

  assign line_valid[0] = ring_count > {3'd0, line_open};
  assign line_valid[1] = ring_count > ({3'd0, line_open} + 4'd1);
  assign line_address  = {ring_base[entry1] + {40'd0, ring_step[entry1]},
                          ring_base[entry0] + {40'd0, ring_step[entry0]}};
  assign line_slot     = {request + 6'd1, request};
  assign line_mask     = {ring_mask[entry1], ring_mask[entry0]};

  always @(posedge clk) begin
    if (!rst_n) begin
      request <= 6'd0;
    end else begin
      request <= request + {4'd0, take_count};
    end
  end

  // slot state, busy from numbering to line done and pending until each partition releases
  wire [63:0] slot_busy;
  wire [63:0] slot_pending;

  generate
    for (i = 0; i < 64; i = i + 1) begin : g_slot
      localparam [5:0] SLOT = i;

      reg        busy;
      reg  [3:0] pending;

      wire [5:0] place = SLOT - alloc[5:0];
      wire       taken0 = line_take[0] & (request == SLOT);
      wire       taken1 = line_take[1] & ((request + 6'd1) == SLOT);
      wire [7:0] mask   = (taken0 ? ring_mask[entry0] : 8'd0) | (taken1 ? ring_mask[entry1] : 8'd0);
      wire [3:0] release_bits;

      assign slot_set[i] = pair_fire & (place < {3'd0, new_total});

      reg done;
      integer k;

      always @(*) begin
        done = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
          if (done_valid[k] & (done_tag[8*k+7 -: 2] == 2'b00) & (done_tag[8*k +: 6] == SLOT)) begin
            done = 1'b1;
          end
        end
      end

      for (p = 0; p < 4; p = p + 1) begin : g_release
        assign release_bits[p] = rel_mask[64*p + i];
      end

      wire       busy_next    = slot_set[i] | (busy & ~done);
      wire [3:0] pending_next = (pending & ~release_bits) | mask[3:0] | mask[7:4];

      always @(posedge clk) begin
        if (!rst_n) begin
          busy    <= 1'b0;
          pending <= 4'd0;
        end else begin
          busy    <= busy_next;
          pending <= pending_next;
        end
      end

      assign slot_free_next[i] = ~busy_next & ~(|pending_next);

      assign slot_busy[i]    = busy;
      assign slot_pending[i] = |pending;
    end
  endgenerate

  assign alloc_idle = ~pair_valid & ~line_open & (ring_count == 4'd0)
                    & (slot_busy == 64'd0) & (slot_pending == 64'd0);

endmodule
