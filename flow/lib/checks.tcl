# every macro placed and fixed, inside the core, on the manufacturing grid, in an allowed orientation, and clear
# of every other macro
proc check_macro_placement {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [block_macros]
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      flow_fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $orientations} {
      flow_fail "macro $name is in [$inst getOrient], not in $orientations"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {$first eq $second} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        flow_fail "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  puts "macros: [llength $macros] placed legally"
}

# every supply pin of every instance on a net of its kind, and each supply net a connected grid with pins
proc check_supplies {nets} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    flow_fail "$open supply pins are not connected"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      flow_fail "supply net $net: $message"
    }
  }
  puts "supplies: every supply pin connected, grids of $nets pass"
}

# no endpoint without a constraint, and a clock on every register
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    flow_fail "unconstrained endpoints or unclocked registers"
  }
  puts "constraints: every endpoint constrained"
}
