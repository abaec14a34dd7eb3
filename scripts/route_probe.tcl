# The top's first global route on its clock-stage database, as the route stage sets it up, with one of two causes of
# the overflow taken away so that its share can be read:
#   PROBE=base    nothing removed
#   PROBE=corner  the nets of partition 0's north pin groups that lead to the west strip (release masks, descriptor
#                 and BIST signals) are removed
#   PROBE=stacks  the supply vias between M1 and M5 are removed: those from the rails up to the M3 straps and the
#                 lower cuts of those from M3 up to the M6 straps
#   PROBE=both    both of these
# The database is not saved; the congestion report goes to PROBE_OUT.
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/wfp_top/setup.tcl

global_route_setup
set block [ord::get_db_block]
set probe $::env(PROBE)
if {$probe ni {base corner stacks both}} {
  flow_fail "probe: PROBE is base, corner, stacks or both, not $probe"
}

if {$probe in {corner both}} {
  set names {}
  foreach iterm [[$block findInst u_part0] getITerms] {
    if {[regexp {^(rel_mask|desc_|bist_)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  set names [lsort -unique $names]
  if {![llength $names]} {
    flow_fail "probe: no net on partition 0's north pin groups"
  }
  foreach name $names {
    odb::dbNet_destroy [$block findNet $name]
  }
  puts "probe: $probe, [llength $names] nets of partition 0's north pin groups removed"
}
if {$probe in {stacks both}} {
  set removed 0
  foreach net_name $supply_nets {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        if {[[$via getBottomLayer] getName] in {M1 M2 M3 M4}} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  if {!$removed} {
    flow_fail "probe: no supply via between M1 and M5 found"
  }
  puts "probe: $probe, $removed supply vias between M1 and M5 removed"
}

global_route -congestion_report_file $::env(PROBE_OUT) -allow_congestion -verbose

# what the summary needs to place the over-full edges: the straps that the rails reach and partition 0's outline, in
# microns
set dbu [$block getDbUnitsPerMicron]
set box [[$block findInst u_part0] getBBox]
set out [open $::env(PROBE_OUT).layout w]
set centres {}
foreach net_name $supply_nets {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M3" && [$shape getDY] > [$shape getDX]} {
        lappend centres [expr {([$shape xMin] + [$shape xMax]) / 2}]
      }
    }
  }
}
if {![llength $centres]} {
  flow_fail "probe: no M3 supply strap found"
}
puts $out "rail_straps [lmap centre [lsort -integer -unique $centres] { format %.3f [expr {$centre / double($dbu)}] }]"
puts $out [format "die %.3f" [expr {[[$block getDieArea] xMax] / double($dbu)}]]
puts $out [format "partition0 %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
close $out
