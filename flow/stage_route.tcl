source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/routed.tcl
source flow/$::env(BLOCK)/setup.tcl

read_db $::env(STAGE_IN)
read_corner_libraries {slow fast} $macro_masters
set ::clock_tree_built 1
read_sdc constraints/$block_name.sdc
apply_block_settings
set_propagated_clock [all_clocks]

source flow/$::env(BLOCK)/route.tcl

close_routed_stage route $::env(STAGE_OUT) check_constraints

# routed timing, after the database is saved because extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file [platform_file rcx_patterns.rules]
foreach corner {slow fast} {
  puts [format "wns: routed %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
