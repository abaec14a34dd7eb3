source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$::env(BLOCK)/setup.tcl

read_db $::env(STAGE_IN)
swap_scan_flops scan_en
global_connect
save_stage $::env(STAGE_OUT)
