source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$::env(BLOCK)/setup.tcl

read_db $::env(STAGE_IN)
read_corner_libraries {slow fast} $macro_masters
read_sdc constraints/$block_name.sdc
apply_block_settings
estimate_parasitics -placement

source flow/$::env(BLOCK)/clock.tcl

check_macro_placement $macro_orientations
check_supplies $supply_nets
check_constraints
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal: $message"
}

# insertion and skew by corner
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
}
report_design_area
foreach corner {slow fast} {
  puts [format "wns: %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts "wns: tns [format %.1f [total_negative_slack -max]] ps"
save_stage $::env(STAGE_OUT)
