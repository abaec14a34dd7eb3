module wfp_rf_128x64 (
  input  wire        clk,
  input  wire        wen,
  input  wire [6:0]  waddr,
  input  wire [63:0] wdata,
  input  wire        ren,
  input  wire [6:0]  raddr,
  output wire [63:0] rdata,
  input  wire        bist_sel,
  input  wire        bist_wen,
  input  wire        bist_ren,
  input  wire [6:0]  bist_addr,
  input  wire [63:0] bist_wdata
);

  wire        mem_wen   = bist_sel ? bist_wen : wen;
  wire [6:0]  mem_waddr = bist_sel ? bist_addr : waddr;
  wire [63:0] mem_wdata = bist_sel ? bist_wdata : wdata;
  wire        mem_ren   = bist_sel ? bist_ren : ren;
  wire [6:0]  mem_raddr = bist_sel ? bist_addr : raddr;

  fakeregfile_128x64 u_mem (
    .wclk      (clk),
    .wen_in    (mem_wen),
    .waddr_in  (mem_waddr),
    .wdata_in  (mem_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (mem_ren),
    .raddr_in  (mem_raddr),
    .rdata_out (rdata)
  );

endmodule
