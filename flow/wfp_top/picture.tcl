source flow/lib/common.tcl
source flow/wfp_top/setup.tcl

read_physical_libraries $macro_masters [list $::env(PARTITION_LEF)]
read_def $::env(STAGE_IN)

# supplies hidden so that the strips, channels and pins show
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} $::env(IMAGE)
