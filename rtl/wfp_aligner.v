module wfp_aligner #(
  parameter WIDTH    = 32,
  parameter PREFIX_W = 5,
  parameter CHUNKS   = 2,
  parameter ROWS     = 4
) (
  input  wire                        clk,
  input  wire                        clk_free,
  input  wire                        rst_n,
  input  wire                        test_mode,

  input  wire                        row_valid,
  output wire                        row_take,
  input  wire [ROWS-1:0]             row_pick,
  input  wire [4:0]                  row_shift,
  input  wire [6:0]                  row_length,
  input  wire                        row_zero,
  input  wire                        row_error,
  input  wire                        row_format,
  input  wire [1:0]                  row_index,
  input  wire                        row_half,
  input  wire [824*ROWS-1:0]         lanes,
  output wire [ROWS-1:0]             row_done,

  output reg                         chunk_valid,
  output reg  [1:0]                  chunk_index,
  output reg  [8*WIDTH-1:0]          chunk_window,
  output wire [WIDTH*PREFIX_W-1:0]   chunk_prefix,
  output reg  [WIDTH-1:0]            chunk_mask,
  output reg  [7:0]                  chunk_left,
  output reg  [1:0]                  chunk_row,
  output reg                         chunk_half,
  output reg  [1:0]                  chunk_error,

  output wire                        busy
);

  localparam integer LAST = CHUNKS - 1;
  localparam [1:0]   LAST_CHUNK = LAST[1:0];
  localparam         PAD = CHUNKS * WIDTH;
  localparam         GROUPS = WIDTH / 8;

  // row being aligned, copied out of its row register
  reg                  held_valid;
  reg  [823:0]         held_raw;
  reg  [63:0]          held_stream;
  reg  [63:0]          held_element;
  reg                  held_bad;
  reg  [6:0]           held_end;
  reg  [6:0]           held_length;
  reg                  held_zero;
  reg                  held_error;
  reg                  held_sparse;
  reg  [1:0]           held_index;
  reg                  held_half;
  reg  [1:0]           chunk;
  reg  [6:0]           pointer;
  reg  [6*CHUNKS-1:0]  held_pop;

  wire held_last = chunk == LAST_CHUNK;
  wire take = row_valid & (~held_valid | held_last);

  assign row_take = take;
  assign row_done = row_pick & {ROWS{take}};

  // lanes of the picked row; the mask is bytes 0 to 38 shifted by the row offset
  reg [823:0] picked_lanes;
  integer source_row;

  always @* begin
    picked_lanes = 824'd0;
    for (source_row = 0; source_row < ROWS; source_row = source_row + 1) begin
      if (row_pick[source_row]) begin
        picked_lanes = lanes[824*source_row +: 824];
      end
    end
  end

  wire [311:0] mask_source = picked_lanes[311:0];

  wire        blank = row_zero | row_error;
  reg [183:0] mask_16;
  reg [119:0] mask_8;
  reg [87:0]  mask_4;
  reg [71:0]  mask_2;
  reg [63:0]  mask_1;
  reg [63:0]  mask_cut;
  integer mask_byte;

  always @* begin
    mask_16 = row_shift[4] ? mask_source[311:128] : mask_source[183:0];
    mask_8 = row_shift[3] ? mask_16[183:64] : mask_16[119:0];
    mask_4 = row_shift[2] ? mask_8[119:32] : mask_8[87:0];
    mask_2 = row_shift[1] ? mask_4[87:16] : mask_4[71:0];
    mask_1 = row_shift[0] ? mask_2[71:8] : mask_2[63:0];
    for (mask_byte = 0; mask_byte < 8; mask_byte = mask_byte + 1) begin
      if (mask_byte < row_length && !blank) begin
        mask_cut[8*mask_byte +: 8] = mask_1[8*mask_byte +: 8];
      end else begin
        mask_cut[8*mask_byte +: 8] = 8'h00;
      end
    end
  end

  // mask decode
  wire [63:0] stream_mask;
  wire [63:0] element_mask;
  wire        format_error;
  wire        sparse = row_format & ~blank;

  wfp_mask_decode u_decode (
    .head         (mask_cut),
    .sparse       (sparse),
    .stream_mask  (stream_mask),
    .element_mask (element_mask),
    .format_error (format_error)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (~held_valid | held_last) begin
      held_valid <= row_valid;
    end
  end

  wire held_clk;

  wfp_clock_gate u_held_gate (
    .clk         (clk_free),
    .enable      (take | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk) begin
    held_raw <= picked_lanes;
    held_bad <= format_error;
    held_end <= blank ? 7'd0 : {2'd0, row_shift} + row_length;
    held_length <= row_length;
    held_zero <= row_zero;
    held_error <= row_error;
    held_sparse <= sparse;
    held_index <= row_index;
    held_half <= row_half;
  end

  // masks move down by one chunk per cycle, so the current chunk is always at the bottom
  always @(posedge clk) begin
    if (take) begin
      held_stream <= stream_mask;
      held_element <= element_mask;
    end else if (held_valid) begin
      held_stream <= held_stream >> WIDTH;
      held_element <= held_element >> WIDTH;
    end
  end

  wire [PAD-1:0] stream_pad = {{(PAD-64){1'b0}}, held_stream};

  // chunk popcounts, kept from the first chunk of the row
  reg [6*CHUNKS-1:0] pop;
  reg [5:0]          tally;
  integer chunk_number;
  integer element;

  always @* begin
    for (chunk_number = 0; chunk_number < CHUNKS; chunk_number = chunk_number + 1) begin
      tally = 6'd0;
      for (element = 0; element < WIDTH; element = element + 1) begin
        tally = tally + {5'd0, stream_pad[WIDTH*chunk_number + element]};
      end
      pop[6*chunk_number +: 6] = tally;
    end
  end

  reg [5:0] next_pop;
  integer later;

  always @* begin
    next_pop = 6'd0;
    for (later = 1; later < CHUNKS; later = later + 1) begin
      if (chunk == later[1:0]) begin
        next_pop = held_pop[6*later +: 6];
      end
    end
  end

  // pointer loop, from the first packed byte of the row in its lanes
  always @(posedge clk) begin
    if (take) begin
      chunk <= 2'd0;
    end else if (held_valid) begin
      chunk <= chunk + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      pointer <= {2'd0, row_shift} + 7'd8;
    end else if (held_valid && chunk == 2'd0) begin
      pointer <= pointer + {1'b0, pop[5:0]};
    end else if (held_valid) begin
      pointer <= pointer + {1'b0, next_pop};
    end
  end

  always @(posedge clk) begin
    if (held_valid && chunk == 2'd0) begin
      held_pop <= pop;
    end
  end

  // prefix counts of the chunk: group base plus the count inside the group of eight
  wire [WIDTH-1:0]    chunk_stream = held_stream[WIDTH-1:0];
  reg  [3:0]          group_pop  [0:GROUPS-1];
  reg  [PREFIX_W-1:0] group_base [0:GROUPS-1];
  reg  [PREFIX_W-1:0] sum;
  integer group;
  integer bit_index;
  integer other;

  always @* begin
    for (group = 0; group < GROUPS; group = group + 1) begin
      group_pop[group] = 4'd0;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        group_pop[group] = group_pop[group] + {3'd0, chunk_stream[8*group + bit_index]};
      end
    end

    for (group = 0; group < GROUPS; group = group + 1) begin
      sum = {PREFIX_W{1'b0}};
      for (other = 0; other < group; other = other + 1) begin
        sum = sum + {{(PREFIX_W-4){1'b0}}, group_pop[other]};
      end
      group_base[group] = sum;
    end
  end

  // needed length: 8 + popcount for a mask row, 40 for a 2:4 row
  reg [7:0] total;
  integer pop_index;

  always @* begin
    total = 8'd8;
    for (pop_index = 0; pop_index < CHUNKS; pop_index = pop_index + 1) begin
      total = total + {2'd0, held_pop[6*pop_index +: 6]};
    end
  end

  wire [7:0] needed = held_sparse ? 8'd40 : total;
  wire       length_error = held_error | (~held_zero & (needed > {1'b0, held_length}));

  // aligner: the bytes from the pointer on, widest step first
  wire [8*WIDTH+1015:0] raw_pad = {{(8*WIDTH+192){1'b0}}, held_raw};
  reg  [8*WIDTH+503:0]  align_64;
  reg  [8*WIDTH+247:0]  align_32;
  reg  [8*WIDTH+119:0]  align_16;
  reg  [8*WIDTH+55:0]   align_8;
  reg  [8*WIDTH+23:0]   align_4;
  reg  [8*WIDTH+7:0]    align_2;
  reg  [8*WIDTH-1:0]    aligned;

  always @* begin
    align_64 = pointer[6] ? raw_pad[8*WIDTH+1015:512] : raw_pad[8*WIDTH+503:0];
    align_32 = pointer[5] ? align_64[8*WIDTH+503:256] : align_64[8*WIDTH+247:0];
    align_16 = pointer[4] ? align_32[8*WIDTH+247:128] : align_32[8*WIDTH+119:0];
    align_8 = pointer[3] ? align_16[8*WIDTH+119:64] : align_16[8*WIDTH+55:0];
    align_4 = pointer[2] ? align_8[8*WIDTH+55:32] : align_8[8*WIDTH+23:0];
    align_2 = pointer[1] ? align_4[8*WIDTH+23:16] : align_4[8*WIDTH+7:0];
    aligned = pointer[0] ? align_2[8*WIDTH+7:8] : align_2[8*WIDTH-1:0];
  end

  // bytes left in the row from the pointer on; the expander zeroes any it would pick past them
  wire [7:0] remaining = {1'b0, held_end} - {1'b0, pointer};

  always @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= held_valid;
    end
  end

  wire chunk_clk;

  wfp_clock_gate u_chunk_gate (
    .clk         (clk_free),
    .enable      (held_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (chunk_clk)
  );

  always @(posedge chunk_clk) begin
    chunk_window <= aligned;
    chunk_left <= remaining;
    chunk_index <= chunk;
    chunk_mask <= held_element[WIDTH-1:0];
    chunk_row <= held_index;
    chunk_half <= held_half;
    chunk_error <= {held_bad, length_error};
  end

  // lane i counts at most i elements below it, so its count needs fewer bits than the widest lane
  genvar lane_index;
  generate
    for (lane_index = 0; lane_index < WIDTH; lane_index = lane_index + 1) begin : g_prefix
      localparam BITS = (lane_index < 2) ? 1 : (lane_index < 4) ? 2 : (lane_index < 8) ? 3 : (lane_index < 16) ? 4 : (lane_index < 32) ? 5 : 6;

      if (lane_index == 0) begin : g_first
        assign chunk_prefix[PREFIX_W-1:0] = {PREFIX_W{1'b0}};
      end else begin : g_count
        localparam [BITS-1:0] ONE = 1;

        reg [BITS-1:0] count;
        reg [BITS-1:0] count_q;
        integer below;

        always @* begin
          count = group_base[lane_index / 8][BITS-1:0];
          for (below = 8 * (lane_index / 8); below < lane_index; below = below + 1) begin
            if (chunk_stream[below]) begin
              count = count + ONE;
            end
          end
        end

        always @(posedge chunk_clk) begin
          count_q <= count;
        end

        if (BITS == PREFIX_W) begin : g_full
          assign chunk_prefix[PREFIX_W*lane_index +: PREFIX_W] = count_q;
        end else begin : g_short
          assign chunk_prefix[PREFIX_W*lane_index +: PREFIX_W] = {{(PREFIX_W-BITS){1'b0}}, count_q};
        end
      end
    end
  endgenerate

  assign busy = held_valid | chunk_valid;

endmodule
