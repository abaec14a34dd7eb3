source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$::env(BLOCK)/setup.tcl

read_db $::env(STAGE_IN)
read_slow_libraries $macro_masters
read_sdc constraints/$block_name.$::env(MODE).sdc
apply_block_settings
estimate_parasitics -placement

check_constraints
puts "wns: [format %.1f [worst_slack -max]] ps, tns: [format %.1f [total_negative_slack -max]] ps in $::env(MODE)"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
