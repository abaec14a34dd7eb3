module wfp_part_bist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         run,
  input  wire         start,

  output wire         done,
  output wire [5:0]   fail,
  output reg  [6:0]   first_addr,

  output wire [3:0]   line_wen,
  output wire [3:0]   line_ren,
  output wire [27:0]  line_addr,
  output wire [255:0] line_wdata,
  input  wire [255:0] line_rdata,

  output wire [1:0]   row_ce,
  output wire [1:0]   row_we,
  output wire [11:0]  row_addr,
  output wire [511:0] row_wdata,
  input  wire [511:0] row_rdata
);

  wire bist_clk;

  wfp_clock_gate u_gate (
    .clk         (clk),
    .enable      (run | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  // start on the rising edge, so a start held for several cycles runs once
  reg  start_seen;
  wire launch = start & ~start_seen;

  always @(posedge bist_clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start;
    end
  end

  wire [5:0]  engine_done;
  wire [41:0] engine_addr;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_line
      wire unused_busy;

      wfp_march #(
        .ADDR_W (7),
        .DATA_W (64),
        .DEPTH  (128)
      ) u_march (
        .clk       (bist_clk),
        .rst_n     (rst_n),
        .start     (launch),
        .busy      (unused_busy),
        .done      (engine_done[m]),
        .fail      (fail[m]),
        .fail_addr (engine_addr[7*m +: 7]),
        .mem_wen   (line_wen[m]),
        .mem_ren   (line_ren[m]),
        .mem_addr  (line_addr[7*m +: 7]),
        .mem_wdata (line_wdata[64*m +: 64]),
        .mem_rdata (line_rdata[64*m +: 64])
      );
    end

    for (m = 0; m < 2; m = m + 1) begin : g_row
      wire       unused_busy;
      wire       write;
      wire       read;
      wire [5:0] failed_at;

      wfp_march #(
        .ADDR_W (6),
        .DATA_W (256),
        .DEPTH  (64)
      ) u_march (
        .clk       (bist_clk),
        .rst_n     (rst_n),
        .start     (launch),
        .busy      (unused_busy),
        .done      (engine_done[4 + m]),
        .fail      (fail[4 + m]),
        .fail_addr (failed_at),
        .mem_wen   (write),
        .mem_ren   (read),
        .mem_addr  (row_addr[6*m +: 6]),
        .mem_wdata (row_wdata[256*m +: 256]),
        .mem_rdata (row_rdata[256*m +: 256])
      );

      assign row_ce[m] = write | read;
      assign row_we[m] = write;
      assign engine_addr[28 + 7*m +: 7] = {1'b0, failed_at};
    end
  endgenerate

  assign done = &engine_done;

  // first failing address of the lowest-numbered failing macro
  integer macro;

  always @* begin
    first_addr = 7'd0;
    for (macro = 5; macro >= 0; macro = macro - 1) begin
      if (fail[macro]) begin
        first_addr = engine_addr[7*macro +: 7];
      end
    end
  end

endmodule
