module wfp_lrb (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         write_valid,
  input  wire [5:0]   write_slot,
  input  wire         write_half,
  input  wire [255:0] write_data,
  input  wire [63:0]  release_slots,
  input  wire [63:0]  count_slots,
  output reg  [127:0] line_valid,

  input  wire         read_enable,
  input  wire [6:0]   read_addr,
  output wire [255:0] read_data,

  input  wire         bist_sel,
  input  wire [3:0]   bist_wen,
  input  wire [3:0]   bist_ren,
  input  wire [27:0]  bist_addr,
  input  wire [255:0] bist_wdata
);

  // a slot's valid bits also clear when a row counts it, before any beat of its line can arrive, so
  // that nothing written into a free slot is read by the slot's next line
  wire [127:0] written = write_valid ? 128'd1 << {write_slot, write_half} : 128'd0;
  wire [127:0] cleared;

  genvar s;
  generate
    for (s = 0; s < 64; s = s + 1) begin : g_slot
      assign cleared[2*s +: 2] = {2{release_slots[s] | count_slots[s]}};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 128'd0;
    end else begin
      line_valid <= (line_valid | written) & ~cleared;
    end
  end

  // macro m holds bits 64m+63:64m of every beat
  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_macro
      wfp_rf_128x64 u_rf (
        .clk        (clk),
        .wen        (write_valid),
        .waddr      ({write_slot, write_half}),
        .wdata      (write_data[64*m +: 64]),
        .ren        (read_enable),
        .raddr      (read_addr),
        .rdata      (read_data[64*m +: 64]),
        .bist_sel   (bist_sel),
        .bist_wen   (bist_wen[m]),
        .bist_ren   (bist_ren[m]),
        .bist_addr  (bist_addr[7*m +: 7]),
        .bist_wdata (bist_wdata[64*m +: 64])
      );
    end
  endgenerate

endmodule
