source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/wfp_top/setup.tcl

read_db $::env(STAGE_IN)
read_top_corner_libraries {slow fast}
read_sdc $::env(SDC)
apply_top_settings

# clock wires are estimated on M5, whose resistance is about a third of the platform's figure, where the router
# does not estimate from the extraction rules
set_wire_rc -clock -layer M5
estimates_follow_extraction

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set crossing [held_crossing_nets]

# trunk: clk enters at the foot of the vertical channel and three buffers carry it up the channel to the crossing
# of the two channels, where the tree starts. They are fixed and kept out of the tree builder's reach, which would
# otherwise move the tree's root west of the crossing towards the mass of the west strip's registers.
set port_box [[$block findBTerm clk] getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set part_boxes [lmap part [macros_of_master $partition_master] { $part getBBox }]
set crossing_y [expr {([[lindex $part_boxes 0] yMin] + [[lindex $part_boxes 2] yMax]) / 2.0 / $dbu}]
set foot_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 2.0}]
set trunk_net [get_nets clk]
set trunk_buffers {}
foreach {name y} [list trunk_foot $foot_y trunk_middle [expr {($foot_y + $crossing_y) / 2}] trunk_centre $crossing_y] {
  set buffer [insert_buffer -buffer_cell $trunk_buffer -net $trunk_net -location [list $trunk_x $y] \
    -buffer_name $name -net_name $name]
  lappend trunk_buffers $buffer
  set trunk_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  puts [format "clock: %s at %.2f %.2f" [get_full_name $buffer] $trunk_x $y]
}

# The west strip's sinks hang on a trunk buffer of their own at the west end of the horizontal channel, so that
# their tree starts beside them and its wire from the crossing runs along the channel. Left to the tree builder, a
# later netlist had the west strip fed from the vertical channel by two wires of about 140 um across partitions 0
# and 2, and at FF the registers behind them trailed the south strip's by 133 ps.
set west_box [lindex [[$block findRegion west] getBoundaries] 0]
set west_x [expr {[$west_box xMax] / double($dbu) - 2.0}]
set west_loads {}
foreach iterm [[$block findNet [get_full_name $trunk_net]] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[strip_at [$iterm getInst]] eq "west"} {
    lappend west_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set west_buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $west_loads \
  -location [list $west_x $crossing_y] -buffer_name trunk_west -net_name trunk_west]
puts [format "clock: %s at %.2f %.2f, %d sinks of the west strip" [get_full_name $west_buffer] $west_x $crossing_y \
  [llength $west_loads]]
detailed_placement
foreach buffer $trunk_buffers {
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
  set_dont_touch $buffer
  [$block findInst [get_full_name $buffer]] setPlacementStatus FIRM
}
set_dont_touch $west_buffer
[$block findInst [get_full_name $west_buffer]] setPlacementStatus FIRM

# tree below the crossing, to the four partition pins, the pointer macros and every register and gate of the top;
# the partitions' insertion delay comes from their timing views
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -distance_between_buffers $clock_buffer_distance
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the cell that drives a net, and the one that drives a cell's clock input (CLK, or A on a buffer), or "" at a port
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_source {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {CLK A}} {
      return [clock_driver [$iterm getNet]]
    }
  }
  return ""
}

# branches of the tree, by the cell that the crossing drives, with the clk registers of the top below each
proc tree_branches {centre_net} {
  set roots {}
  foreach iterm [$centre_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots [[$iterm getInst] getName]
    }
  }
  set branch_of [dict create]
  set branches [dict create]
  foreach pin [top_register_clock_pins clk] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set path {}
    set root ""
    while {$root eq "" && [llength $path] < 40} {
      set name [$inst getName]
      if {[dict exists $branch_of $name]} {
        set root [dict get $branch_of $name]
        break
      }
      lappend path $name
      if {$name in $roots} {
        set root $name
        break
      }
      set driver [clock_source $inst]
      if {$driver eq ""} {
        break
      }
      set inst $driver
    }
    foreach name $path {
      dict set branch_of $name $root
    }
    if {$root ne ""} {
      dict lappend branches $root $pin
    }
  }
  return $branches
}

