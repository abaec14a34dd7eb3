`include "tb/wfp_tb_watch.svh"

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  `include "tb/models/fault_plusargs.svh"

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      for (int k = 0; k < FAULTS; k++) begin
        if (fault_acts(k) && fault_aggressor[k] < 0 && waddr_in == fault_addr[k][6:0]) begin
          if (!fault_disturb[k]) begin
            mem[waddr_in][fault_bit[k]] <= fault_value[k][0];
          end else if (wmask_in[fault_bit[k]] && wdata_in[fault_bit[k]] == fault_value[k][0]
                       && mem[waddr_in][fault_bit[k]] == fault_value[k][0]) begin
            mem[waddr_in][fault_bit[k]] <= ~wdata_in[fault_bit[k]];
          end
        end
        if (fault_acts(k) && fault_aggressor[k] >= 0 && waddr_in == fault_aggressor[k][6:0]
            && wmask_in[fault_bit[k]] && wdata_in[fault_bit[k]]) begin
          if (fault_disturb[k]) begin
            mem[fault_addr[k][6:0]][fault_bit[k]] <= ~mem[fault_addr[k][6:0]][fault_bit[k]];
          end else if (!mem[waddr_in][fault_bit[k]]) begin
            mem[fault_addr[k][6:0]][fault_bit[k]] <= fault_value[k][0];
          end
        end
      end
    end
  end

  // a read of the address being written returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // reads are counted on wclk too; the design drives both clocks from one net
  wire access_clock = wclk;
  wire read_access = ren_in;
  wire write_access = wen_in;
  localparam int WORDS = 128;

  `include "tb/models/bist_count.svh"

  // every macro of this kind is clocked through its partition's root gate, which an idle port keeps closed
  `include "tb/models/idle_clock.svh"

endmodule
