source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/routed.tcl
source flow/wfp_top/setup.tcl

global_route_setup
set stage_out $::env(STAGE_OUT)

# global route
global_route -congestion_report_file ${stage_out}_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "route: global %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

# repair on the global routes: slew drivers, then setup by sizes and hold. With buffering, setup and design repair
# placed their buffers at the top of the vertical channel, where the partition crossings leave it, and raised the
# global routing overflow from 7,080 to 68,000 tracks, which the detailed router could not clear.
repeat_crossing_nets route $route_max_slew $eco_slew_buffer route_crossing
repair_slew_drivers route $route_max_slew $eco_slew_buffer route_slew
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_size_down
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The repaired netlist is routed anew: routed incrementally, the resized cells' nets took the overflow from 75 to
# 295 tracks, and a new route left 75.
global_route -congestion_report_file ${stage_out}_congestion_repaired.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "route: repaired %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
puts "route: tns [format %.1f [total_negative_slack -max]] ps"
# What is left over the adjusted capacity, all of it within the tracks there, is recorded for the detailed router
set overflow [congestion_edges ${stage_out}_congestion_repaired.rpt]
puts "route: $overflow gcell edges over capacity after the repairs"

# detailed route, stopped after ten passes so that a layout that does not converge ends with its markers
set route_iterations 10
detailed_route -output_drc ${stage_out}_drc.rpt -droute_end_iter $route_iterations -verbose 1
close_routed_stage route $stage_out check_tree_constraints

# routed timing, after the database is saved because extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file [platform_file rcx_patterns.rules]
foreach corner {slow fast} {
  puts [format "wns: routed %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
puts "wns: routed tns [format %.1f [total_negative_slack -max]] ps"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
