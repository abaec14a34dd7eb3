set block_name wfp_top
set macro_masters {fakeram7_256x32}
set partition_master wfp_part
set supply_nets {VDD VSS}
set barred_cells {DFFHQx4_* DFFL* DHL* DLL* *xp*_ASAP7_* *x1p*_ASAP7_*}
set signal_layers M2-M7
set clock_layers M4-M7

# floorplan
set site asap7sc7p5t
set core_margin 2.16
# the vertical channel carries the south row's beats and row words to the north strip, and its routes ran over
# capacity in run top-s2, so it takes the width up to the 12 um bar on the 0.432 um grid; the horizontal one stays
# at five rows
set vertical_channel_width 11.664
set horizontal_channel_width 10.8
set block_halo 1.08
set strip_utilization 0.50
# The share of a strip's signal tracks that its leaving signals may take along it; the strip's own nets take the
# rest. At 0.4 the north strip of run top-m came out 41.0 um for 1,943 leaving signals and its global route ran
# over capacity on 113 gcell edges, all in that strip, where the response windows had added 11% to its cells; at
# 47.5 um for 2,309 (release 1.1) it had 6. 0.33 gives top-m's netlist release 1.1's strips again.
set track_share 0.33
set strip_minimum 4.32
set macro_orientations {R0 MY}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# strips by unit instance; the top's own glue logic goes with its neighbours
set strip_units {
  north {u_slice_rsp0 u_slice_rsp1 u_slice_rsp2 u_slice_rsp3 u_xbar g_slice_reset*}
  south {u_merge u_south_reset_sync}
  west  {u_walker u_cmd_queue u_ptr_buffer u_apb_slave u_regs u_bist_ctrl u_core_reset_sync u_apb_reset_sync
         u_core_reset_pclk_sync}
}

# partitions: north-west, north-east, south-west, south-east
set partition_slots {
  u_part0 {west north R0}
  u_part1 {east north MY}
  u_part2 {west south R0}
  u_part3 {east south MY}
}

# power grid
set rail_width 0.018
# In the strips and channels the rails reach the grid through M3 straps, and M3 reaches the M6 straps through one
# row of cuts. Stacked straight up to M5 straps at a 2.16 um pitch, as before, the rails put via pads on M2 and M4
# beside every rail at every strap, across the horizontal routes, and those stacks held 45 of the 52 tracks of the
# route stage's first global-route overflow in run top-f (runs/top_f_route.rst). The strips' cells dropped at most
# 1.25% in run top-h, on VDD beside the upper pointer macro, and 1.64% with this grid (run top-i), under the 2.0%
# bar; the top's worst drop, 1.75% on VSS, is at the partitions' pins, which the M7 straps feed.
set strap_m3 {width 0.09 spacing 0.072 pitch 4.32 offset 1.08}
set rail_strap_cut_rows 1
# M5 straps stand over the pointer macros alone, for their M4 supply pins
set strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.08}
set strap_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 2.16}
set strap_m7 {width 0.544 spacing 0.544 pitch 10.8 offset 2.7}
# M8 and M9 carry no signals, so they take their widest straps for the VSS drop of 2.10% in run
# top-s3. The straps keep their centres, which the bump sources name.
set strap_m8 {width 2.0 spacing 1.2 pitch 6.4 offset 1.6}
set strap_m9 {width 2.0 spacing 1.2 pitch 6.4 offset 1.6}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_segments 8
# the reset synchronizers keep their asynchronous flops out of the chains
set scan_exceptions {*_reset_sync.* *_reset_pclk_sync.*}
set first_stage_patterns {*sync.stage1*}

# placement
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_R

# clock tree
set trunk_buffer BUFx16f_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 50
set clock_max_skew 40
# Long tree nets read far slower on the global routes than on the placed estimate: in the first try of run top-a,
# the 230 um net from the channel crossing to the west strip's branch added 85 ps there. Repeaters at most 60 um
# apart keep the tree's balance from placement to routing.
set clock_buffer_distance 60
set partition_balance 15
set branch_balance 12
set branch_delay_buffer BUFx8_ASAP7_75t_L
set partition_delay_buffer BUFx8_ASAP7_75t_L
set gate_move_distance 20
set gate_balance 20
set leaf_window 50
set leaf_delay_buffer BUFx4_ASAP7_75t_L
set apb_delay_buffer BUFx4_ASAP7_75t_L
set apb_delay_step 25
set hold_margin 10

