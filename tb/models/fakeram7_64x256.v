module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:63];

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

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (faulty && addr_in == fault_addr[5:0]) begin
          mem[addr_in][fault_bit] <= fault_value[0];
        end
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
