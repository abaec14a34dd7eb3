source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/wfp_top/setup.tcl

read_db $::env(STAGE_IN)
read_top_corner_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
apply_top_settings
set_propagated_clock [all_clocks]
set stage_out $::env(STAGE_OUT)

cap_rail_vias

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# the overflow left here is recorded in the congestion report, and the detailed router is left to clear it
global_route -congestion_report_file ${stage_out}_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "route: global %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

# repair on the global routes, by sizes and hold buffers only. With buffering, setup and design repair placed
# their buffers at the top of the vertical channel, where the partition crossings leave it, and raised the global
# routing overflow from 7,080 to 68,000 tracks, which the detailed router could not clear.
global_route -start_incremental
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_size_down
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file ${stage_out}_congestion_repaired.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "route: repaired %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
puts "route: tns [format %.1f [total_negative_slack -max]] ps"

# detailed route, stopped after ten passes so that a layout that does not converge ends with its markers
set route_iterations 10
detailed_route -output_drc ${stage_out}_drc.rpt -droute_end_iter $route_iterations -verbose 1
set antenna_violations [check_antennas -report_file ${stage_out}_antenna.rpt]
puts "route: $antenna_violations antenna violations"

# fill
filler_placement $fill_cells
global_connect
detailed_route -check_only -output_drc ${stage_out}_drc_filled.rpt

check_macro_placement $macro_orientations
check_supplies $supply_nets
check_tree_constraints
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal: $message"
}
report_design_area
save_stage $::env(STAGE_OUT)

# routed timing, after the database is saved because extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file [platform_file rcx_patterns.rules]
foreach corner {slow fast} {
  puts [format "wns: routed %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
puts "wns: routed tns [format %.1f [total_negative_slack -max]] ps"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
