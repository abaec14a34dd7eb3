module wfp_row_assembly #(
  parameter ROWS = 4
) (
  input  wire                clk,
  input  wire                clk_free,
  input  wire                rst_n,
  input  wire                test_mode,

  input  wire                head_valid,
  input  wire [1:0]          head_row,
  input  wire                head_zero,
  input  wire                head_error,
  input  wire                head_format,
  input  wire [5:0]          head_slot,
  input  wire [5:0]          head_offset,
  input  wire [6:0]          head_length,
  input  wire [1:0]          head_lines,
  output wire                head_take,

  input  wire                beat_valid,
  input  wire [5:0]          beat_slot,
  input  wire                beat_half,
  input  wire [255:0]        beat_data,

  input  wire [127:0]        line_valid,
  output wire                line_read,
  output wire [6:0]          line_read_addr,
  input  wire [255:0]        line_read_data,

  input  wire [1:0]          half_open,
  input  wire [1:0]          half_tile,

  output reg                 row_valid,
  input  wire                row_take,
  output reg  [ROWS-1:0]     row_pick,
  output reg  [4:0]          row_shift,
  output reg  [6:0]          row_length,
  output reg                 row_zero,
  output reg                 row_error,
  output reg                 row_format,
  output reg  [1:0]          row_index,
  output reg                 row_half,
  input  wire [ROWS-1:0]     row_done,
  output wire [824*ROWS-1:0] lanes,

  output reg                 finish_valid,
  output reg  [5:0]          finish_slot,
  output reg  [1:0]          finish_lines,

  output wire                busy
);

  localparam LANES = 4 * ROWS;

  // row registers
  reg  [ROWS-1:0]   active;
  reg  [ROWS-1:0]   picked;
  reg  [1:0]        tile      [0:ROWS-1];
  reg  [1:0]        index     [0:ROWS-1];
  reg  [ROWS-1:0]   zero;
  reg  [ROWS-1:0]   error;
  reg  [ROWS-1:0]   format;
  reg  [4:0]        shift     [0:ROWS-1];
  reg  [6:0]        length    [0:ROWS-1];
  reg  [5:0]        slot      [0:ROWS-1];
  reg  [1:0]        lines     [0:ROWS-1];
  reg  [6:0]        tag       [0:LANES-1];
  reg  [LANES-1:0]  need;
  reg  [LANES-1:0]  have;
  reg  [LANES-1:0]  pending;
  reg  [1:0]        next_tile;
  reg               return_valid;
  reg  [LANES-1:0]  return_lane;

  // head decode: beats needed and their line buffer entries
  wire       head_blank = head_zero | head_error | (head_length == 7'd0);
  wire [6:0] head_end = {2'b00, head_offset[4:0]} + head_length - 7'd1;
  reg  [3:0] head_need;
  reg  [6:0] head_tag [0:3];
  reg  [3:0] head_present;
  reg  [3:0] head_live;
  reg  [2:0] beat_number;
  integer head_lane;

  always @* begin
    for (head_lane = 0; head_lane < 4; head_lane = head_lane + 1) begin
      beat_number = {2'b00, head_offset[5]} + head_lane[2:0];
      head_need[head_lane] = ~head_blank & ({head_lane[1:0], 5'd0} <= head_end);
      head_tag[head_lane] = {head_slot + {4'd0, beat_number[2:1]}, beat_number[0]};
      head_present[head_lane] = line_valid[head_tag[head_lane]];
      head_live[head_lane] = beat_valid & head_need[head_lane] & (head_tag[head_lane] == {beat_slot, beat_half});
    end
  end

  // free register for the head
  reg [ROWS-1:0] take;
  reg            found;
  integer free_row;

  always @* begin
    take = {ROWS{1'b0}};
    found = 1'b0;
    for (free_row = 0; free_row < ROWS; free_row = free_row + 1) begin
      if (!active[free_row] && !found) begin
        take[free_row] = head_valid;
        found = 1'b1;
      end
    end
  end

  assign head_take = |take;

  // a live beat goes straight into the lanes that wait for it, unless a line buffer read returns
  // in the same cycle; a beat that arrives as its row is set up is read back later, which keeps the
  // queue out of the lane gate enables
  reg [LANES-1:0] live;
  reg [LANES-1:0] load;
  integer lane;

  always @* begin
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      live[lane] = beat_valid & active[lane / 4] & need[lane] & ~have[lane] & (tag[lane] == {beat_slot, beat_half});
      load[lane] = return_valid ? return_lane[lane] : live[lane];
    end
  end

  wire [255:0] bus = return_valid ? line_read_data : beat_data;

  // line buffer reads for beats that arrived before their row
  wire [LANES-1:0] issue = pending & (~pending + {{(LANES-1){1'b0}}, 1'b1});
  reg  [6:0]       issue_tag;
  integer issue_lane;

  always @* begin
    issue_tag = 7'd0;
    for (issue_lane = 0; issue_lane < LANES; issue_lane = issue_lane + 1) begin
      if (issue[issue_lane]) begin
        issue_tag = tag[issue_lane];
      end
    end
  end

  assign line_read = |pending;
  assign line_read_addr = issue_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= line_read;
    end
  end

  always @(posedge clk) begin
    if (line_read) begin
      return_lane <= issue;
    end
  end

  // next row for the aligner, chosen a cycle ahead among rows whose last beat is in or loading now
  reg [ROWS-1:0] ready;
  reg [ROWS-1:0] select;
  reg            chosen;
  integer ready_row;

  always @* begin
    select = {ROWS{1'b0}};
    chosen = 1'b0;
    for (ready_row = 0; ready_row < ROWS; ready_row = ready_row + 1) begin
      ready[ready_row] = active[ready_row] & ~picked[ready_row]
                       & ((need[4*ready_row +: 4] & ~have[4*ready_row +: 4] & ~load[4*ready_row +: 4]) == 4'd0)
                       & half_open[tile[ready_row][0]] & (half_tile[tile[ready_row][0]] == tile[ready_row][1]);
      if (ready[ready_row] && !chosen) begin
        select[ready_row] = 1'b1;
        chosen = 1'b1;
      end
    end
  end

  wire refill = ~row_valid | row_take;
  wire [ROWS-1:0] choose = select & {ROWS{refill}};

  // control state
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= {ROWS{1'b0}};
      picked <= {ROWS{1'b0}};
      next_tile <= 2'd0;
      row_valid <= 1'b0;
      finish_valid <= 1'b0;
    end else begin
      active <= (active & ~row_done) | take;
      picked <= (picked & ~row_done) | choose;
      if (head_take && head_row == 2'd3) begin
        next_tile <= next_tile + 2'd1;
      end
      if (refill) begin
        row_valid <= chosen;
      end
      finish_valid <= refill & chosen;
    end
  end

  // fields of the chosen row
  integer out_row;

  always @(posedge clk) begin
    if (refill) begin
      row_pick <= select;
    end
    for (out_row = 0; out_row < ROWS; out_row = out_row + 1) begin
      if (choose[out_row]) begin
        row_shift <= shift[out_row];
        row_length <= length[out_row];
        row_zero <= zero[out_row];
        row_error <= error[out_row];
        row_format <= format[out_row];
        row_index <= index[out_row];
        row_half <= tile[out_row][0];
        finish_slot <= slot[out_row];
        finish_lines <= lines[out_row];
      end
    end
  end

  genvar g;
  genvar k;
  generate
    for (g = 0; g < ROWS; g = g + 1) begin : g_fields
      always @(posedge clk) begin
        if (take[g]) begin
          tile[g] <= next_tile;
          index[g] <= head_row;
          zero[g] <= head_zero;
          error[g] <= head_error;
          format[g] <= head_format;
          shift[g] <= head_offset[4:0];
          length[g] <= head_length;
          slot[g] <= head_slot;
          lines[g] <= head_lines;
        end
      end
    end

    for (g = 0; g < LANES; g = g + 1) begin : g_state
      always @(posedge clk) begin
        if (take[g / 4]) begin
          tag[g] <= head_tag[g % 4];
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          need[g] <= 1'b0;
          have[g] <= 1'b0;
          pending[g] <= 1'b0;
        end else if (take[g / 4]) begin
          need[g] <= head_need[g % 4];
          have[g] <= 1'b0;
          pending[g] <= head_need[g % 4] & (head_present[g % 4] | head_live[g % 4]);
        end else begin
          have[g] <= have[g] | load[g];
          pending[g] <= (pending[g] & ~issue[g]) | (live[g] & return_valid);
        end
      end
    end

    // beat lanes; the fourth lane only ever holds bytes 0 to 6
    for (g = 0; g < ROWS; g = g + 1) begin : g_row
      for (k = 0; k < 4; k = k + 1) begin : g_lane
        localparam SIZE = (k == 3) ? 56 : 256;

        wire            lane_clk;
        reg [SIZE-1:0]  data;

        wfp_clock_gate u_gate (
          .clk         (clk_free),
          .enable      (load[4*g + k] | ~rst_n),
          .test_enable (test_mode),
          .gated_clk   (lane_clk)
        );

        always @(posedge lane_clk) begin
          data <= bus[SIZE-1:0];
        end

        assign lanes[824*g + 256*k +: SIZE] = data;
      end
    end
  endgenerate

  assign busy = (|active) | return_valid | finish_valid;

endmodule
