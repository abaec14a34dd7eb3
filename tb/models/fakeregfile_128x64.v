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

  // an instance path in a form that the RTL and a flat netlist share: a flat netlist names the instance with an
  // escaped identifier, such as u_part3.\u_u_erb.g_macro[1].u_sram.u_mem , with its hierarchy in the name and
  // instance prefixes repeated, and a run's plusargs may come with brackets written as underscores. Backslashes and
  // spaces are dropped, brackets read as underscores, and each name between dots loses its leading u_ prefixes.
  function automatic string instance_key(string path);
    string key;
    bit    name_start;
    int    c;
    key = "";
    name_start = 1'b1;
    c = 0;
    while (c < path.len()) begin
      if (name_start && c + 1 < path.len() && path[c] == "u" && path[c + 1] == "_") begin
        c += 2;
      end else begin
        if (path[c] == "[" || path[c] == "]") begin
          key = {key, "_"};
          name_start = 1'b0;
        end else if (path[c] == ".") begin
          key = {key, "."};
          name_start = 1'b1;
        end else if (path[c] != "\\" && path[c] != " ") begin
          key = {key, path.substr(c, c)};
          name_start = 1'b0;
        end
        c += 1;
      end
    end
    return key;
  endfunction

  initial begin
    faulty = 1'b0;
    if ($value$plusargs("mem_fault=%s", fault_path)) begin
      string here;
      string wanted;
      here = instance_key($sformatf("%m"));
      wanted = instance_key(fault_path);
      for (int i = 0; i + wanted.len() <= here.len(); i++) begin
        if (here.substr(i, i + wanted.len() - 1) == wanted) begin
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
