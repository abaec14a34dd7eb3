source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$::env(BLOCK)/setup.tcl

read_db $::env(STAGE_IN)
read_slow_libraries $macro_masters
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
report_clock_skew
report_clock_latency
puts "wns: [format %.1f [worst_slack -max]] ps, tns: [format %.1f [total_negative_slack -max]] ps, hold: [format %.1f [worst_slack -min]] ps"
save_stage $::env(STAGE_OUT)
