`include "tb/wfp_tb_watch.svh"

module fakeram7_256x32 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  reg [31:0] mem [0:255];

  `include "tb/models/fault_plusargs.svh"

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        for (int k = 0; k < FAULTS; k++) begin
          if (fault_acts(k) && fault_aggressor[k] < 0 && addr_in == fault_addr[k][7:0]) begin
            if (!fault_disturb[k]) begin
              mem[addr_in][fault_bit[k]] <= fault_value[k][0];
            end else if (wd_in[fault_bit[k]] == fault_value[k][0]
                         && mem[addr_in][fault_bit[k]] == fault_value[k][0]) begin
              mem[addr_in][fault_bit[k]] <= ~wd_in[fault_bit[k]];
            end
          end
          if (fault_acts(k) && fault_aggressor[k] >= 0 && addr_in == fault_aggressor[k][7:0]
              && wd_in[fault_bit[k]]) begin
            if (fault_disturb[k]) begin
              mem[fault_addr[k][7:0]][fault_bit[k]] <= ~mem[fault_addr[k][7:0]][fault_bit[k]];
            end else if (!mem[addr_in][fault_bit[k]]) begin
              mem[fault_addr[k][7:0]][fault_bit[k]] <= fault_value[k][0];
            end
          end
        end
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

  wire access_clock = clk;
  wire read_access = ce_in && !we_in;
  wire write_access = ce_in && we_in;
  localparam int WORDS = 256;

  `include "tb/models/bist_count.svh"

endmodule
