set stage_out $::env(STAGE_OUT)

# the line buffer's M4 pins are 24 nm squares with its supply bars 24 nm inside them. A via dropped from M5
# onto such a pin reaches the bars, so M5 over the pin column is closed while routing and the pins are entered
# on M4 from outside.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set pin_column_blocks {}
foreach macro [block_macros] {
  if {[[$macro getMaster] getName] ni $pin_column_masters} {
    continue
  }
  set macro_box [$macro getBBox]
  set left [$macro_box xMax]
  set right [$macro_box xMin]
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
  }
  set reach [expr {round(0.076 * $dbu)}]
  set left [expr {max([$macro_box xMin], $left - $reach)}]
  set right [expr {min([$macro_box xMax], $right + $reach)}]
  lappend pin_column_blocks [odb::dbObstruction_create [ord::get_db_block] $m5 $left [$macro_box yMin] $right [$macro_box yMax]]
}

cap_rail_vias

# global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file ${stage_out}_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "route: global %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

# repair on the global routes
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "route: repaired %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

# detailed route
detailed_route -output_drc ${stage_out}_drc.rpt -verbose 1
foreach block $pin_column_blocks {
  odb::dbObstruction_destroy $block
}