# routing
# M6 and M7 hold no cell pins, so the detailed router needs less room kept free there; at 0.25 the crossbar's
# horizontal traffic in the north strip overflowed M4 where M6 had tracks left
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10 M7 0.10}

# repairs on the global routes and on the extracted wires; doc/plan.rst derives the bars and margins
set route_max_slew 280
set eco_max_slew 300
set eco_slew_buffer BUFx4_ASAP7_75t_R
set eco_slew_passes 4
set eco_setup_margin 10
# The flat check, and any timer that counts an output budget from its reference register's early arrival with credit
# only for the clock path that the register shares with the launching one, counts it from sign-off's reference
# register, which the flow cannot know before sign-off. In run top-i, that register shared only the trunk with the
# launching register of slc3_req_tag[0], and the budget there came 27.0 ps earlier than from the flow's own; sign-off's
# extraction read that port's long wire 15.1 ps slower. With the 10 ps above, the output ports' paths aim 45 ps past
# the bar, over those 42.1 ps.
set eco_port_margin 35
# the buffer sizes that the buffers on an output's path may take where it misses, each in its own threshold voltage
set eco_port_buffer_kinds {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}
set eco_route_iterations 30
# a buffer that a repair adds is aimed at a free gap within this many um of its place, and a repaired cell that
# legalization still moves further than the limit stops the flow
set repair_reach 20.0
set repair_move_limit 10.0
set fill_cells {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

proc strip_of {name} {
  foreach {strip units} $::strip_units {
    foreach unit $units {
      if {[string match $unit.* $name]} {
        return $strip
      }
    }
  }
  return ""
}

# ports by edge, as the floorplan places them; all others are on the west edge
set port_sides {north {slc*} south {cmd_* tile_* clk}}

proc port_strip {bterm} {
  foreach {strip patterns} $::port_sides {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        return $strip
      }
    }
  }
  return west
}

# strip that holds the centre of a cell's box, or "" in a channel or over a partition
proc strip_at {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [$region getName]
      }
    }
  }
  return ""
}

# strips of the cells and ports on the nets of one cell, counted per strip
proc neighbour_strips {inst strip_of_inst fanout_limit} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {$fanout_limit && [$net getITermCount] > $fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $strip_of_inst $neighbour] && [dict get $strip_of_inst $neighbour] ne ""} {
        dict incr votes [dict get $strip_of_inst $neighbour]
      }
    }
    foreach bterm [$net getBTerms] {
      dict incr votes [port_strip $bterm]
    }
  }
  return $votes
}

# strip of every standard cell. Cells of a strip's units go by name; the top's own glue logic joins the strip that
# most of its neighbours (cells and ports) are in, with nets of many pins, such as resets, counted last. A placed cell
# of no unit, such as a buffer from repair, goes by where its centre stands, and a buffer or inverter in a channel or
# over a partition is a repeater and belongs to no strip. Any other cell found there, such as a tie cell that repair
# put beside its loads at a strip's edge, joins its neighbours' strip like glue logic. The placer can leave a strip's
# cell with its origin a few database units outside the strip's region, so the origin alone would take it for a
# repeater.
proc strip_assignment {} {
  set block [ord::get_db_block]
  set strip_of_inst [dict create]
  set open {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    set strip [strip_of [$inst getName]]
    if {$strip eq "" && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
      set strip [strip_at $inst]
      if {$strip ne "" || [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        dict set strip_of_inst $inst $strip
        continue
      }
    }
    if {$strip eq ""} {
      lappend open $inst
    } else {
      dict set strip_of_inst $inst $strip
    }
  }
  set fanout_limit 32
  while {[llength $open]} {
    set left {}
    set joined {}
    foreach inst $open {
      set votes [neighbour_strips $inst $strip_of_inst $fanout_limit]
      if {[dict size $votes] == 0} {
        lappend left $inst
        continue
      }
      set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
      lappend joined $inst [lindex $ranked 0]
    }
    if {[llength $left] == [llength $open]} {
      if {$fanout_limit == 0} {
        flow_fail "[llength $left] cells have no neighbour in any strip, such as [[lindex $left 0] getName]"
      }
      set fanout_limit 0
    }
    dict for {inst strip} $joined {
      dict set strip_of_inst $inst $strip
    }
    set open $left
  }
  return $strip_of_inst
}

# the placer closes a region that holds cells to all other cells, so every cell but the repeaters joins its strip
proc fill_strips {} {
  set block [ord::get_db_block]
  set counts [dict create north 0 south 0 west 0]
  set free 0
  dict for {inst strip} [strip_assignment] {
    if {$strip eq ""} {
      if {[$inst getRegion] ne "NULL"} {
        [$inst getRegion] removeInst $inst
      }
      incr free
      continue
    }
    set region [$block findRegion $strip]
    if {$region eq "NULL"} {
      flow_fail "no region for the $strip strip"
    }
    if {[$inst getRegion] ne $region} {
      if {[$inst getRegion] ne "NULL"} {
        [$inst getRegion] removeInst $inst
      }
      $region addInst $inst
    }
    dict incr counts $strip
  }
  puts "strips: north [dict get $counts north], south [dict get $counts south], west [dict get $counts west] cells,\
    $free repeaters free for the channels"
}

# libraries of a top stage: the kit, the pointer macros and the partition's abstract at the slow corner
proc read_top_libraries {} {
  read_slow_libraries $::macro_masters
  read_liberty $::env(PARTITION_LIB)
}

# every endpoint constrained once the port delays count from a reference pin. The router's timer then lists each
# input port that drives nothing (unused APB bits, cmd_ptr_addr[0]) as an unconstrained endpoint, which OpenSTA
# does not, so those ports alone are let pass.
proc check_tree_constraints {} {
  set unused {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getITermCount] == 0} {
      lappend unused [$bterm getName]
    }
  }
  sta::redirect_string_begin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock]
  set report [sta::redirect_string_end]
  set others {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {[string match "  *" $line] && $name ni $unused} {
      lappend others $name
    }
  }
  if {!$clean && [llength $others]} {
    puts $report
    flow_fail "unconstrained endpoints or unclocked registers"
  }
  puts "constraints: every endpoint constrained, [llength $unused] input ports drive nothing"
}

