module wfp_erb (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         write_valid,
  input  wire         write_word,
  input  wire [1:0]   write_row,
  input  wire         write_half,
  input  wire [1:0]   write_error,
  input  wire [255:0] write_data,

  output wire [1:0]   half_open,
  output wire [1:0]   half_tile,

  output wire         tile_done,
  output wire [1:0]   tile_error,

  input  wire         read_request,
  output reg          read_return,
  output wire [255:0] read_data,

  input  wire         bist_sel,
  input  wire [1:0]   bist_ce,
  input  wire [1:0]   bist_we,
  input  wire [11:0]  bist_addr,
  input  wire [511:0] bist_wdata,
  output wire [511:0] bist_rdata,

  output wire         busy
);

  // a half belongs to one tile from allocation until its eighth word is read
  reg [1:0] allocate_tile;
  reg       announce_half;
  reg       read_half;
  reg [2:0] read_word;
  reg [1:0] half_valid;
  reg [1:0] half_high;
  reg [1:0] half_announced;
  reg [2:0] half_rows  [0:1];
  reg [1:0] half_error [0:1];
  reg       return_half;

  wire allocate = ~half_valid[allocate_tile[0]];
  wire row_written = write_valid & write_word;
  wire last_read = read_request & (read_word == 3'd7);

  // announce in tile order, in the cycle of the tile's last write
  wire       pending_rows = half_rows[announce_half] == 3'd4;
  wire       final_write = row_written & (write_half == announce_half) & (half_rows[announce_half] == 3'd3);
  wire       announce = half_valid[announce_half] & ~half_announced[announce_half] & (pending_rows | final_write);
  wire [1:0] late_error = final_write ? write_error : 2'b00;

  assign tile_done = announce;
  assign tile_error = half_error[announce_half] | late_error;
  assign half_open = half_valid & ~half_announced;
  assign half_tile = half_high;

  always @(posedge clk) begin
    if (!rst_n) begin
      allocate_tile <= 2'd0;
      announce_half <= 1'b0;
      read_half <= 1'b0;
      read_word <= 3'd0;
    end else begin
      if (allocate) begin
        allocate_tile <= allocate_tile + 2'd1;
      end
      if (announce) begin
        announce_half <= ~announce_half;
      end
      if (read_request) begin
        read_word <= read_word + 3'd1;
      end
      if (last_read) begin
        read_half <= ~read_half;
      end
    end
  end

  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_half
      always @(posedge clk) begin
        if (!rst_n) begin
          half_valid[h] <= 1'b0;
          half_high[h] <= 1'b0;
          half_announced[h] <= 1'b0;
          half_rows[h] <= 3'd0;
          half_error[h] <= 2'b00;
        end else if (allocate && allocate_tile[0] == h) begin
          half_valid[h] <= 1'b1;
          half_high[h] <= allocate_tile[1];
          half_announced[h] <= 1'b0;
          half_rows[h] <= 3'd0;
          half_error[h] <= 2'b00;
        end else begin
          if (last_read && read_half == h) begin
            half_valid[h] <= 1'b0;
          end
          if (announce && announce_half == h) begin
            half_announced[h] <= 1'b1;
          end
          if (row_written && write_half == h) begin
            half_rows[h] <= half_rows[h] + 3'd1;
            half_error[h] <= half_error[h] | write_error;
          end
        end
      end
    end
  endgenerate

  // macros: half h is written for the tile being built, read for the tile being sent
  wire [511:0] macro_data;

  assign bist_rdata = macro_data;

  generate
    for (h = 0; h < 2; h = h + 1) begin : g_macro
      wire       write_here = write_valid & (write_half == h);
      wire       read_here = read_request & (read_half == h);
      wire [5:0] address = write_here ? {3'd0, write_row, write_word} : {3'd0, read_word};

      wfp_sram_64x256 u_sram (
        .clk        (clk),
        .ce         (write_here | read_here),
        .we         (write_here),
        .addr       (address),
        .wdata      (write_data),
        .rdata      (macro_data[256*h +: 256]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce[h]),
        .bist_we    (bist_we[h]),
        .bist_addr  (bist_addr[6*h +: 6]),
        .bist_wdata (bist_wdata[256*h +: 256])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      read_return <= 1'b0;
      return_half <= 1'b0;
    end else begin
      read_return <= read_request;
      if (read_request) begin
        return_half <= read_half;
      end
    end
  end

  assign read_data = return_half ? macro_data[511:256] : macro_data[255:0];

  assign busy = allocate | read_return | (half_valid[announce_half] & ~half_announced[announce_half] & pending_rows);

endmodule
