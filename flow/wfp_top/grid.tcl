source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/wfp_top/setup.tcl

read_db $::env(STAGE_IN)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# strips and channels: M1 rails under M3 and M6 straps; M7 to M9 cover the whole die, and the M9 straps are the pins
# that the bumps land on
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
foreach {layer strap} [list M3 $strap_m3 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M3}
# one row of cuts keeps the pads on M4 and M5 to a track or two of the routes across them
add_pdn_connect -grid core -layers {M3 M6} -max_rows $rail_strap_cut_rows

# the default via arrays on V6 and V8 break the kit's cut spacing, so the cuts are pitched apart
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions take the M7 straps on their M6 pins; pointer macros take M5 straps of their own on their M4 pins, and
# those reach the M6 straps
define_pdn_grid -macro -name partitions -cells $partition_master -halo [lrepeat 4 $block_halo] -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -macro -name pointer_macros -cells $macro_masters -halo [lrepeat 4 $block_halo] -grid_over_boundary
add_pdn_stripe -grid pointer_macros -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_connect -grid pointer_macros -layers {M4 M5}
add_pdn_connect -grid pointer_macros -layers {M5 M6}
pdngen

check_supplies $supply_nets
save_stage $::env(STAGE_OUT)