# libraries of the stages after placement: the kit, the pointer macros and the partition's own view at each corner
proc read_top_corner_libraries {corners} {
  read_corner_libraries $corners $::macro_masters
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scope $::env(PARTITION_VIEWS)/${::partition_master}_$corner.lib
  }
}

# the router's own extensions, where it has them
proc estimates_follow_extraction {} {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc apply_top_settings {} {
  apply_block_settings
  estimates_follow_extraction
}

# the clock-stage database made ready for a global route, as the route stage and its probes route it: libraries of
# both corners, the propagated tree, capped rail vias and each layer's reserve
proc global_route_setup {} {
  read_db $::env(STAGE_IN)
  read_top_corner_libraries {slow fast}
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  apply_top_settings
  set_propagated_clock [all_clocks]
  cap_rail_vias
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc open_top_stage {sdc} {
  read_db $::env(STAGE_IN)
  read_top_libraries
  read_sdc $sdc
  apply_top_settings
}

# latency of a rising clock edge at one pin, at one corner, in ps
proc rise_latency {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc mean_rise_latency {pins corner} {
  set latencies [lmap pin $pins { rise_latency $pin $corner }]
  set latencies [lsearch -all -inline -not -exact $latencies ""]
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# clock pins of the top's own registers on one clock, the partitions left out
proc top_register_clock_pins {clock} {
  set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"]
  return [lmap pin $pins { expr {[string match u_part* [get_full_name $pin]] ? [continue] : $pin} }]
}

# the line between the two partition rows, in database units
proc row_middle {partitions} {
  set middle 0.0
  foreach part $partitions {
    set box [$part getBBox]
    set middle [expr {$middle + ([$box yMin] + [$box yMax]) / 2.0 / [llength $partitions]}]
  }
  return $middle
}

# Nets that cross a partition row: a pin on a partition's edge that faces the horizontal channel, joined to a cell
# or port in the strip beyond the other row (the south row's beats from the north strip, the north row's row words
# to the south strip). Over a partition only M7 is open, and it runs north and south, so such a net crosses the row
# straight on M7 unless the repairs give it a repeater: one cannot stand over a partition, so legalization moved
# each into a channel and drew the net through the channel mouths. Routed on M7 they need none (130 um of M7 is
# about 1.6 kOhm and 19 fF), so the placement's repairs leave them unbuffered and size only their drivers.
proc crossing_nets {assignment} {
  set block [ord::get_db_block]
  set partitions [macros_of_master $::partition_master]
  set middle [row_middle $partitions]
  set nets [dict create]
  foreach part $partitions {
    set box [$part getBBox]
    set row [expr {[$box yMin] > $middle ? "north" : "south"}]
    set far [expr {$row eq "north" ? "south" : "north"}]
    foreach iterm [$part getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {$row eq "north" ? [$pin yMax] > [$box yMin] + [$pin getDY] : [$pin yMin] < [$box yMax] - [$pin getDY]} {
        continue
      }
      set beyond 0
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[dict exists $assignment $inst] && [dict get $assignment $inst] eq $far} {
          set beyond 1
        }
      }
      foreach bterm [$net getBTerms] {
        if {[port_strip $bterm] eq $far} {
          set beyond 1
        }
      }
      if {$beyond} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# the crossing nets held from buffering, or let go for the hold repair, which puts its buffers beside the
# partition pin at the channel
proc hold_crossing_nets {nets hold} {
  foreach net $nets {
    $net setDoNotTouch $hold
  }
  puts "crossing: [llength $nets] nets [expr {$hold ? {held from} : {let go for}}] buffering"
}

# the crossing nets as placement held them, read from the database: the only signal nets kept when it ends
proc held_crossing_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    flow_fail "crossing: placement held no net"
  }
  return $nets
}


# A crossing net whose driver the placer pulled away from the pin runs along the strip first and then over the
# other row: in run top-c the crossbar's beats for partition 3 ran 174 um along the north strip and 140 um down
# M7, and read 0.91 ns of slew at the pin, which no drive can mend. Each south-row partition input over the bar
# that such a net feeds alone gets a repeater in the north strip, straight above its pin, and a second one half way
# along the strip where that run is long.
proc repeat_crossing_nets {stage bar buffer_cell buffer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partitions [macros_of_master $::partition_master]
  set middle [row_middle $partitions]

  # a block's input pins are not among the timer's slew checks, so their slews are read one by one
  set over {}
  foreach part $partitions {
    if {[[$part getBBox] yMax] > $middle} {
      continue
    }
    foreach iterm [$part getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] != 2 ||
          [$net getBTermCount]} {
        continue
      }
      set pin [get_pins [$part getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $bar} {
        lappend over $iterm
      }
    }
  }

  set repeated 0
  occupancy_begin
  foreach iterm $over {
    lassign [$iterm getAvgXY] found x y
    set above ""
    foreach other $partitions {
      set box [$other getBBox]
      if {[$box yMin] > $middle && $x >= [$box xMin] && $x <= [$box xMax]} {
        set above [expr {double([$box yMax]) / $dbu + $::block_halo + 0.27}]
      }
    }
    if {$above eq ""} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set spot [free_location [expr {double($x) / $dbu}] $above [master_width $buffer_cell] $::repair_reach]
    if {$spot eq ""} {
      set spot [list [expr {double($x) / $dbu}] $above]
    }
    if {[catch {insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$iterm getNet] getName]] \
           -location $spot -buffer_name ${buffer_name}_buffer -net_name ${buffer_name}_net} repeater]} {
      puts "$stage: $name left as it is: $repeater"
      continue
    }
    puts "$stage: $name given a repeater at [format {%.2f %.2f} {*}$spot]"
    incr repeated

    # a run along the strip of more than 80 um gets a second repeater half way
    set feed [get_nets -of_objects [get_pins -of_objects $repeater -filter "direction == input"]]
    set driver [get_pins -quiet -of_objects $feed -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$driver_inst eq "NULL" || [[$driver_inst getMaster] isBlock]} {
      continue
    }
    lassign [[$driver_inst findITerm [lindex [split [get_full_name $driver] /] end]] getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) > 80 * $dbu} {
      set run [format %.1f [expr {abs($driver_x - $x) / double($dbu)}]]
      set spot [free_location [expr {($driver_x + $x) / 2.0 / $dbu}] $above [master_width $buffer_cell] \
        $::repair_reach]
      if {$spot eq ""} {
        set spot [list [expr {($driver_x + $x) / 2.0 / $dbu}] $above]
      }
      if {[catch {insert_buffer -buffer_cell $buffer_cell -net $feed -location $spot \
             -buffer_name ${buffer_name}_buffer -net_name ${buffer_name}_net} message]} {
        puts "$stage: $name has no second repeater on its $run um run: $message"
        continue
      }
      puts "$stage: $name given a second repeater half way along $run um"
    }
  }
  puts "$stage: [llength $over] partition inputs on crossing nets over $bar ps, $repeated given a repeater above"
  return $repeated
}
