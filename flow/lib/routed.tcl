# master, origin and orientation of every cell, to find the cells that a repair changes or moves
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $states
}

# The names of the cells that are new, resized or moved since the states in before.
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $name
    }
  }
  return $changed
}

# Slew against a bar below the sign-off one, with room for the difference between the two extractions. The driver
# of each pin over the bar takes the next drive of its kind, or a buffer beside it where it has none, as a partition
# has none; two rounds at most.
# Pins of ports are not cells' pins and are passed by, and so are the clock tree's cells.
proc repair_slew_drivers {stage bar buffer_cell buffer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_max_transition $bar [current_design]
  occupancy_begin
  set library_cells [lsort -unique [lmap cell [get_lib_cells *] { get_name $cell }]]
  set total 0
  for {set round 0} {$round < 2} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $report \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      # an output port over the bar is mended at the cell that drives its net
      set load [get_pins -quiet $pin_name]
      if {![llength $load]} {
        set load [get_ports -quiet $pin_name]
      }
      set found 0
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $load] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] $driver 1
        set found 1
      }
      if {!$found} {
        puts "$stage: $pin_name is over $bar ps with no driving cell found"
      }
    }
    set resized 0
    foreach instance [dict keys $drivers] {
      if {[string match clk* $instance] || [string match *trunk* $instance] || [string match pclk_delay* $instance]} {
        continue
      }
      set master [get_name [get_lib_cells -of_objects [get_cells $instance]]]
      set inst [$block findInst $instance]
      set kept [$inst isDoNotTouch]
      set fixed [expr {$kept || [[$inst getMaster] isBlock]}]
      set choice ""
      set choice_drive 1000
      if {$fixed || ![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> kind drive fast suffix]} {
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
        if {[catch {replace_cell [get_cells $instance] [lindex [get_lib_cells */$choice] 0]} message]} {
          puts "$stage: $instance left as it is: $message"
          continue
        }
        puts "$stage: $instance $master to $choice"
        incr resized
        continue
      }
      # Each driving pin over the bar gets a buffer beside it: left to itself, the buffer went beside the loads,
      # where it cures nothing. A driver that cannot be made stronger (a block's pin, a port's buffer, which is
      # kept as it is, or a cell at its largest size) gains nothing from a buffer beside it, so there the buffer
      # goes half way to the loads' centre and splits the wire.
      foreach output [dict keys [dict get $drivers $instance]] {
        set iterm [$inst findITerm [lindex [split [get_full_name $output] /] end]]
        lassign [$iterm getAvgXY] found x y
        if {$found && ($fixed || $kind ne "")} {
          set load_x 0.0
          set load_y 0.0
          set loads 0
          foreach other [[$iterm getNet] getITerms] {
            if {![$other isInputSignal]} {
              continue
            }
            lassign [$other getAvgXY] load_found other_x other_y
            if {$load_found} {
              set load_x [expr {$load_x + $other_x}]
              set load_y [expr {$load_y + $other_y}]
              incr loads
            }
          }
          foreach port [[$iterm getNet] getBTerms] {
            set box [$port getBBox]
            set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr loads
          }
          if {$loads} {
            set x [expr {($x + $load_x / $loads) / 2.0}]
            set y [expr {($y + $load_y / $loads) / 2.0}]
          }
        }
        set place {}
        if {$found} {
          set spot [free_location [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [master_width $buffer_cell] $::repair_reach]
          if {$spot eq ""} {
            puts "$stage: no free gap within $::repair_reach um of the buffer's place for [get_full_name $output]"
            set spot [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
          }
          set place [list -location $spot]
        }
        if {$kept} {
          unset_dont_touch [get_cells $instance]
        }
        set failed [catch {insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $output] {*}$place \
          -buffer_name ${buffer_name}_buffer -net_name ${buffer_name}_net} message]
        if {$kept} {
          set_dont_touch [get_cells $instance]
        }
        if {$failed} {
          puts "$stage: [get_full_name $output] left as it is: $message"
          continue
        }
        puts "$stage: [get_full_name $output] of $master given a buffer $place"
        incr resized
      }
    }
    set pins [tcl::mathop::+ 0 {*}[lmap instance [dict keys $drivers] { dict size [dict get $drivers $instance] }]]
    puts "$stage: slew round $round, $pins pins of [dict size $drivers] cells drive pins over $bar ps,\
      $resized resized or buffered"
    incr total $resized
    if {!$resized} {
      break
    }
  }
  return $total
}

