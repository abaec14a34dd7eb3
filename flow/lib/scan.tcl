# scan flops are swapped in and stitched with odb, since scan_replace fails on this kit

# each plain rising-edge flop becomes the scan flop of the same drive and threshold, under the same name, with
# SE on the scan enable. SI stays open until the chains are stitched.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    [$block findBTerm $scan_enable] connect $enable_net
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LR])$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      flow_fail "no scan twin for $master_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![is_scan_exception [$inst getName]]} {
      flow_fail "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# flops kept out of the chains, such as the reset synchronizers, by instance name pattern
proc is_scan_exception {name} {
  foreach pattern $::scan_exceptions {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_scan_exception [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains by placement. The flops are cut by height into one band per chain, north first, and each band is walked
# in an even number of strips from the east edge out and back, so every chain starts and ends near its east pins.
proc stitch_scan_chains {chain_count strips_per_chain scan_in scan_out last_stage_patterns} {
  set block [ord::get_db_block]
  set placed {}
  foreach inst [scan_flops] {
    lappend placed [list {*}[instance_centre $inst] $inst]
  }
  set placed [lsort -integer -decreasing -index 1 $placed]
  set total [llength $placed]
  if {$total < $chain_count} {
    flow_fail "only $total scan flops for $chain_count chains"
  }
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $placed $first $last]
    set order {}
    set band_size [llength $band]
    for {set strip 0} {$strip < $strips_per_chain} {incr strip} {
      set part [lrange $band [expr {$strip * $band_size / $strips_per_chain}] [expr {($strip + 1) * $band_size / $strips_per_chain - 1}]]
      if {$strip % 2 == 0} {
        set part [lsort -integer -decreasing -index 0 $part]
      } else {
        set part [lsort -integer -increasing -index 0 $part]
      }
      lappend order {*}[lmap entry $part { lindex $entry 2 }]
    }
    set order [keep_first_stages_off_chain_end $order $last_stage_patterns]
    connect_chain $order "$scan_in\[$chain\]" "$scan_out\[$chain\]"
    lappend lengths [llength $order]
  }
  puts "scan: $chain_count chains of [join $lengths {, }] flops"
  return $lengths
}

# a chain must not end on a synchronizer's first stage, or the crossing check sees it drive a port
proc keep_first_stages_off_chain_end {order patterns} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [[lindex $order $index] getName]
    set first_stage 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
  }
  if {$index < 0} {
    flow_fail "every flop of a chain is a synchronizer's first stage"
  }
  if {$index == $last} {
    return $order
  }
  set end [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $end]]
}

proc connect_chain {order input_name output_name} {
  set block [ord::get_db_block]
  set input [$block findBTerm $input_name]
  set output [$block findBTerm $output_name]
  if {$input eq "NULL" || $output eq "NULL"} {
    flow_fail "no port $input_name or $output_name"
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $input_name]
    $input connect $net
  }
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }

  # the port was tied low until now, and its tie cell goes if nothing else reads it
  set old_net [$output getNet]
  $output disconnect
  if {$old_net ne "NULL"} {
    remove_undriven_ties $old_net
  }
  $output connect $net
}

proc remove_undriven_ties {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        lappend ties $inst
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
