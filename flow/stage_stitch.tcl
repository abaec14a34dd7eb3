source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$::env(BLOCK)/setup.tcl

read_db $::env(STAGE_IN)
read_slow_libraries $macro_masters
read_sdc constraints/$block_name.sdc
apply_block_settings

# a first placement gives the flops their places for the chains
global_placement -density $place_density
stitch_scan_chains $scan_chains $scan_strips scan_in scan_out $first_stage_patterns
save_stage $::env(STAGE_OUT)
