module fakeram7_256x32 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  reg [31:0] mem [0:255];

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

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (faulty && addr_in == fault_addr[7:0]) begin
          mem[addr_in][fault_bit] <= fault_value[0];
        end
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
