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
set stage_out $::env(STAGE_OUT)
read_open_parasitics $stage_out extracted
read_sdc $::env(SDC)
apply_top_settings
set_propagated_clock [all_clocks]

proc report_eco_slack {label} {
  foreach corner {slow fast} {
    puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $label $corner [worst_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
  puts [format "eco: %s tns %.1f ps" $label [total_negative_slack -max]]
}

report_eco_slack extracted
report_checks -path_delay max -corner slow -group_path_count 10 -format end

# A port buffer behind which the route stage's repairs put another buffer no longer drives its port: that buffer
# does. It is then a repeater on the port's wire like any other, and the repairs may size it.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match port_buffer_* [$inst getName]] && ![string match port_output_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && ![llength [$net getBTerms]] && [$inst isDoNotTouch]} {
    unset_dont_touch [get_cells [$inst getName]]
    incr released
  }
}
puts "eco: $released port buffers no longer drive their ports and may be sized"

proc worst_output_slack {} {
  set worst 1e30
  foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Every output budget moved by margin ps (negative to move it back), in place. Each output has one budget a side,
# against one clock edge and one reference register; set again without -add_delay, it takes the new value, where
# -add_delay would keep the larger. The worst output slack must move by the margin, or the flow stops.
proc shift_output_budgets {margin} {
  set file $::env(STAGE_OUT)_budgets.sdc
  write_sdc -no_timestamp $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set before [worst_output_slack]
  set budgets {}
  foreach line $lines {
    if {![regexp {^set_output_delay ([-0-9.e]+) (.*-max .*(\[get_ports \{[^\}]*\}\]))$} $line -> value rest port]} {
      continue
    }
    if {[dict exists $budgets $port]} {
      flow_fail "$port has more than one output budget"
    }
    dict set budgets $port [list $value [string map {{-add_delay } {}} $rest]]
  }
  dict for {port budget} $budgets {
    lassign $budget value rest
    eval set_output_delay [expr {$value + $margin}] $rest
  }
  set after [worst_output_slack]
  puts [format "eco: %d output budgets moved by %.1f ps, worst output slack %.1f ps to %.1f ps" [dict size $budgets] \
    $margin $before $after]
  if {![dict size $budgets] || abs($before - $after - $margin) > 0.5} {
    flow_fail "the output budgets did not move by $margin ps"
  }
}

# An output's port buffer was sized for the port's own load, but the placer can leave it far from its port, so
# that it drives the port's wire, directly or through the repairs' repeaters, which were sized for slew alone. So
# where an output misses the aim, each buffer between it and its logic, from the port back, takes the size of its
# kind in its own threshold voltage that gives the cell driving it the best slack; a size must gain more than
# 0.05 ps to replace the present one. A kept buffer is kept again at its new size. Returns the number resized.
proc size_output_repeaters {kinds aim} {
  set repeaters [dict create]
  foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {$slack eq "" || $slack >= $aim} {
      continue
    }
    set net [get_nets -of_objects $port]
    while {[llength $net] == 1} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {![regexp {^BUFx\d+f?_ASAP7_75t_[A-Z]+$} [get_property $cell ref_name]] || [string match clk* $name] ||
          [string match *trunk* $name] || [dict exists $repeaters $name]} {
        break
      }
      dict set repeaters $name $driver
      set net [get_nets -of_objects [get_pins $name/A]]
    }
  }
  set block [ord::get_db_block]
  set resized 0
  foreach name [dict keys $repeaters] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set kept [$inst isDoNotTouch]
    if {$kept} {
      unset_dont_touch [get_cells $name]
    }
    set best $master
    set best_slack [get_property $driver slack_max]
    set first_slack $best_slack
    foreach kind $kinds {
      set size ${kind}_ASAP7_75t_$vt
      set cell [lindex [get_lib_cells -quiet */$size] 0]
      if {$size eq $master || $cell eq ""} {
        continue
      }
      replace_cell [get_cells $name] $cell
      set slack [get_property $driver slack_max]
      if {$slack > $best_slack + 0.05} {
        set best $size
        set best_slack $slack
      }
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$best] 0]
    if {$kept} {
      set_dont_touch [get_cells $name]
    }
    if {$best ne $master} {
      puts [format "eco: %s %s to %s, slack before it %.1f ps to %.1f ps" $name $master $best $first_slack $best_slack]
      incr resized
    }
  }
  puts "eco: [dict size $repeaters] buffers on outputs under the aim, $resized resized"
  return $resized
}

remove_fillers
global_route -start_incremental
set before [cell_states]

# slew, setup by sizes, hold; setup aims the output ports' paths further, for the reason in setup.tcl
repeat_crossing_nets eco $eco_max_slew $eco_slew_buffer eco_crossing
repair_slew_drivers eco $eco_max_slew $eco_slew_buffer eco_slew
shift_output_budgets $eco_port_margin
size_output_repeaters $eco_port_buffer_kinds $eco_setup_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_size_down -skip_vt_swap
shift_output_budgets [expr {-$eco_port_margin}]
repair_timing -hold -hold_margin $hold_margin
report_eco_slack repaired
place_and_route_changed eco $before $stage_out 0 $eco_route_iterations

# Nets routed again can come out longer, and a buffer is resized one step a round, so slew and the outputs' buffers
# are checked again on the new wires until none is over the bar or under the aim, four times at most.
for {set pass 1} {$pass <= $eco_slew_passes} {incr pass} {
  read_open_parasitics $stage_out pass$pass
  report_eco_slack "routed, pass [expr {$pass - 1}],"
  global_route -start_incremental
  set before [cell_states]
  set repaired [repeat_crossing_nets eco $eco_max_slew $eco_slew_buffer eco_crossing$pass]
  incr repaired [repair_slew_drivers eco $eco_max_slew $eco_slew_buffer eco_slew$pass]
  shift_output_budgets $eco_port_margin
  incr repaired [size_output_repeaters $eco_port_buffer_kinds $eco_setup_margin]
  shift_output_budgets [expr {-$eco_port_margin}]
  if {!$repaired} {
    global_route -end_incremental
    break
  }
  place_and_route_changed eco $before $stage_out $pass $eco_route_iterations
}
close_routed_stage eco $stage_out check_tree_constraints

# routed timing and slew, after the database is saved
read_open_parasitics $stage_out final
set_max_transition 320 [current_design]
report_check_types -max_slew -violators
foreach corner {slow fast} {
  puts [format "wns: eco %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
puts [format "wns: eco tns %.1f ps" [total_negative_slack -max]]
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
