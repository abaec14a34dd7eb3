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
  foreach inst $order {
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
  }
  $output connect $net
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
for {set segment 0} {$segment < $scan_segments} {incr segment} {
  set band [lrange $placed [expr {$segment * $total / $scan_segments}] \
    [expr {($segment + 1) * $total / $scan_segments - 1}]]
  set order [lmap entry [lsort -integer -decreasing -index 0 $band] { lindex $entry 2 }]
  set core_flops [lmap inst $order { expr {[on_apb_clock $inst] ? [continue] : $inst} }]
  set apb_flops [lmap inst $order { expr {[on_apb_clock $inst] ? $inst : [continue]} }]
  set order [keep_first_stages_off_chain_end [concat $core_flops $apb_flops] $first_stage_patterns]
  connect_segment $order $segment
  lappend lengths [llength $order]
}
puts "scan: $scan_segments top segments of [join $lengths {, }] flops"

save_stage $::env(STAGE_OUT)