# every net on the changed cells loses its wires, to be routed again
proc unroute_cells {stage names} {
  set block [ord::get_db_block]
  set touched_nets [dict create]
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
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
  puts "$stage: [llength $names] cells changed or moved, [dict size $touched_nets] nets to route again"
}

# The cells that did not change are held while the new and resized ones are legalized, so that no other wire moves;
# then the nets of the changed cells are routed again, globally and in detail.
proc place_and_route_changed {stage before stage_out pass iterations} {
  set block [ord::get_db_block]
  set changed [changed_cells $before]
  set moving [dict create]
  foreach name $changed {
    dict set moving $name 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set aimed [dict create]
  foreach name $changed {
    dict set aimed $name [[$block findInst $name] getOrigin]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "$stage: pass $pass, [llength $held] cells held while [llength $changed] were legalized"
  report_legalizer_moves $stage $aimed
  unroute_cells $stage $changed
  global_route -end_incremental -congestion_report_file ${stage_out}_congestion_$pass.rpt
  return [route_changed $stage ${stage_out}_drc.rpt $iterations]
}

# How far legalization moved each new or changed cell from the place that its repair gave it. A move of more than
# repair_move_limit um stops the flow: such a cell leaves its net far longer than the repair meant.
proc report_legalizer_moves {stage aimed} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set largest 0.0
  set largest_name ""
  set far {}
  dict for {name origin} $aimed {
    lassign $origin x0 y0
    lassign [[$block findInst $name] getOrigin] x1 y1
    set move [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$move > $largest} {
      set largest $move
      set largest_name $name
    }
    if {$move > $::repair_move_limit} {
      lappend far [format "%s %.1f um" $name $move]
    }
  }
  puts [format "%s: largest legalizer move %.1f um (%s)" $stage $largest $largest_name]
  if {[llength $far]} {
    flow_fail "legalization moved [llength $far] repaired cells over $::repair_move_limit um: [join $far {, }]"
  }
}

# Detailed routing of what lost its wires. A call that does not close leaves its violations in the report; the nets
# named there then lose their wires too and are routed again, up to two more times.
proc route_changed {stage report iterations} {
  set block [ord::get_db_block]
  detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  for {set round 1} {1} {incr round} {
    set nets [dict create]
    set markers 0
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $name $net
        }
      }
    }
    close $file
    puts "$stage: route call $round left $markers violations on [dict size $nets] signal nets"
    if {!$markers || $round > 2} {
      return $markers
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  }
}

# Antenna check and repair, fill, the router's check with the fill in, the placement, supply and constraint checks,
# and the database, at the end of every routed stage
proc close_routed_stage {stage stage_out constraint_check} {
  set antenna_violations [check_antennas -report_file ${stage_out}_antenna.rpt]
  if {$antenna_violations} {
    repair_antennas
    detailed_route -output_drc ${stage_out}_drc_antenna.rpt -verbose 1
    set antenna_violations [check_antennas -report_file ${stage_out}_antenna.rpt]
  }
  puts "$stage: $antenna_violations antenna violations"

  filler_placement $::fill_cells
  global_connect
  detailed_route -check_only -output_drc ${stage_out}_drc_filled.rpt

  check_macro_placement $::macro_orientations
  check_supplies $::supply_nets
  $constraint_check
  if {[catch {check_placement -verbose} message]} {
    flow_fail "placement is not legal: $message"
  }
  report_design_area
  save_stage $stage_out
}

