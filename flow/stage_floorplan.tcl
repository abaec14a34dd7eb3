source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$::env(BLOCK)/setup.tcl

read_physical_libraries $macro_masters
read_slow_libraries $macro_masters
read_verilog $::env(STAGE_IN)
link_design $block_name
read_sdc constraints/$block_name.sdc

source flow/$::env(BLOCK)/floorplan.tcl
apply_block_settings

check_macro_placement $macro_orientations
check_supplies $supply_nets
save_stage $::env(STAGE_OUT)
