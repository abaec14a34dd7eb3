source flow/lib/common.tcl
source flow/wfp_top/setup.tcl

read_db $::env(STAGE_IN)

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $block_halo -halo_width_y $block_halo
global_connect
save_stage $::env(STAGE_OUT)
