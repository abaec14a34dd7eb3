`include "tb/wfp_tb_watch.svh"

module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:63];

  `include "tb/models/fault_plusargs.svh"

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        for (int k = 0; k < FAULTS; k++) begin
          if (fault_acts(k) && fault_aggressor[k] < 0 && addr_in == fault_addr[k][5:0]) begin
            if (!fault_disturb[k]) begin
              mem[addr_in][fault_bit[k]] <= fault_value[k][0];
            end else if (wd_in[fault_bit[k]] == fault_value[k][0]
                         && mem[addr_in][fault_bit[k]] == fault_value[k][0]) begin
              mem[addr_in][fault_bit[k]] <= ~wd_in[fault_bit[k]];
            end
          end
          if (fault_acts(k) && fault_aggressor[k] >= 0 && addr_in == fault_aggressor[k][5:0]
              && wd_in[fault_bit[k]]) begin
            if (fault_disturb[k]) begin
              mem[fault_addr[k][5:0]][fault_bit[k]] <= ~mem[fault_addr[k][5:0]][fault_bit[k]];
            end else if (!mem[addr_in][fault_bit[k]]) begin
              mem[fault_addr[k][5:0]][fault_bit[k]] <= fault_value[k][0];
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
  localparam int WORDS = 64;

  `include "tb/models/bist_count.svh"

  // every macro of this kind is clocked through its partition's root gate, which an idle port keeps closed
  `include "tb/models/idle_clock.svh"

endmodule
