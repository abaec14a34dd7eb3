module wfp_xbar (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_mode,

  input  wire [3:0]    head_valid,
  input  wire [1023:0] head_data,
  input  wire [31:0]   head_tag,
  input  wire [3:0]    head_last,
  input  wire [3:0]    head_keep,
  output wire [3:0]    head_pop,

  input  wire [3:0]    req_taken,
  input  wire [31:0]   req_taken_tag,
  input  wire [3:0]    rsp_seen,
  input  wire [31:0]   rsp_seen_tag,
  input  wire [3:0]    rsp_seen_last,
  output wire [3:0]    rsp_keep,

  input  wire [1:0]    note_valid,
  input  wire [15:0]   note_tag,
  input  wire [15:0]   note_mask,

  output reg  [3:0]    done_valid,
  output wire [31:0]   done_tag,

  output reg           ptr_valid,
  input  wire          ptr_ready,
  output wire [7:0]    ptr_tag,
  output reg           ptr_half,
  output reg  [255:0]  ptr_data,

  output wire [3:0]    beat_valid,
  output wire [23:0]   beat_slot,
  output wire [3:0]    beat_half,
  output wire [1023:0] beat_data,

  output reg           err_protocol
);

  integer slot;
  integer index;
  integer input_index;

  genvar k;
  genvar o;

  // north-strip copy of the slot table
  reg  [511:0] dest_masks;
  reg  [127:0] window;

  wire [1:0]   note_weight;
  wire         table_clk;

  assign note_weight[0] = note_valid[0] & ~note_tag[7];
  assign note_weight[1] = note_valid[1] & ~note_tag[15];

  wfp_clock_gate u_table_gate (
    .clk         (clk),
    .enable      ((|note_weight) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (table_clk)
  );

  always @(posedge table_clk) begin
    for (slot = 0; slot < 64; slot = slot + 1) begin
      if (note_weight[1] && note_tag[13:8] == slot[5:0]) begin
        dest_masks[slot*8 +: 8] <= note_mask[15:8];
      end else if (note_weight[0] && note_tag[5:0] == slot[5:0]) begin
        dest_masks[slot*8 +: 8] <= note_mask[7:0];
      end
    end
  end

  // head lookup, one per slice input
  wire [3:0]  known;
  wire [3:0]  is_pointer;
  wire [15:0] dest;
  wire [15:0] served_next;
  wire [3:0]  line_end;
  wire [3:0]  ptr_grant;
  wire [15:0] request_by_output;
  wire [15:0] grant_by_output;
  reg  [15:0] served;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_lookup
      wire [7:0] tag = head_tag[k*8 +: 8];
      wire [7:0] line_mask = dest_masks[tag[5:0]*8 +: 8];
      wire [3:0] granted;
      wire [3:0] remaining;

      assign known[k] = head_keep[k];
      assign is_pointer[k] = tag[7];
      assign dest[k*4 +: 4] = head_last[k] ? line_mask[7:4] : line_mask[3:0];

      for (o = 0; o < 4; o = o + 1) begin : g_request
        assign request_by_output[o*4 + k] = head_valid[k] & known[k] & ~is_pointer[k] & dest[k*4 + o] & ~served[k*4 + o];
        assign granted[o] = grant_by_output[o*4 + k];
      end

      assign served_next[k*4 +: 4] = served[k*4 +: 4] | granted;
      assign remaining = dest[k*4 +: 4] & ~served_next[k*4 +: 4];

      // unknown tags and beats with an empty mask leave at once
      assign head_pop[k] = head_valid[k] & (~known[k] | (is_pointer[k] ? ptr_grant[k] : (remaining == 4'd0)));
      assign line_end[k] = head_pop[k] & known[k] & head_last[k];
    end
  endgenerate

  // multicast progress
  always @(posedge clk) begin
    for (input_index = 0; input_index < 4; input_index = input_index + 1) begin
      if (!rst_n || head_pop[input_index]) begin
        served[input_index*4 +: 4] <= 4'd0;
      end else begin
        served[input_index*4 +: 4] <= served_next[input_index*4 +: 4];
      end
    end
  end

  // response windows: a tag's window opens when its request is taken at a slice port and closes
  // when a beat with rsp_last and that tag is taken. inside it the first beat of each half is kept
  // and any other is dropped, so every destination gets each beat of a line once. requests are
  // registered here and beats in the slice buffers, and each is judged a cycle after it is taken,
  // against the windows as they stood before its edge
  reg  [127:0] first_taken;
  reg  [3:0]   req_seen;
  reg  [31:0]  req_seen_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= 4'd0;
    end else begin
      req_seen <= req_taken;
    end
  end

  always @(posedge clk) begin
    req_seen_tag <= req_taken_tag;
  end

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_keep
      wire [7:0] tag = rsp_seen_tag[k*8 +: 8];
      wire [6:0] entry = {tag[7], tag[5:0]};
      reg        repeated;
      integer    other;

      // a beat taken in the same cycle on a lower port with the same tag and half goes first
      always @* begin
        repeated = 1'b0;
        for (other = 0; other < k; other = other + 1) begin
          if (rsp_seen[other] && rsp_seen_tag[other*8 +: 8] == tag && rsp_seen_last[other] == rsp_seen_last[k]) begin
            repeated = 1'b1;
          end
        end
      end

      assign rsp_keep[k] = ~tag[6] & window[entry] & ~repeated & (rsp_seen_last[k] | ~first_taken[entry]);
    end
  endgenerate

  // one decoded entry per port and event. a request opens the window of {tag[7], tag[5:0]}; a beat
  // decodes to no entry when its tag has bit 6 set, since no request carries that bit, so such a beat
  // changes no window and no mark. a beat 0 marks its tag whether or not it was kept: a mark made
  // while the window is closed is cleared when it opens, and one made inside it belongs to the first
  // beat 0 there anyway
  wire [511:0] open_hit;
  wire [511:0] close_hit;
  wire [511:0] mark_hit;
  wire [127:0] window_open;
  wire [127:0] window_close;
  wire [127:0] beat0_mark;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_window_decode
      wire [7:0] req_tag = req_seen_tag[k*8 +: 8];
      wire [7:0] rsp_tag = rsp_seen_tag[k*8 +: 8];
      wire [6:0] req_entry = {req_tag[7], req_tag[5:0]};
      wire [6:0] rsp_entry = {rsp_tag[7], rsp_tag[5:0]};
      wire       rsp_in_range = rsp_seen[k] & ~rsp_tag[6];

      for (o = 0; o < 128; o = o + 1) begin : g_entry
        assign open_hit[k*128 + o] = req_seen[k] & (req_entry == o);
        assign close_hit[k*128 + o] = rsp_in_range & rsp_seen_last[k] & (rsp_entry == o);
        assign mark_hit[k*128 + o] = rsp_in_range & ~rsp_seen_last[k] & (rsp_entry == o);
      end
    end
  endgenerate

  assign window_open = open_hit[127:0] | open_hit[255:128] | open_hit[383:256] | open_hit[511:384];
  assign window_close = close_hit[127:0] | close_hit[255:128] | close_hit[383:256] | close_hit[511:384];
  assign beat0_mark = mark_hit[127:0] | mark_hit[255:128] | mark_hit[383:256] | mark_hit[511:384];

  always @(posedge clk) begin
    if (!rst_n) begin
      window <= 128'd0;
      first_taken <= 128'd0;
    end else begin
      for (index = 0; index < 128; index = index + 1) begin
        if (window_open[index]) begin
          window[index] <= 1'b1;
          first_taken[index] <= 1'b0;
        end else begin
          if (window_close[index]) begin
            window[index] <= 1'b0;
          end
          if (beat0_mark[index]) begin
            first_taken[index] <= 1'b1;
          end
        end
      end
    end
  end

  // line done and protocol error
  reg  [27:0]  done_tag_bits;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 4'd0;
      done_tag_bits <= 28'd0;
      err_protocol <= 1'b0;
    end else begin
      done_valid <= line_end;
      for (input_index = 0; input_index < 4; input_index = input_index + 1) begin
        if (line_end[input_index]) begin
          done_tag_bits[input_index*7 +: 7] <= {head_tag[input_index*8 + 7], head_tag[input_index*8 +: 6]};
        end
      end
      err_protocol <= |(head_pop & ~known);
    end
  end

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_done_tag
      assign done_tag[k*8 +: 8] = {done_tag_bits[k*7 + 6], 1'b0, done_tag_bits[k*7 +: 6]};
    end
  endgenerate

  // partition outputs, each with its own round-robin arbiter
  generate
    for (o = 0; o < 4; o = o + 1) begin : g_output
      wire [3:0]   grant = grant_by_output[o*4 +: 4];
      wire         load = |grant;
      wire         output_clk;
      wire [5:0]   slot_next;
      wire         half_next;
      wire [255:0] data_next;
      reg          valid_reg;
      reg  [5:0]   slot_reg;
      reg          half_reg;
      reg  [255:0] data_reg;

      wfp_xbar_arbiter #(
        .WIDTH (4)
      ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request_by_output[o*4 +: 4]),
        .grant   (grant_by_output[o*4 +: 4])
      );

      assign slot_next = ({6{grant[0]}} & head_tag[5:0]) |
                         ({6{grant[1]}} & head_tag[13:8]) |
                         ({6{grant[2]}} & head_tag[21:16]) |
                         ({6{grant[3]}} & head_tag[29:24]);
      assign half_next = |(grant & head_last);
      assign data_next = ({256{grant[0]}} & head_data[255:0]) |
                         ({256{grant[1]}} & head_data[511:256]) |
                         ({256{grant[2]}} & head_data[767:512]) |
                         ({256{grant[3]}} & head_data[1023:768]);

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_reg <= 1'b0;
        end else begin
          valid_reg <= load;
        end
      end

      wfp_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (output_clk)
      );

      always @(posedge output_clk) begin
        if (!rst_n) begin
          slot_reg <= 6'd0;
          half_reg <= 1'b0;
        end else begin
          slot_reg <= slot_next;
          half_reg <= half_next;
        end
        data_reg <= data_next;
      end

      assign beat_valid[o] = valid_reg;
      assign beat_slot[o*6 +: 6] = slot_reg;
      assign beat_half[o] = half_reg;
      assign beat_data[o*256 +: 256] = data_reg;
    end
  endgenerate

  // pointer beats to the walker
  wire         ptr_free;
  wire         ptr_load;
  wire         ptr_clk;
  wire [3:0]   ptr_request;
  reg  [6:0]   ptr_tag_bits;

  assign ptr_free = ~ptr_valid | ptr_ready;
  assign ptr_request = head_valid & known & is_pointer & {4{ptr_free}};
  assign ptr_load = |ptr_grant;

  wfp_xbar_arbiter #(
    .WIDTH (4)
  ) u_ptr_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ptr_request),
    .grant   (ptr_grant)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      ptr_valid <= 1'b0;
    end else if (ptr_free) begin
      ptr_valid <= ptr_load;
    end
  end

  wfp_clock_gate u_ptr_gate (
    .clk         (clk),
    .enable      (ptr_load | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (ptr_clk)
  );

  always @(posedge ptr_clk) begin
    if (!rst_n) begin
      ptr_tag_bits <= 7'd0;
      ptr_half <= 1'b0;
    end else begin
      ptr_tag_bits <= ({7{ptr_grant[0]}} & {head_tag[7], head_tag[5:0]}) |
                      ({7{ptr_grant[1]}} & {head_tag[15], head_tag[13:8]}) |
                      ({7{ptr_grant[2]}} & {head_tag[23], head_tag[21:16]}) |
                      ({7{ptr_grant[3]}} & {head_tag[31], head_tag[29:24]});
      ptr_half <= |(ptr_grant & head_last);
    end
    ptr_data <= ({256{ptr_grant[0]}} & head_data[255:0]) |
                ({256{ptr_grant[1]}} & head_data[511:256]) |
                ({256{ptr_grant[2]}} & head_data[767:512]) |
                ({256{ptr_grant[3]}} & head_data[1023:768]);
  end

  assign ptr_tag = {ptr_tag_bits[6], 1'b0, ptr_tag_bits[5:0]};

endmodule
