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

  // faulty cells for BIST runs: +mem_fault=<part of this instance's path> with _addr, _bit and _value, and up to
  // three more as +mem_fault1 to +mem_fault3. A cell is stuck at _value, or with _kind=disturb is inverted by every
  // write of _value that finds it at _value. With _aggressor it is coupled to the same bit of that word instead. A
  // rising write of that bit then forces the cell to _value, or with _kind=disturb every write of 1 to it inverts it.
  localparam int FAULTS = 4;
  bit    faulty [FAULTS];
  int    fault_addr [FAULTS];
  int    fault_bit [FAULTS];
  int    fault_value [FAULTS];
  int    fault_aggressor [FAULTS];
  bit    fault_disturb [FAULTS];

  `include "tb/models/instance_key.svh"

  initial begin
    for (int k = 0; k < FAULTS; k++) begin
      string name;
      string path;
      string kind;
      name = k == 0 ? "mem_fault" : $sformatf("mem_fault%0d", k);
      faulty[k] = 1'b0;
      if ($value$plusargs({name, "=%s"}, path)) begin
        string here;
        string wanted;
        here = instance_key($sformatf("%m"));
        wanted = instance_key(path);
        for (int i = 0; i + wanted.len() <= here.len(); i++) begin
          if (here.substr(i, i + wanted.len() - 1) == wanted) begin
            faulty[k] = 1'b1;
          end
        end
      end
      if (!$value$plusargs({name, "_addr=%d"}, fault_addr[k])) fault_addr[k] = 0;
      if (!$value$plusargs({name, "_bit=%d"}, fault_bit[k])) fault_bit[k] = 0;
      if (!$value$plusargs({name, "_value=%d"}, fault_value[k])) fault_value[k] = 1;
      if (!$value$plusargs({name, "_aggressor=%d"}, fault_aggressor[k])) fault_aggressor[k] = -1;
      if (!$value$plusargs({name, "_kind=%s"}, kind)) kind = "coupling";
      fault_disturb[k] = kind == "disturb";
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      for (int k = 0; k < FAULTS; k++) begin
        if (faulty[k] && fault_aggressor[k] < 0 && waddr_in == fault_addr[k][6:0]) begin
          if (!fault_disturb[k]) begin
            mem[waddr_in][fault_bit[k]] <= fault_value[k][0];
          end else if (wmask_in[fault_bit[k]] && wdata_in[fault_bit[k]] == fault_value[k][0]
                       && mem[waddr_in][fault_bit[k]] == fault_value[k][0]) begin
            mem[waddr_in][fault_bit[k]] <= ~wdata_in[fault_bit[k]];
          end
        end
        if (faulty[k] && fault_aggressor[k] >= 0 && waddr_in == fault_aggressor[k][6:0]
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

  // March C- makes 10 reads and 10 writes of every word, five of each in either background. While the bench counts,
  // the macro sees BIST's accesses alone, so any other total means a lost or a stray access.
  int bist_reads = 0;
  int bist_writes = 0;

  always @(posedge wclk) begin
    if (wfp_tb_watch::bist_counted) begin
      bist_reads += int'(ren_in);
      bist_writes += int'(wen_in);
    end
  end

  always @(negedge wfp_tb_watch::bist_counted) begin
    if (bist_reads != 10 * 128 || bist_writes != 10 * 128) begin
      $error("%m: %0d reads and %0d writes during BIST, where March C- makes %0d of each", bist_reads, bist_writes,
             10 * 128);
    end
    bist_reads = 0;
    bist_writes = 0;
  end

  // every macro of this kind is clocked through its partition's root gate, which an idle port keeps closed
  always @(posedge wclk) begin
    if (wfp_tb_watch::port_quiet) begin
      $error("%m clocked while the port is idle");
    end
  end

endmodule
