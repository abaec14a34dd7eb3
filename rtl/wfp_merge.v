module wfp_merge (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_mode,

  input  wire          info_valid,
  input  wire          info_dtype,
  input  wire          info_error,

  input  wire [3:0]    part_tile_done,
  input  wire [7:0]    part_tile_error,
  output wire [3:0]    rd_req,
  input  wire [3:0]    rd_valid,
  input  wire [1023:0] rd_data,

  output reg           tile_valid,
  input  wire          tile_ready,
  output reg  [1023:0] tile_data,
  output reg           tile_last,
  output reg           tile_dtype,
  output reg           tile_error,

  output reg           merge_idle,
  output reg           tile_sent,
  output reg           err_row_length,
  output reg           err_format,
  output reg           err_row_count
);

  localparam [1:0] LO_WORDS = 2'd3;
  localparam [1:0] HI_WORDS = 2'd2;

  genvar p;
  genvar e;

  // tile info queue
  reg  [1:0]  info_queue [0:7];
  reg  [2:0]  info_write;
  reg  [2:0]  info_read;
  reg  [3:0]  info_count;

  wire        start;
  wire [1:0]  info_head;

  assign info_head = info_queue[info_read];

  always @(posedge clk) begin
    if (!rst_n) begin
      info_write <= 3'd0;
      info_read <= 3'd0;
      info_count <= 4'd0;
    end else begin
      if (info_valid) begin
        info_queue[info_write] <= {info_dtype, info_error};
        info_write <= info_write + 3'd1;
      end
      if (start) begin
        info_read <= info_read + 3'd1;
      end
      info_count <= info_count + {3'd0, info_valid} - {3'd0, start};
    end
  end

  // per partition: announcements, reads and the row store
  wire [3:0]    announced_any;
  wire [7:0]    start_error;
  wire [3:0]    ready;
  wire [3:0]    release_row;
  wire [3:0]    bypass;
  wire [3:0]    begin_reads;
  wire [3:0]    issue_idle;
  wire [2047:0] head_row;
  wire          tile_load;
  wire          load_parity;
  reg           late_start;

  assign begin_reads = {late_start, late_start, start, start};

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_part
      reg  [1:0]   announced;
      reg  [1:0]   error_queue [0:3];
      reg  [1:0]   error_write;
      reg  [1:0]   error_read;
      reg  [3:0]   words_left;
      reg  [1:0]   lo_free;
      reg  [1:0]   hi_free;
      reg          request_reg;
      reg          write_half;
      reg  [1:0]   lo_write;
      reg  [1:0]   lo_read;
      reg          hi_write;
      reg          hi_read;
      reg  [2:0]   stored;

      wire [3:0]   words_now;
      wire         first_word;
      wire         issue;
      wire [255:0] data_in = rd_data[p*256 +: 256];
      wire [256*LO_WORDS+255:0] lo_chain;
      wire [256*HI_WORDS+255:0] hi_chain;
      localparam [0:0] PAIR = (p >= 2);

      // announced tiles and their error bits
      assign announced_any[p] = (announced != 2'd0);
      assign start_error[p*2 +: 2] = announced_any[p] ? error_queue[error_read] : part_tile_error[p*2 +: 2];

      always @(posedge clk) begin
        if (!rst_n) begin
          announced <= 2'd0;
          error_write <= 2'd0;
          error_read <= 2'd0;
        end else begin
          if (part_tile_done[p]) begin
            error_queue[error_write] <= part_tile_error[p*2 +: 2];
            error_write <= error_write + 2'd1;
          end
          if (start) begin
            error_read <= error_read + 2'd1;
          end
          announced <= announced + {1'b0, part_tile_done[p]} - {1'b0, start};
        end
      end

      // read requests against free store words; a word freed by this cycle's load counts at once
      assign words_now = begin_reads[p] ? 4'd8 : words_left;
      assign first_word = ~words_now[0];
      assign issue = (words_now != 4'd0) &
                     (first_word ? ((lo_free != 2'd0) | release_row[p]) : ((hi_free != 2'd0) | release_row[p]));
      assign issue_idle[p] = (words_left == 4'd0);

      always @(posedge clk) begin
        if (!rst_n) begin
          words_left <= 4'd0;
          lo_free <= LO_WORDS;
          hi_free <= HI_WORDS;
          request_reg <= 1'b0;
        end else begin
          words_left <= words_now - {3'd0, issue};
          lo_free <= lo_free - {1'b0, issue & first_word} + {1'b0, release_row[p]};
          hi_free <= hi_free - {1'b0, issue & ~first_word} + {1'b0, release_row[p]};
          request_reg <= issue;
        end
      end

      assign rd_req[p] = request_reg;

      // store pointers, word 0 of each row in the lo store and word 1 in the hi store
      always @(posedge clk) begin
        if (!rst_n) begin
          write_half <= 1'b0;
          lo_write <= 2'd0;
          lo_read <= 2'd0;
          hi_write <= 1'b0;
          hi_read <= 1'b0;
          stored <= 3'd0;
        end else begin
          if (rd_valid[p]) begin
            write_half <= ~write_half;
            if (write_half) begin
              hi_write <= ~hi_write;
            end else begin
              lo_write <= (lo_write == LO_WORDS - 2'd1) ? 2'd0 : lo_write + 2'd1;
            end
          end
          if (release_row[p]) begin
            lo_read <= (lo_read == LO_WORDS - 2'd1) ? 2'd0 : lo_read + 2'd1;
            hi_read <= ~hi_read;
          end
          stored <= stored + {2'd0, rd_valid[p]} - {1'b0, release_row[p], 1'b0};
        end
      end

      // the second word of the head row can go straight to the tile register
      assign ready[p] = (stored >= 3'd2) | ((stored == 3'd1) & rd_valid[p]);
      assign bypass[p] = (stored == 3'd1);
      assign release_row[p] = tile_load & (load_parity == PAIR);
      assign lo_chain[255:0] = 256'd0;
      assign hi_chain[255:0] = {256{bypass[p]}} & data_in;

      for (e = 0; e < LO_WORDS; e = e + 1) begin : g_lo
        reg  [255:0] word;
        wire         word_clk;

        wfp_clock_gate u_gate (
          .clk         (clk),
          .enable      ((rd_valid[p] & ~write_half & (lo_write == e)) | ~rst_n),
          .test_enable (test_mode),
          .gated_clk   (word_clk)
        );

        always @(posedge word_clk) begin
          word <= data_in;
        end

        assign lo_chain[(e+1)*256 +: 256] = lo_chain[e*256 +: 256] | ({256{lo_read == e}} & word);
      end

      for (e = 0; e < HI_WORDS; e = e + 1) begin : g_hi
        reg  [255:0] word;
        wire         word_clk;

        wfp_clock_gate u_gate (
          .clk         (clk),
          .enable      ((rd_valid[p] & write_half & (hi_write == e)) | ~rst_n),
          .test_enable (test_mode),
          .gated_clk   (word_clk)
        );

        always @(posedge word_clk) begin
          word <= data_in;
        end

        assign hi_chain[(e+1)*256 +: 256] = hi_chain[e*256 +: 256] | ({256{(hi_read == e) & ~bypass[p]}} & word);
      end

      assign head_row[p*512 +: 512] = {hi_chain[HI_WORDS*256 +: 256], lo_chain[LO_WORDS*256 +: 256]};
    end
  endgenerate

  // tile start: every partition has announced it and its info is queued
  reg  [3:0]  attribute_queue [0:1];
  reg         attribute_write;
  reg         attribute_read;
  reg  [1:0]  attribute_count;
  reg  [2:0]  load_beat;

  wire        all_announced;
  wire        attribute_pop;
  wire [3:0]  attribute_head;

  assign all_announced = &(announced_any | part_tile_done);
  assign start = all_announced & (info_count != 4'd0) & (&issue_idle) & ~late_start & (attribute_count != 2'd2);
  assign attribute_head = attribute_queue[attribute_read];

  always @(posedge clk) begin
    if (!rst_n) begin
      late_start <= 1'b0;
      attribute_write <= 1'b0;
      attribute_read <= 1'b0;
      attribute_count <= 2'd0;
    end else begin
      late_start <= start;
      if (start) begin
        // dtype, row count, format, row length
        attribute_queue[attribute_write] <= {info_head[1],
                                             info_head[0],
                                             |{start_error[7], start_error[5], start_error[3], start_error[1]},
                                             |{start_error[6], start_error[4], start_error[2], start_error[0]}};
        attribute_write <= ~attribute_write;
      end
      if (attribute_pop) begin
        attribute_read <= ~attribute_read;
      end
      attribute_count <= attribute_count + {1'b0, start} - {1'b0, attribute_pop};
    end
  end

  // beat assembly, P0 and P1 for even beats, P2 and P3 for odd
  wire        beat_ready;
  wire        tile_clk;
  wire        tile_accept;
  reg  [2:0]  tile_flags;

  assign load_parity = load_beat[0];
  assign beat_ready = load_parity ? (ready[2] & ready[3]) : (ready[0] & ready[1]);
  assign tile_load = beat_ready & (~tile_valid | tile_ready);
  assign tile_accept = tile_valid & tile_ready;
  assign attribute_pop = tile_load & (load_beat == 3'd7);

  always @(posedge clk) begin
    if (!rst_n) begin
      load_beat <= 3'd0;
      tile_valid <= 1'b0;
    end else begin
      if (tile_load) begin
        load_beat <= load_beat + 3'd1;
      end
      tile_valid <= tile_load | (tile_valid & ~tile_ready);
    end
  end

  // tile register
  wfp_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (tile_load | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (tile_clk)
  );

  always @(posedge tile_clk) begin
    if (!rst_n) begin
      tile_last <= 1'b0;
      tile_dtype <= 1'b0;
      tile_flags <= 3'd0;
      tile_error <= 1'b0;
    end else begin
      tile_last <= (load_beat == 3'd7);
      tile_dtype <= attribute_head[3];
      tile_flags <= attribute_head[2:0];
      tile_error <= |attribute_head[2:0];
    end
    tile_data <= load_parity ? head_row[2047:1024] : head_row[1023:0];
  end

  // events and idle
  always @(posedge clk) begin
    if (!rst_n) begin
      tile_sent <= 1'b0;
      err_row_count <= 1'b0;
      err_format <= 1'b0;
      err_row_length <= 1'b0;
      merge_idle <= 1'b1;
    end else begin
      tile_sent <= tile_accept & tile_last;
      err_row_count <= tile_accept & tile_last & tile_flags[2];
      err_format <= tile_accept & tile_last & tile_flags[1];
      err_row_length <= tile_accept & tile_last & tile_flags[0];
      merge_idle <= (info_count == 4'd0) & (attribute_count == 2'd0) & ~tile_valid & ~(|announced_any);
    end
  end

endmodule
