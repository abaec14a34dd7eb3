module wfp_ptr_buffer (
  input  wire        clk,

  input  wire [1:0]  ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata,

  input  wire        bist_sel,
  input  wire [1:0]  bist_ce,
  input  wire [1:0]  bist_we,
  input  wire [15:0] bist_addr,
  input  wire [63:0] bist_wdata
);

  // even table words, macro 24
  wfp_sram_256x32 u_ptr_even (
    .clk        (clk),
    .ce         (ce[0]),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata[31:0]),
    .rdata      (rdata[31:0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr[7:0]),
    .bist_wdata (bist_wdata[31:0])
  );

  // odd table words, macro 25
  wfp_sram_256x32 u_ptr_odd (
    .clk        (clk),
    .ce         (ce[1]),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata[63:32]),
    .rdata      (rdata[63:32]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr[15:8]),
    .bist_wdata (bist_wdata[63:32])
  );

endmodule
