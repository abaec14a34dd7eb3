source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/wfp_top/setup.tcl
source flow/wfp_top/repair.tcl

# Last fixes on the ECO's routed database, for what sign-off of run top-a found:
# - two scan outputs whose register also feeds logic;
# - 12 pins over the 320 ps slew bar, on nets that the ECO's detailed route took round the channel mouth after its
#   slew pass;
# - setup 9 ps short into the command queue's clock gates, on an input path whose port budget the ECO had taken
#   from constraints read before extraction. Here too they are read after it.
# Only new and resized cells move, and only their nets are routed again.
set fix_max_slew 300
set fix_setup_margin 7
set fix_slew_passes 2
set fix_port_buffer BUFx4_ASAP7_75t_R
set fix_register_masters {DFF* SDF* DHL* DLL*}

read_db $::env(STAGE_IN)
read_top_corner_libraries {slow fast}
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file [platform_file rcx_patterns.rules]
read_sdc $::env(SDC)
apply_top_settings
set_propagated_clock [all_clocks]
set stage_out $::env(STAGE_OUT)
set block [ord::get_db_block]

proc report_fix_slack {label} {
  foreach corner {slow fast} {
    puts [format "fix: %s %s setup %.1f ps, hold %.1f ps" $label $corner [worst_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
}

report_fix_slack extracted
report_checks -path_delay max -corner slow -group_path_count 10 -format end
remove_fillers
global_route -start_incremental
set before [cell_states]

# An output port whose net is driven by a register that also feeds other cells gets a buffer of its own, so that the
# port's load and the logic's are apart. It goes beside the register: the west edge beside the scan ports is full,
# and a buffer placed at the port was legalized 70 um away.
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set register ""
  set loads 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      foreach pattern $fix_register_masters {
        if {[string match $pattern $master]} {
          set register $iterm
        }
      }
    } else {
      incr loads
    }
  }
  if {$register eq "" || !$loads} {
    continue
  }
  set port_net [odb::dbNet_create $block port_fix_net_$added]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $fix_port_buffer] port_fix_$added]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [$register getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "fix: [$bterm getName] given its own buffer, its register also feeds $loads cells"
  incr added
}

# The ECO's slew pass, where a partition's output was over the bar, buffered the partition's first output instead,
# and the tool put those buffers beside that net's far load, in the channel mouth: in run top-a a chain ran from the
# partition's north edge 50 um east to the mouth and 132 um back west. Buffers of that pass that hang from a partition
# pin, or from one another, are taken out; the slew pass below then buffers the net beside the partition's pin.
set misplaced [dict create]
for {set grown 1} {$grown} {} {
  set grown 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match slew_buffer* $name] || [dict exists $misplaced $name]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && ([[$driver getMaster] getName] eq $partition_master \
                                      || [dict exists $misplaced [$driver getName]])} {
        dict set misplaced $name 1
        set grown 1
      }
    }
  }
}
if {[dict size $misplaced]} {
  set ends {}
  foreach name [dict keys $misplaced] {
    foreach pin {A Y} {
      foreach iterm [[[$block findInst $name] findITerm $pin] getNet] {
        foreach other [$iterm getITerms] {
          if {![dict exists $misplaced [[$other getInst] getName]]} {
            lappend ends [list [[$other getInst] getName] [[$other getMTerm] getName]]
          }
        }
      }
    }
  }
  remove_buffers {*}[lmap name [dict keys $misplaced] { get_cells $name }]
  # the joined net keeps the wires of one of its parts alone, so it is routed anew, globally too: each of its pins is
  # taken off and put back, which the incremental global route sees
  foreach end $ends {
    set iterm [[$block findInst [lindex $end 0]] findITerm [lindex $end 1]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $iterm disconnect
    $iterm connect $net
  }
}
puts "fix: [dict size $misplaced] buffers of the ECO's slew pass taken off partition pins: [dict keys $misplaced]"

repair_slew_drivers fix $fix_max_slew $eco_slew_buffer slew_fix

# setup by sizes alone
repair_timing -setup -setup_margin $fix_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_size_down -skip_vt_swap
report_fix_slack repaired

# The cells that did not change are held while the new and resized ones are legalized, so that no other wire moves;
# then the nets of the changed cells are routed again.
proc place_and_route_changed {before pass} {
  global stage_out eco_route_iterations
  set block [ord::get_db_block]
  set changed [dict create]
  foreach name [changed_cells $before] {
    dict set changed $name 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "fix: pass $pass, [llength $held] cells held while [dict size $changed] were legalized"
  unroute_changed_nets fix $before
  global_route -end_incremental -congestion_report_file ${stage_out}_congestion_$pass.rpt
  route_changed fix ${stage_out}_drc.rpt $eco_route_iterations
}
place_and_route_changed $before 0

# Nets routed again round the channel mouth can come out longer, so slew is checked again on the new wires; their
# drivers are resized and their nets routed once more, twice at most.
for {set pass 1} {$pass <= $fix_slew_passes} {incr pass} {
  extract_parasitics -for_timing -ext_model_file [platform_file rcx_patterns.rules]
  report_fix_slack "routed, pass [expr {$pass - 1}],"
  global_route -start_incremental
  set before [cell_states]
  if {![repair_slew_drivers fix $fix_max_slew $eco_slew_buffer slew_fix$pass]} {
    global_route -end_incremental
    break
  }
  place_and_route_changed $before $pass
}
set antenna_violations [check_antennas -report_file ${stage_out}_antenna.rpt]
puts "fix: $antenna_violations antenna violations"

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
set_max_transition 320 [current_design]
report_check_types -max_slew -violators
foreach corner {slow fast} {
  puts [format "wns: fix %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
