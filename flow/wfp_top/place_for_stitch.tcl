source flow/lib/common.tcl
source flow/wfp_top/setup.tcl

open_top_stage $::env(SDC)
fill_strips
global_placement -density $place_density
save_stage $::env(STAGE_OUT)