# Branches are counted from the tree's first split, at the crossing or a cell or two below it. The south strip's
# branch comes back down the channel from there and, with repeaters on it, ended 40 ps after the rest in a trial
# of run top-a. Where it is the latest, it is taken from the middle of the trunk instead. Then every branch is
# delayed, one buffer at a time beside its first cell, until it meets the latest.
set middle_net [[[$block findInst [get_full_name [lindex $trunk_buffers 1]]] findITerm Y] getNet]
set split_net [[[$block findInst [get_full_name [lindex $trunk_buffers 2]]] findITerm Y] getNet]
set branches [tree_branches $split_net]
for {set level 0} {$level < 4 && [dict size $branches] == 1} {incr level} {
  set split_net [[[$block findInst [lindex [dict keys $branches] 0]] findITerm Y] getNet]
  set branches [tree_branches $split_net]
}
set means [dict create]
set south_root ""
set south_count 0
dict for {root pins} $branches {
  dict set means $root [mean_rise_latency $pins slow]
  set count 0
  foreach pin $pins {
    if {[strip_of [get_full_name $pin]] eq "south"} {
      incr count
    }
  }
  if {$count > $south_count} {
    set south_root $root
    set south_count $count
  }
}
set others [dict values [dict remove $means $south_root]]
unset_dont_touch [get_nets [$middle_net getName]]
if {$south_root ne "" && [llength $others]
    && [dict get $means $south_root] - [tcl::mathfunc::max {*}$others] > $branch_balance} {
  foreach iterm [[$block findInst $south_root] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $split_net} {
      $iterm disconnect
      $iterm connect $middle_net
    }
  }
  puts "clock: $south_root, the south strip's branch, taken from the middle of the trunk"
  estimate_parasitics -placement
}
for {set round 0} {$round < 6} {incr round} {
  set means [dict create]
  dict for {root pins} $branches {
    dict set means $root [mean_rise_latency $pins slow]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set early {}
  dict for {root mean} $means {
    puts [format "clock: branch %s, %d registers at %.1f ps on average" $root [llength [dict get $branches $root]] $mean]
    if {$latest - $mean > $branch_balance} {
      lappend early $root
    }
  }
  if {![llength $early]} {
    break
  }
  foreach root $early {
    set inst [$block findInst $root]
    set input [lindex [get_pins -of_objects [get_cells $root] -filter "direction == input"] 0]
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell $branch_delay_buffer -load_pins $input \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_branch \
      -net_name clknet_branch]
    set_dont_touch $buffer
  }
  detailed_placement
  estimate_parasitics -placement
}
set_dont_touch [get_nets [$middle_net getName]]

# The tree builder clocked some gates from a cluster far along their strip: in run top-d two of the merge's gates took
# their clock from a buffer 94 um west of them, and their registers ended 40 ps after those of the gates beside them,
# the latest of the die. A gate whose clock and registers both trail those of a nearby gate by the balance is moved
# to that gate's clock net.
proc gate_of_register {inst} {
  for {set level 0} {$level < 30} {incr level} {
    set driver [clock_source $inst]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set inst $driver
  }
  return ""
}