# gcell edges that a global route left over capacity, from its congestion report
proc congestion_edges {report} {
  if {![file exists $report]} {
    flow_fail "no congestion report $report"
  }
  set file [open $report]
  set edges [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $edges
}

# Parasitics of the routed database by the open extractor, the one that sign-off runs. The router's own extraction
# read 280 ps of slew at five merge registers on one partition output, with the same wire capacitance within 3%,
# where the open extractor read 348 ps, which failed the slew limit of 320 ps (run top-m). The database goes out as
# a DEF, the extractor writes a SPEF in a session of its own (flow/lib/extract.tcl, by EXTRACTOR), and the SPEF is
# read back. Both files are removed once read.
proc read_open_parasitics {stage_out label} {
  set def ${stage_out}_$label.def
  set spef ${stage_out}_$label.spef
  set log ${stage_out}_$label.extract.log
  write_def $def
  set failed [catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_MACROS=$::macro_masters \
    EXTRACT_BLOCK_LEFS=$::env(PARTITION_LEF) {*}$::env(EXTRACTOR) flow/lib/extract.tcl > $log 2>@1} message]
  if {$failed || ![file exists $spef]} {
    flow_fail "extraction $label failed, see $log: $message"
  }
  read_spef $spef
  file delete $def $spef
  puts "parasitics: $label from the open extractor"
}

# Free sites near a place, for a buffer that a repair adds to a placed design. The legalizer puts a new cell at the
# nearest free site, and where its region is full that can be far away: in run top-m a slew buffer went 65.8 um into
# a channel, and its net then ran round a partition. So each buffer is aimed at a gap that is free, found here row by
# row from the placed cells, and the gap is taken at once so that the next buffer finds another.
proc occupancy_begin {} {
  set block [ord::get_db_block]
  set ::occupancy [dict create]
  set ::occupancy_rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::occupancy_rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    set ::row_height [$box dy]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    occupancy_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc occupancy_take {x1 y1 x2 y2} {
  dict for {y segments} $::occupancy_rows {
    if {$y >= $y1 && $y < $y2} {
      dict lappend ::occupancy $y [list $x1 $x2]
    }
  }
}

# The origin, in um, of the free gap of width um nearest to x y (um), within radius um; "" if there is none.
proc free_location {x y width radius} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set width [expr {round($width * $dbu)}]
  set reach [expr {round($radius * $dbu)}]
  set best ""
  set best_distance [expr {2 * $reach + 1}]
  dict for {row_y segments} $::occupancy_rows {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > $reach} {
      continue
    }
    set taken [lsort -integer -index 0 [expr {[dict exists $::occupancy $row_y] ? [dict get $::occupancy $row_y] : {}}]]
    foreach segment $segments {
      lassign $segment row_x1 row_x2 site
      # gaps between the taken spans within this row segment
      set cursor $row_x1
      foreach span [concat $taken [list [list $row_x2 $row_x2]]] {
        lassign $span start end
        if {$end <= $cursor && $start < $row_x2} {
          continue
        }
        set gap_end [expr {min($start, $row_x2)}]
        if {$gap_end - $cursor >= $width} {
          # the origin nearest x within the gap, on the site grid
          set origin [expr {max($cursor, min($x - $width / 2, $gap_end - $width))}]
          set origin [expr {$row_x1 + (($origin - $row_x1 + $site - 1) / $site) * $site}]
          if {$origin + $width <= $gap_end} {
            set distance [expr {abs($origin + $width / 2 - $x) + $dy}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $origin $row_y]
            }
          }
        }
        set cursor [expr {max($cursor, $end)}]
        if {$cursor >= $row_x2} {
          break
        }
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best origin row_y
  occupancy_take $origin $row_y [expr {$origin + $width}] [expr {$row_y + $::row_height}]
  return [list [expr {double($origin) / $dbu}] [expr {double($row_y) / $dbu}]]
}

# The width in um of a library cell
proc master_width {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
