source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/wfp_top/setup.tcl

open_top_stage $::env(SDC)
fill_strips

# nets are weighted by timing, but the netlist is left alone here, since cells that the placer adds would join no strip
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0
estimate_parasitics -placement
repair_design
repair_timing -setup
fill_strips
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