set gate_registers [dict create]
foreach pin [top_register_clock_pins clk] {
  set gate [gate_of_register [$block findInst [get_full_name [get_cells -of_objects $pin]]]]
  set latency [rise_latency $pin slow]
  if {$gate ne "" && $latency ne ""} {
    dict lappend gate_registers [$gate getName] $latency
  }
}
set gates [lmap name [dict keys $gate_registers] { $block findInst $name }]
set gate_clock [dict create]
set gate_mean [dict create]
foreach gate $gates {
  set name [$gate getName]
  dict set gate_clock $name [rise_latency [get_pins $name/CLK] slow]
  set latencies [dict get $gate_registers $name]
  dict set gate_mean $name [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}
foreach gate $gates {
  set name [$gate getName]
  lassign [$gate getLocation] x y
  set nearest ""
  set nearest_distance [expr {$gate_move_distance * $dbu}]
  foreach other $gates {
    set other_name [$other getName]
    if {$other eq $gate || [dict get $gate_clock $other_name] > [dict get $gate_clock $name] - $gate_balance ||
        [dict get $gate_mean $other_name] > [dict get $gate_mean $name] - $gate_balance} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set old_net [$clock_pin getNet]
  set new_net [[$nearest findITerm CLK] getNet]
  $clock_pin disconnect
  $clock_pin connect $new_net
  puts [format "clock: gate %s, registers at %.1f ps, moved to %s beside %s, registers at %.1f ps" $name \
    [dict get $gate_mean $name] [$new_net getName] [$nearest getName] [dict get $gate_mean [$nearest getName]]]
  if {[llength [$old_net getITerms]] == 1} {
    set old_driver [clock_driver $old_net]
    puts "clock: [$old_driver getName] drives nothing now and is removed"
    odb::dbInst_destroy $old_driver
    odb::dbNet_destroy $old_net
  }
}
estimate_parasitics -placement

# Leaves whose registers lead the latest by more than the window are delayed, one buffer ahead of the leaf's driver
# each round, so that the spread of the top's own registers stays within the window at the slow corner.
for {set round 0} {$round < 3} {incr round} {
  set leaves [dict create]
  set latest 0
  foreach pin [top_register_clock_pins clk] {
    set latency [rise_latency $pin slow]
    if {$latency eq ""} {
      continue
    }
    set name [[[$block findITerm [get_full_name $pin]] getNet] getName]
    if {![dict exists $leaves $name] || $latency < [dict get $leaves $name]} {
      dict set leaves $name $latency
    }
    set latest [expr {max($latest, $latency)}]
  }
  set floor [expr {$latest - $leaf_window}]
  set early 0
  dict for {name earliest} $leaves {
    if {$earliest >= $floor} {
      continue
    }
    set driver [clock_driver [$block findNet $name]]
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    lassign [$driver getLocation] x y
    if {[catch {insert_buffer -buffer_cell $leaf_delay_buffer -load_pins [get_pins [$driver getName]/$input] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_leaf \
        -net_name clknet_leaf_delay} buffer]} {
      puts "clock: leaf $name not delayed: $buffer"
      continue
    }
    set_dont_touch $buffer
    incr early
  }
  puts [format "clock: latest register at %.1f ps, %d leaves under %.1f ps delayed" $latest $early $floor]
  if {!$early} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# the tree builder gives each partition pin its view's latest insertion, so the partitions' flops end up early
# against the top's registers by half their own spread. Each pin is delayed instead, one buffer at a time beside it,
# until the middle of its view's insertion meets the top's mean arrival at the slow corner.
set view [open $::env(PARTITION_VIEWS)/${partition_master}_slow.lib]
set view_text [read $view]
close $view
set insertion {}
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\S+\) \{\s*values\("([0-9.]+)} $kind]
  if {![regexp $pattern $view_text -> value]} {
    flow_fail "the partition's slow view has no ${kind}_clock_tree_path"
  }
  lappend insertion $value
}
set insertion_middle [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
set register_pins [concat [top_register_clock_pins clk] [top_register_clock_pins pclk]]
set part_pins [lmap part [macros_of_master $partition_master] { get_pins [$part getName]/clk }]
for {set round 0} {$round < 4} {incr round} {
  set mean [mean_rise_latency $register_pins slow]
  set target [expr {$mean - $insertion_middle}]
  puts [format "clock: top registers at %.1f ps on average, partition pins aimed at %.1f ps" $mean $target]
  set early {}
  foreach pin $part_pins {
    set latency [rise_latency $pin slow]
    puts [format "clock: %s at %.1f ps" [get_full_name $pin] $latency]
    if {$target - $latency > $partition_balance} {
      lappend early $pin
    }
  }
  if {![llength $early]} {
    break
  }
  foreach pin $early {
    set box [[$block findITerm [get_full_name $pin]] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set buffer [insert_buffer -buffer_cell $partition_delay_buffer -load_pins $pin -location $location \
      -buffer_name clkbuf_partition -net_name clknet_partition]
    set_dont_touch $buffer
  }
  detailed_placement
  estimate_parasitics -placement
}

# In shift the tester drives clk and pclk from one source and each chain passes from clk flops to pclk flops, so
# the small pclk tree is delayed at its root, one buffer at a time, until its registers meet the top's clk registers
# at the slow corner. Left alone, they led them by 370 ps and every crossing missed hold in shift. The delay cells
# share the tree's threshold voltage so that the two trees track over the corners: with RVT cells balanced at SS,
# the pclk registers led at FF by 80 ps in run top-d, and scan_out[3], which a pclk register drives, read -16.9 ps
# of hold there in flat timing.
set clk_mean [mean_rise_latency [top_register_clock_pins clk] slow]
set apb_pins [top_register_clock_pins pclk]
set apb_port_box [[$block findBTerm pclk] getBBox]
set apb_location [list [expr {[$apb_port_box xMax] / double($dbu) + 3.0}] \
  [expr {([$apb_port_box yMin] + [$apb_port_box yMax]) / 2.0 / $dbu}]]
for {set index 0} {$index < 40} {incr index} {
  set apb_mean [mean_rise_latency $apb_pins slow]
  puts [format "clock: pclk registers at %.1f ps on average, clk registers at %.1f ps" $apb_mean $clk_mean]
  if {$clk_mean - $apb_mean < $apb_delay_step / 2.0} {
    break
  }
  set buffer [insert_buffer -buffer_cell $apb_delay_buffer -net [get_nets pclk] -location $apb_location \
    -buffer_name pclk_delay_$index -net_name pclk_delay_$index]
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  detailed_placement
  estimate_parasitics -placement
}
if {$clk_mean - $apb_mean >= $apb_delay_step / 2.0} {
  flow_fail [format "pclk registers still %.1f ps ahead of clk registers" [expr {$clk_mean - $apb_mean}]]
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# sizes only go up and no threshold voltage is swapped here. Unbounded, the setup repair resized 14,000 cells for
# area, 9,000 of them to RVT, to mend a 22 ps miss, and ended with less slack than this.
repair_timing -setup -skip_vt_swap -skip_size_down
hold_crossing_nets $crossing 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

check_macro_placement $macro_orientations
check_supplies $supply_nets
check_tree_constraints
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal: $message"
}

# insertion by unit at the slow corner, and its extremes at both
set units [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  set instance [lindex [split [get_full_name $pin] /] 0]
  regsub {[.\[].*} $instance {} unit
  set latency [rise_latency $pin slow]
  if {$latency ne ""} {
    dict lappend units $unit $latency
  }
}
dict for {unit values} $units {
  set values [lsort -real $values]
  puts [format "clock: slow %-24s %5d pins %6.1f to %6.1f ps" $unit [llength $values] [lindex $values 0] \
    [lindex $values end]]
}
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
}
report_design_area
foreach corner {slow fast} {
  puts [format "wns: %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
puts "wns: tns [format %.1f [total_negative_slack -max]] ps"
save_stage $::env(STAGE_OUT)
