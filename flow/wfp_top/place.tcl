source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/wfp_top/setup.tcl

open_top_stage $::env(SDC)

# A port that meets logic other than a flop, a buffer or a block gets a buffer of its own, kept through the repairs,
# so that an input sees one known load and an output one known driver. So does an output whose driver also feeds
# other cells: its buffer drives the port alone, and the logic keeps the driver's own net.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ni {INPUT OUTPUT} || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
      [$bterm getName] in {clk pclk}} {
    continue
  }
  set logic 0
  set shared 0
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
      set shared 1
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match {BUF*} [$master getName]] && ![string match {*DF*} [$master getName]] &&
        ![string match {TIE*} [$master getName]]} {
      set logic 1
    }
  }
  # The port moves to a new net driven by the buffer, and the net it leaves is renamed: left with the port's name
  # it was written out as the port itself, with two drivers.
  if {$shared} {
    set port_net [odb::dbNet_create $block port_output_net_$port_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_output_$port_buffers]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $net rename port_output_logic_$port_buffers
    set_dont_touch [get_cells port_output_$port_buffers]
    incr port_buffers
    continue
  }
  if {!$logic} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -buffer_name port_buffer_$port_buffers -net_name port_buffer_$port_buffers]
  set_dont_touch $buffer
  incr port_buffers
}
puts "ports: $port_buffers ports given a buffer"
fill_strips
set crossing [crossing_nets [strip_assignment]]
hold_crossing_nets $crossing 1

# nets are weighted by timing, but the netlist is left alone here, since cells that the placer adds would join no strip
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0
estimate_parasitics -placement
repair_design
repair_timing -setup
fill_strips
detailed_placement
global_connect

check_macro_placement $macro_orientations
check_supplies $supply_nets
check_constraints
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal: $message"
}
save_stage $::env(STAGE_OUT)
write_verilog -remove_cells [list $tap_cell] $::env(STAGE_OUT).v
