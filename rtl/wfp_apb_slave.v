module wfp_apb_slave (
  input  wire        pclk,
  input  wire        preset_sync_n,
  input  wire        core_reset_pclk_n,
  input  wire        apb_psel,
  input  wire        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [31:0] apb_pwdata,
  input  wire [3:0]  apb_pstrb,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  output wire        req,
  output wire        req_write,
  output wire [9:0]  req_addr,
  output wire [31:0] req_wdata,
  output wire [3:0]  req_strb,
  input  wire        ack,
  input  wire [31:0] ack_rdata,
  input  wire        ack_slverr
);

  reg        req_reg;
  reg        write_reg;
  reg [9:0]  addr_reg;
  reg [31:0] wdata_reg;
  reg [3:0]  strb_reg;
  reg        pready_reg;
  reg        pslverr_reg;
  reg [31:0] prdata_reg;

  wire ack_sync;

  wfp_sync u_ack_sync (
    .clk      (pclk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // transfers start from the setup phase, so penable is not needed here
  wire pending = apb_psel && !pready_reg;

  // handshake and response
  always @(posedge pclk) begin
    if (!preset_sync_n) begin
      req_reg     <= 1'b0;
      pready_reg  <= 1'b0;
      pslverr_reg <= 1'b0;
      prdata_reg  <= 32'd0;
    end else if (!core_reset_pclk_n) begin
      req_reg     <= 1'b0;
      pready_reg  <= pending;
      pslverr_reg <= pending;
      prdata_reg  <= 32'd0;
    end else if (req_reg) begin
      if (ack_sync) begin
        req_reg     <= 1'b0;
        pready_reg  <= 1'b1;
        pslverr_reg <= ack_slverr;
        prdata_reg  <= ack_rdata;
      end
    end else begin
      pready_reg  <= 1'b0;
      pslverr_reg <= 1'b0;
      prdata_reg  <= 32'd0;
      if (pending && !ack_sync) begin
        req_reg <= 1'b1;
      end
    end
  end

  // request payload, held while req is high
  always @(posedge pclk) begin
    if (!preset_sync_n) begin
      write_reg <= 1'b0;
      addr_reg  <= 10'd0;
      wdata_reg <= 32'd0;
      strb_reg  <= 4'd0;
    end else if (!req_reg && pending && !ack_sync) begin
      write_reg <= apb_pwrite;
      addr_reg  <= apb_paddr[11:2];
      wdata_reg <= apb_pwdata;
      strb_reg  <= apb_pwrite ? apb_pstrb : 4'd0;
    end
  end

  assign req         = req_reg;
  assign req_write   = write_reg;
  assign req_addr    = addr_reg;
  assign req_wdata   = wdata_reg;
  assign req_strb    = strb_reg;
  assign apb_pready  = pready_reg && preset_sync_n;
  assign apb_pslverr = pslverr_reg;
  assign apb_prdata  = prdata_reg;

endmodule
