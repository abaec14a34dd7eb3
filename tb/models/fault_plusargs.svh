// each memory model includes this inside its body, so it has no include guard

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

// the bench holds every fault off while a run needs clean macros, as for a BIST that must pass ahead of a faulty one
function automatic bit fault_acts(int k);
  return faulty[k] && !wfp_tb_watch::faults_held;
endfunction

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
