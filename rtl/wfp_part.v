module wfp_part (
  input  wire         clk,
  input  wire         rst_n,
  // verilator lint_off UNUSEDSIGNAL
  (* keep *)
  input  wire         scan_en,
  input  wire         test_mode,
  (* keep *)
  input  wire [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [3:0]   scan_out,

  input  wire         beat_valid,
  input  wire [5:0]   beat_slot,
  input  wire         beat_half,
  input  wire [255:0] beat_data,

  input  wire         desc_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [3:0]   desc_row,
  // verilator lint_on UNUSEDSIGNAL
  input  wire         desc_zero,
  input  wire         desc_error,
  input  wire         desc_format,
  input  wire [5:0]   desc_slot,
  input  wire [5:0]   desc_offset,
  input  wire [6:0]   desc_length,
  output reg          desc_credit,
  output reg  [63:0]  rel_mask,

  output reg          tile_done,
  output reg  [1:0]   tile_error,
  input  wire         rd_req,
  output reg          rd_valid,
  output reg  [255:0] rd_data,

  input  wire         bist_run,
  input  wire         bist_start,
  output reg          bist_done,
  output reg  [5:0]   bist_fail,
  output reg  [6:0]   bist_addr
);

  // expander width in bytes and the row registers it is fed from
  localparam W        = 32;
  localparam PREFIX_W = (W > 32) ? 6 : 5;
  localparam CHUNKS   = (64 + W - 1) / W;
  localparam ROWS     = 4;

  // chains are stitched after placement
  assign scan_out = 4'b0000;

  // pin registers on the free-running clock
  reg         rst_n_q;
  reg         beat_valid_q;
  reg [5:0]   beat_slot_q;
  reg         beat_half_q;
  reg [255:0] beat_data_q;
  reg         desc_valid_q;
  reg [1:0]   desc_row_q;
  reg         desc_zero_q;
  reg         desc_error_q;
  reg         desc_format_q;
  reg [5:0]   desc_slot_q;
  reg [5:0]   desc_offset_q;
  reg [6:0]   desc_length_q;
  reg         rd_req_q;
  reg         bist_run_q;
  reg         bist_start_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always @(posedge clk) begin
    if (!rst_n_q) begin
      beat_valid_q <= 1'b0;
      desc_valid_q <= 1'b0;
      rd_req_q <= 1'b0;
      bist_run_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid;
      desc_valid_q <= desc_valid;
      rd_req_q <= rd_req;
      bist_run_q <= bist_run;
      bist_start_q <= bist_start;
    end
  end

  always @(posedge clk) begin
    beat_slot_q <= beat_slot;
    beat_half_q <= beat_half;
    beat_data_q <= beat_data;
    desc_row_q <= desc_row[3:2];
    desc_zero_q <= desc_zero;
    desc_error_q <= desc_error;
    desc_format_q <= desc_format;
    desc_slot_q <= desc_slot;
    desc_offset_q <= desc_offset;
    desc_length_q <= desc_length;
  end

  // root clock gate
  wire busy;
  wire root_clk;

  wfp_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (~rst_n_q | beat_valid_q | desc_valid_q | rd_req_q | bist_run_q | busy),
    .test_enable (test_mode),
    .gated_clk   (root_clk)
  );

  // lines a descriptor uses from its first slot
  wire       desc_blank = desc_zero_q | desc_error_q | (desc_length_q == 7'd0);
  wire [7:0] desc_end = {2'b00, desc_offset_q} + {1'b0, desc_length_q} - 8'd1;
  wire [1:0] desc_lines = desc_blank ? 2'd0 : 2'd1 + {1'b0, desc_end >= 8'd64} + {1'b0, desc_end >= 8'd128};

  // descriptor queue
  wire       head_valid;
  wire [1:0] head_row;
  wire       head_zero;
  wire       head_error;
  wire       head_format;
  wire [5:0] head_slot;
  wire [5:0] head_offset;
  wire [6:0] head_length;
  wire [1:0] head_lines;
  wire       head_take;

  wfp_desc_queue u_queue (
    .clk         (root_clk),
    .rst_n       (rst_n_q),
    .push        (desc_valid_q),
    .push_row    (desc_row_q),
    .push_zero   (desc_zero_q),
    .push_error  (desc_error_q),
    .push_format (desc_format_q),
    .push_slot   (desc_slot_q),
    .push_offset (desc_offset_q),
    .push_length (desc_length_q),
    .push_lines  (desc_lines),
    .head_valid  (head_valid),
    .head_row    (head_row),
    .head_zero   (head_zero),
    .head_error  (head_error),
    .head_format (head_format),
    .head_slot   (head_slot),
    .head_offset (head_offset),
    .head_length (head_length),
    .head_lines  (head_lines),
    .pop         (head_take)
  );

  // slot use counts
  wire        finish_valid;
  wire [5:0]  finish_slot;
  wire [1:0]  finish_lines;
  wire [63:0] release_slots;
  wire [63:0] count_slots;
  wire        slots_busy;

  wfp_slot_count u_slots (
    .clk           (root_clk),
    .rst_n         (rst_n_q),
    .add           (desc_valid_q),
    .add_slot      (desc_slot_q),
    .add_lines     (desc_lines),
    .remove        (finish_valid),
    .remove_slot   (finish_slot),
    .remove_lines  (finish_lines),
    .release_slots (release_slots),
    .count_slots   (count_slots),
    .busy          (slots_busy)
  );

  // line reorder buffer
  wire [127:0] line_valid;
  wire         line_read;
  wire [6:0]   line_read_addr;
  wire [255:0] line_read_data;
  wire [3:0]   bist_line_wen;
  wire [3:0]   bist_line_ren;
  wire [27:0]  bist_line_addr;
  wire [255:0] bist_line_wdata;

  wfp_lrb u_lrb (
    .clk           (root_clk),
    .rst_n         (rst_n_q),
    .write_valid   (beat_valid_q),
    .write_slot    (beat_slot_q),
    .write_half    (beat_half_q),
    .write_data    (beat_data_q),
    .release_slots (release_slots),
    .count_slots   (count_slots),
    .line_valid    (line_valid),
    .read_enable   (line_read),
    .read_addr     (line_read_addr),
    .read_data     (line_read_data),
    .bist_sel      (bist_run_q),
    .bist_wen      (bist_line_wen),
    .bist_ren      (bist_line_ren),
    .bist_addr     (bist_line_addr),
    .bist_wdata    (bist_line_wdata)
  );

  // row assembly
  wire         row_valid;
  wire         row_take;
  wire [1:0]   half_open;
  wire [1:0]   half_tile;
  wire [ROWS-1:0]      row_pick;
  wire [ROWS-1:0]      row_done;
  wire [824*ROWS-1:0]  lanes;
  wire [4:0]   row_shift;
  wire [6:0]   row_length;
  wire         row_zero;
  wire         row_error;
  wire         row_format;
  wire [1:0]   row_index;
  wire         row_half;
  wire         assembly_busy;

  wfp_row_assembly #(
    .ROWS (ROWS)
  ) u_assembly (
    .clk            (root_clk),
    .clk_free       (clk),
    .rst_n          (rst_n_q),
    .test_mode      (test_mode),
    .head_valid     (head_valid),
    .head_row       (head_row),
    .head_zero      (head_zero),
    .head_error     (head_error),
    .head_format    (head_format),
    .head_slot      (head_slot),
    .head_offset    (head_offset),
    .head_length    (head_length),
    .head_lines     (head_lines),
    .head_take      (head_take),
    .beat_valid     (beat_valid_q),
    .beat_slot      (beat_slot_q),
    .beat_half      (beat_half_q),
    .beat_data      (beat_data_q),
    .line_valid     (line_valid),
    .line_read      (line_read),
    .line_read_addr (line_read_addr),
    .line_read_data (line_read_data),
    .half_open      (half_open),
    .half_tile      (half_tile),
    .row_valid      (row_valid),
    .row_take       (row_take),
    .row_pick       (row_pick),
    .row_shift      (row_shift),
    .row_length     (row_length),
    .row_zero       (row_zero),
    .row_error      (row_error),
    .row_format     (row_format),
    .row_index      (row_index),
    .row_half       (row_half),
    .row_done       (row_done),
    .lanes          (lanes),
    .finish_valid   (finish_valid),
    .finish_slot    (finish_slot),
    .finish_lines   (finish_lines),
    .busy           (assembly_busy)
  );

  // aligner
  wire                      chunk_valid;
  wire [1:0]                chunk_index;
  wire [8*W-1:0]            chunk_window;
  wire [W*PREFIX_W-1:0]     chunk_prefix;
  wire [W-1:0]              chunk_mask;
  wire [7:0]                chunk_left;
  wire [1:0]                chunk_row;
  wire                      chunk_half;
  wire [1:0]                chunk_error;
  wire                      aligner_busy;

  wfp_aligner #(
    .WIDTH    (W),
    .PREFIX_W (PREFIX_W),
    .CHUNKS   (CHUNKS),
    .ROWS     (ROWS)
  ) u_aligner (
    .clk          (root_clk),
    .clk_free     (clk),
    .rst_n        (rst_n_q),
    .test_mode    (test_mode),
    .row_valid    (row_valid),
    .row_take     (row_take),
    .row_pick     (row_pick),
    .row_shift    (row_shift),
    .row_length   (row_length),
    .row_zero     (row_zero),
    .row_error    (row_error),
    .row_format   (row_format),
    .row_index    (row_index),
    .row_half     (row_half),
    .lanes        (lanes),
    .row_done     (row_done),
    .chunk_valid  (chunk_valid),
    .chunk_index  (chunk_index),
    .chunk_window (chunk_window),
    .chunk_prefix (chunk_prefix),
    .chunk_mask   (chunk_mask),
    .chunk_left   (chunk_left),
    .chunk_row    (chunk_row),
    .chunk_half   (chunk_half),
    .chunk_error  (chunk_error),
    .busy         (aligner_busy)
  );

  // expander
  wire         write_valid;
  wire         write_word;
  wire [1:0]   write_row;
  wire         write_half;
  wire [1:0]   write_error;
  wire [255:0] write_data;
  wire         expander_busy;

  wfp_expander #(
    .WIDTH    (W),
    .PREFIX_W (PREFIX_W),
    .CHUNKS   (CHUNKS)
  ) u_expander (
    .clk          (root_clk),
    .clk_free     (clk),
    .rst_n        (rst_n_q),
    .test_mode    (test_mode),
    .chunk_valid  (chunk_valid),
    .chunk_index  (chunk_index),
    .chunk_window (chunk_window),
    .chunk_prefix (chunk_prefix),
    .chunk_mask   (chunk_mask),
    .chunk_left   (chunk_left),
    .chunk_row    (chunk_row),
    .chunk_half   (chunk_half),
    .chunk_error  (chunk_error),
    .write_valid  (write_valid),
    .write_word   (write_word),
    .write_row    (write_row),
    .write_half   (write_half),
    .write_error  (write_error),
    .write_data   (write_data),
    .busy         (expander_busy)
  );

  // expanded-row buffer
  wire         announce;
  wire [1:0]   announce_error;
  wire         read_return;
  wire [255:0] read_data;
  wire [1:0]   bist_row_ce;
  wire [1:0]   bist_row_we;
  wire [11:0]  bist_row_addr;
  wire [511:0] bist_row_wdata;
  wire [511:0] bist_row_rdata;
  wire         erb_busy;

  wfp_erb u_erb (
    .clk          (root_clk),
    .rst_n        (rst_n_q),
    .write_valid  (write_valid),
    .write_word   (write_word),
    .write_row    (write_row),
    .write_half   (write_half),
    .write_error  (write_error),
    .write_data   (write_data),
    .half_open    (half_open),
    .half_tile    (half_tile),
    .tile_done    (announce),
    .tile_error   (announce_error),
    .read_request (rd_req_q),
    .read_return  (read_return),
    .read_data    (read_data),
    .bist_sel     (bist_run_q),
    .bist_ce      (bist_row_ce),
    .bist_we      (bist_row_we),
    .bist_addr    (bist_row_addr),
    .bist_wdata   (bist_row_wdata),
    .bist_rdata   (bist_row_rdata),
    .busy         (erb_busy)
  );

  assign busy = head_valid | slots_busy | assembly_busy | aligner_busy | expander_busy | erb_busy;

  // memory BIST
  wire       march_done;
  wire [5:0] march_fail;
  wire [6:0] march_addr;

  wfp_part_bist u_bist (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .test_mode  (test_mode),
    .run        (bist_run_q),
    .start      (bist_start_q),
    .done       (march_done),
    .fail       (march_fail),
    .first_addr (march_addr),
    .line_wen   (bist_line_wen),
    .line_ren   (bist_line_ren),
    .line_addr  (bist_line_addr),
    .line_wdata (bist_line_wdata),
    .line_rdata (line_read_data),
    .row_ce     (bist_row_ce),
    .row_we     (bist_row_we),
    .row_addr   (bist_row_addr),
    .row_wdata  (bist_row_wdata),
    .row_rdata  (bist_row_rdata)
  );

  // output registers on the free-running clock
  always @(posedge clk) begin
    if (!rst_n_q) begin
      desc_credit <= 1'b0;
      rel_mask <= 64'd0;
      tile_done <= 1'b0;
      tile_error <= 2'b00;
      rd_valid <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 6'd0;
      bist_addr <= 7'd0;
    end else begin
      desc_credit <= head_take;
      rel_mask <= release_slots;
      tile_done <= announce;
      tile_error <= announce ? announce_error : 2'b00;
      rd_valid <= read_return;
      bist_done <= march_done;
      bist_fail <= march_fail;
      bist_addr <= march_addr;
    end
  end

  wire read_clk;

  wfp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_return | ~rst_n_q),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    rd_data <= read_data;
  end

endmodule
