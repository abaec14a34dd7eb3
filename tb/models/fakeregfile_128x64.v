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

  // stuck-at cell for BIST runs: +mem_fault=<part of this instance's path>
  string fault_path;
  int    fault_addr;
  int    fault_bit;
  int    fault_value;
  bit    faulty;

  initial begin
    faulty = 1'b0;
    if ($value$plusargs("mem_fault=%s", fault_path)) begin
      string here;
      here = $sformatf("%m");
      for (int i = 0; i + fault_path.len() <= here.len(); i++) begin
        if (here.substr(i, i + fault_path.len() - 1) == fault_path) begin
          faulty = 1'b1;
        end
      end
      if (!$value$plusargs("mem_fault_addr=%d", fault_addr)) fault_addr = 0;
      if (!$value$plusargs("mem_fault_bit=%d", fault_bit)) fault_bit = 0;
      if (!$value$plusargs("mem_fault_value=%d", fault_value)) fault_value = 1;
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (faulty && waddr_in == fault_addr[6:0]) begin
        mem[waddr_in][fault_bit] <= fault_value[0];
      end
    end
  end

  // a read of the address being written returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
