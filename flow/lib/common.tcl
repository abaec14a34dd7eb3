proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc platform_file {path} {
  return [file join $::env(PLATFORM_DIR) $path]
}

# liberty at the slow corner, with the macros' typical views
proc read_slow_libraries {macros} {
  foreach vt {LVT RVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
      read_liberty [platform_file lib/NLDM/asap7sc7p5t_[format $group $vt]]
    }
  }
  foreach macro $macros {
    read_liberty [platform_file lib/NLDM/$macro.lib]
  }
}

# liberty of each corner named (slow, typical or fast), with the macros' typical views in each, since they have
# no other. Two corners in one session let the repairs see setup and hold at both. A session that writes a
# timing view loads one corner only, or the view gets the slow corner's clock to output.
proc read_corner_libraries {corners macros} {
  set tags {slow SS typical TT fast FF}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set tag [dict get $tags $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT} {
      foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                     OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty {*}$scope [platform_file lib/NLDM/asap7sc7p5t_[format $group $vt $tag]]
      }
    }
    foreach macro $macros {
      read_liberty {*}$scope [platform_file lib/NLDM/$macro.lib]
    }
  }
}

proc read_physical_libraries {macros {blocks {}}} {
  read_lef -tech [platform_file lef/asap7_tech_1x_201209.lef]
  foreach vt {R L} {
    read_lef -library [platform_file lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $macros {
    read_lef -library [platform_file lef/$macro.lef]
  }
  foreach block $blocks {
    read_lef -library $block
  }
}

proc set_wire_values {} {
  source [platform_file setRC.tcl]
}

# each stage leaves a database and a DEF of the same content
proc save_stage {path} {
  write_db $path.odb
  write_def $path.def
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc macros_of_master {name} {
  set found {}
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  set named [lmap inst $found { list [$inst getName] $inst }]
  return [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
}

proc standard_cell_area {} {
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [block_macros] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_nearest {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# The grid's V1 arrays on the M1 rails end 2 nm inside their M2, and a cell or signal V1 within 30 nm of an outer
# cut then breaks the kit's corner rule for cuts without an M2 end cap (V1.S.3). Their M2 is stretched to 10 nm
# past the outer cuts before routing, so the router works around the capped cuts.
proc cap_rail_vias {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} {
      continue
    }
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] eq "M1" && [$params getXTopEnclosure] < round(0.010 * $dbu)} {
      $params setXTopEnclosure [expr {round(0.010 * $dbu)}]
      $via setViaParams $params
      puts "route: [$via getName] given a 10 nm M2 end cap"
    }
  }
}

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc pin_region {side low high} {
  return [format "%s:%.3f-%.3f" $side $low $high]
}

# session settings that the database does not keep
proc apply_block_settings {} {
  set_wire_values
  set_dont_use $::barred_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
