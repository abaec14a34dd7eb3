source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/wfp_top/setup.tcl

# ECO on the routed top: timing repair by cell sizes on the extracted wires, the rewiring of the nets whose cells
# changed, and more passes of the detailed router over what the routing stage left, ahead of fill.
read_db $::env(STAGE_IN)
read_top_corner_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
apply_top_settings
set_propagated_clock [all_clocks]
set stage_out $::env(STAGE_OUT)
set block [ord::get_db_block]

proc report_stage_slack {label} {
  foreach corner {slow fast} {
    puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $label $corner [worst_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
  puts [format "eco: %s tns %.1f ps" $label [total_negative_slack -max]]
}

# master and origin of every cell, to find the cells that the repair changes or moves
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $states
}

extract_parasitics -for_timing -ext_model_file [platform_file rcx_patterns.rules]
report_stage_slack extracted
report_checks -path_delay max -corner slow -group_path_count 5 -format end

remove_fillers
global_route -start_incremental
set before [cell_states]

# slew against the sign-off bar of 320 ps, with room for the difference between the two extractions. The driver of
# each pin over the bar takes the next drive of its kind, or a buffer where it has none. A design repair here
# buffered 1,700 nets that cross the partitions, took setup from -8 to -130 ps and left 5,500 router markers.
set_max_transition $eco_max_slew [current_design]
set library_cells [lsort -unique [lmap cell [get_lib_cells *] { get_name $cell }]]
for {set round 0} {$round < 2} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin_name]] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set resized 0
  foreach instance [dict keys $drivers] {
    if {[string match clk* $instance] || [string match *trunk* $instance] || [string match pclk_delay* $instance]} {
      continue
    }
    set master [get_name [get_lib_cells -of_objects [get_cells $instance]]]
    set choice ""
    set choice_drive 1000
    if {![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> kind drive fast suffix]} {
      set kind ""
    }
    foreach candidate [expr {$kind eq "" ? {} : $library_cells}] {
      if {[regexp "^[string map {. \\.} $kind]x(\\d+)f?_$suffix\$" $candidate -> other] && $other > $drive \
          && $other < $choice_drive} {
        set choice $candidate
        set choice_drive $other
      }
    }
    if {$choice ne ""} {
      set failed [catch {replace_cell [get_cells $instance] [lindex [get_lib_cells */$choice] 0]} message]
    } else {
      set output [get_pins -of_objects [get_cells $instance] -filter "direction == output"]
      set failed [catch {insert_buffer -buffer_cell $eco_slew_buffer -net [get_nets -of_objects [lindex $output 0]] \
        -buffer_name slew_buffer -net_name slew_net} message]
    }
    if {$failed} {
      puts "eco: $instance left as it is: $message"
      continue
    }
    incr resized
  }
  puts "eco: slew round $round, [dict size $drivers] drivers over $eco_max_slew ps, $resized resized or buffered"
  if {!$resized} {
    break
  }
}

# sizes only: the routing stage's record shows that inserted buffers crowd the top of the vertical channel. The
# margin covers the difference between this extraction and sign-off's.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_size_down -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# every net on a cell that is new, resized or moved loses its wires and is routed again
set touched_nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {$changed}] cells changed or moved, [dict size $touched_nets] nets to route again"
global_route -end_incremental -congestion_report_file ${stage_out}_congestion.rpt

detailed_route -output_drc ${stage_out}_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
set antenna_violations [check_antennas -report_file ${stage_out}_antenna.rpt]
puts "eco: $antenna_violations antenna violations"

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
save_stage $stage_out

extract_parasitics -for_timing -ext_model_file [platform_file rcx_patterns.rules]
report_stage_slack routed
foreach corner {slow fast} {
  puts [format "wns: eco %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
