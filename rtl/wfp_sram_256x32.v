module wfp_sram_256x32 (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [31:0] wdata,
  output wire [31:0] rdata,
  input  wire        bist_sel,
  input  wire        bist_ce,
  input  wire        bist_we,
  input  wire [7:0]  bist_addr,
  input  wire [31:0] bist_wdata
);

  wire        mem_ce    = bist_sel ? bist_ce : ce;
  wire        mem_we    = bist_sel ? bist_we : we;
  wire [7:0]  mem_addr  = bist_sel ? bist_addr : addr;
  wire [31:0] mem_wdata = bist_sel ? bist_wdata : wdata;

  fakeram7_256x32 u_mem (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wdata),
    .rd_out  (rdata)
  );

endmodule
