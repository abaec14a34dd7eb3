source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/wfp_top/setup.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# the top's flops in pclk are kept at the end of their segment, so that each segment crosses between the clocks once
set apb_clock_net [[$block findBTerm pclk] getNet]
proc on_apb_clock {inst} {
  set clock [$inst findITerm CLK]
  return [expr {[$clock getNet] eq $::apb_clock_net}]
}

# a lock-up latch on the spot of a neighbouring flop, for the placement after stitching to legalize
proc insert_lockup {master name clock_net data_net neighbour} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  set output_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output_net

  $latch setOrient [$neighbour getOrient]
  $latch setLocation {*}[$neighbour getLocation]
  $latch setPlacementStatus PLACED
  return $output_net
}

# segment c runs from the scan output of partition 1 (c < 4) or 3 (c >= 4) to scan_out[c]; the port is taken off
# the partition's pin and hung behind the segment's last flop
proc connect_segment {order segment} {
  set block [ord::get_db_block]
  set output_name "scan_out\[$segment\]"
  set partition [expr {$segment < 4 ? "u_part1" : "u_part3"}]
  set output [$block findBTerm $output_name]
  set net [$output getNet]
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $drivers] != 1 || [[[lindex $drivers 0] getInst] getName] ne $partition} {
    flow_fail "$output_name is not driven by the scan output of $partition"
  }
  # the net keeps the partition's scan output, so it is renamed: left with the port's name, a netlist written from
  # the layout joins it to the port, which then has two drivers
  $output disconnect
  $net rename ${partition}_scan_out_$segment
  set previous [[lindex $drivers 0] getInst]
  set previous_clock [[$previous findITerm clk] getNet]
  set previous_on_apb 0
  set latches 0
  foreach inst $order {
    set on_apb [on_apb_clock $inst]
    # A step between clk and pclk passes a latch clocked as the stage before it and open while that clock is low.
    # It holds the bit from the rising edge to the falling one, so the two clock pins may be apart by nearly half
    # a shift period either way.
    if {$on_apb != $previous_on_apb} {
      set neighbour [expr {[[$previous getMaster] isBlock] ? $inst : $previous}]
      set net [insert_lockup DLLx1_ASAP7_75t_R scan_lockup_${segment}_$latches $previous_clock $net $neighbour]
      incr latches
    }
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    $scan_input disconnect
    if {$old_net ne "NULL"} {
      remove_undriven_ties $old_net
    }
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
    set previous $inst
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_on_apb $on_apb
  }

  # scan_out is budgeted from clk, so a segment that ends on a pclk flop reaches it through a latch on clk that is
  # open while clk is high and changes the port only after the rising edge of clk
  if {$previous_on_apb} {
    set clock_net [[$block findBTerm clk] getNet]
    set net [insert_lockup DHLx1_ASAP7_75t_R scan_out_lockup_$segment $clock_net $net $previous]
    incr latches
  }
  $output connect $net
  return $latches
}

# segments by placement: the flops are cut by height into one band per segment, north first, since the north
# partitions feed segments 0 to 3; each band is walked from east to west, towards the scan outputs on the west edge
set placed {}
foreach inst [scan_flops] {
  lappend placed [list {*}[instance_centre $inst] $inst]
}
set placed [lsort -integer -decreasing -index 1 $placed]
set total [llength $placed]
set lengths {}
set latches 0
for {set segment 0} {$segment < $scan_segments} {incr segment} {
  set band [lrange $placed [expr {$segment * $total / $scan_segments}] \
    [expr {($segment + 1) * $total / $scan_segments - 1}]]
  set order [lmap entry [lsort -integer -decreasing -index 0 $band] { lindex $entry 2 }]
  set core_flops [lmap inst $order { expr {[on_apb_clock $inst] ? [continue] : $inst} }]
  set apb_flops [lmap inst $order { expr {[on_apb_clock $inst] ? $inst : [continue]} }]
  # The lock-up latch behind the last clk flop takes its output straight, as a chain's end does, so that flop is
  # kept off a synchronizer's first stage too.
  if {[llength $core_flops] && [llength $apb_flops]} {
    set core_flops [keep_first_stages_off_chain_end $core_flops $first_stage_patterns]
  }
  set order [keep_first_stages_off_chain_end [concat $core_flops $apb_flops] $first_stage_patterns]
  incr latches [connect_segment $order $segment]
  lappend lengths [llength $order]
}
puts "scan: $scan_segments top segments of [join $lengths {, }] flops, $latches lock-up latches"

save_stage $::env(STAGE_OUT)
