source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$::env(BLOCK)/setup.tcl

read_db $::env(STAGE_IN)
read_slow_libraries $macro_masters
read_sdc constraints/$block_name.sdc
apply_block_settings

global_placement -density $place_density -timing_driven
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

check_macro_placement $macro_orientations
check_supplies $supply_nets
check_constraints
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal: $message"
}
save_stage $::env(STAGE_OUT)
write_verilog -remove_cells [list $tap_cell] $::env(STAGE_OUT).v
