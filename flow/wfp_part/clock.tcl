# clock wires are estimated on M5, where the tree is routed. The platform's figure is nearly three times higher.
set_wire_rc -clock -layer M5

# a buffer at every port, kept through the repairs, which removed the one on rst_n
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
detailed_placement

# the macro clock pins leave the root gate's net while the tree is built and come back after. Left on it, they
# get a macro tree of their own that clocks them well ahead of the flops.
set held_clock_pins {}
foreach macro [block_macros] {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
      lappend held_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# each macro gets a buffer of its own beside its clock pins, driven from the root gate's output. Hung on the
# nearest leaf, a macro clock pin can lie 90 um from its driver and arrive 300 ps late, and from one level
# below the gate it still arrived 40 ps after the flops. The macro clock pins take 25 fF each, so the buffer
# is the largest. It draws about 40 uA, and the rows beside a macro's halo are fed from one side only, so it
# is centred on the nearest strap pair at least 1.5 um outside the halo. At the end of such a row it gave 0.51%
# of static drop.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set vdd_straps {}
foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"} {
      lappend vdd_straps [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
    }
  }
}
set vdd_straps [lsort -real -unique $vdd_straps]
set strap_pair_offset [expr {([dict get $strap_m5 width] + [dict get $strap_m5 spacing]) / 2}]
set buffer_width [expr {[[[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] getWidth] / double($dbu)}]
set macro_pins {}
foreach {iterm net} $held_clock_pins {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm $net
}
dict for {macro_name pairs} $macro_pins {
  set pin_names {}
  foreach {iterm net} $pairs {
    $iterm connect $net
    lappend pin_names "$macro_name/[[$iterm getMTerm] getName]"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [[$iterm getInst] getBBox]
  set outward [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x ? -1 : 1}]
  set edge [expr {$outward < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  set nearest ""
  foreach strap $vdd_straps {
    set clearance [expr {$outward * ($strap - double($edge) / $dbu)}]
    if {$clearance > $macro_halo + 1.5 && ($nearest eq "" || $clearance < $nearest_clearance)} {
      set nearest $strap
      set nearest_clearance $clearance
    }
  }
  if {$nearest eq ""} {
    flow_fail "no VDD strap beside $macro_name for its clock buffer"
  }
  set location [list [expr {$nearest - $strap_pair_offset - $buffer_width / 2}] [expr {double($y) / $dbu}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $pin_names] -location $location \
    -buffer_name clkbuf_macro -net_name clknet_macro
}
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/$block_name.sdc
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
