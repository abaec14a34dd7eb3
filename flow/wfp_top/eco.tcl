source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/routed.tcl
source flow/wfp_top/setup.tcl

# ECO on the routed top: what the route stage's repairs left, judged on the extracted wires. Only new and resized
# cells move, and only their nets are routed again.
read_db $::env(STAGE_IN)
read_top_corner_libraries {slow fast}
set ::clock_tree_built 1

# The port budgets count from the tree's mean arrival, so the constraints are read after extraction. Read before
# it, in run top-a, they named a register 28 ps earlier than sign-off's, and one input path read 20 ps better.
extract_parasitics -for_timing -ext_model_file [platform_file rcx_patterns.rules]
read_sdc $::env(SDC)
apply_top_settings
set_propagated_clock [all_clocks]
set stage_out $::env(STAGE_OUT)

proc report_eco_slack {label} {
  foreach corner {slow fast} {
    puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $label $corner [worst_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
  puts [format "eco: %s tns %.1f ps" $label [total_negative_slack -max]]
}

report_eco_slack extracted
report_checks -path_delay max -corner slow -group_path_count 10 -format end
remove_fillers
global_route -start_incremental
set before [cell_states]

# slew, setup by sizes, hold
repeat_crossing_nets eco $eco_max_slew $eco_slew_buffer eco_crossing
repair_slew_drivers eco $eco_max_slew $eco_slew_buffer eco_slew
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_size_down -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin
report_eco_slack repaired
place_and_route_changed eco $before $stage_out 0 $eco_route_iterations

# Nets routed again can come out longer, and a buffer is resized one step a round, so slew is checked again on
# the new wires until none is over the bar, four times at most.
for {set pass 1} {$pass <= $eco_slew_passes} {incr pass} {
  extract_parasitics -for_timing -ext_model_file [platform_file rcx_patterns.rules]
  report_eco_slack "routed, pass [expr {$pass - 1}],"
  global_route -start_incremental
  set before [cell_states]
  set repaired [repeat_crossing_nets eco $eco_max_slew $eco_slew_buffer eco_crossing$pass]
  incr repaired [repair_slew_drivers eco $eco_max_slew $eco_slew_buffer eco_slew$pass]
  if {!$repaired} {
    global_route -end_incremental
    break
  }
  place_and_route_changed eco $before $stage_out $pass $eco_route_iterations
}
close_routed_stage eco $stage_out check_tree_constraints

# routed timing and slew, after the database is saved because extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file [platform_file rcx_patterns.rules]
set_max_transition 320 [current_design]
report_check_types -max_slew -violators
foreach corner {slow fast} {
  puts [format "wns: eco %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
puts [format "wns: eco tns %.1f ps" [total_negative_slack -max]]
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
