source scripts/flat_design.tcl

set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set kind $::env(PORT_KIND)
set model [expr {[info exists ::env(PORT_MODEL)] ? $::env(PORT_MODEL) : ""}]

# The model is timed as the one cell of a wrapper with the top's own ports, which are copied from the declarations
# of the top's netlist.
proc write_wrapper {netlist top path} {
  if {![file exists $netlist]} {
    puts "PORTS FAIL: $netlist is missing"
    exit 1
  }
  set file [open $netlist]
  set text [read $file]
  close $file
  set start [string first "module $top (" $text]
  set header_end [string first ";" $text $start]
  set body_end [regexp -inline -indices -start $header_end {\n\s*(wire|assign|endmodule)\M} $text]
  if {$start < 0 || $header_end < 0 || ![llength $body_end]} {
    puts "PORTS FAIL: no module $top in $netlist"
    exit 1
  }
  set ports [string range $text [expr {$start + [string length "module $top ("]}] [expr {$header_end - 2}]]
  set declarations [string range $text [expr {$header_end + 1}] [lindex $body_end 0 0]]
  set names [lmap name [split $ports ,] { string trim $name }]
  set file [open $path w]
  puts $file "module ${top}_model ([join $names {, }]);"
  puts $file [string trim $declarations]
  puts $file "  $top u_model ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
}

if {$model eq ""} {
  set partitions [load_flat_design $top $corner $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF)]
  puts "parasitics: $::env(FLAT_PARASITICS); [llength $partitions] partition copies"
  puts "ports: $kind $corner"
} else {
  if {![file exists $model]} {
    puts "PORTS FAIL: $model is missing"
    exit 1
  }
  read_liberty $model
  set wrapper $::env(PORT_WRAPPER)
  write_wrapper [lindex $::env(FLAT_NETLISTS) 0] $top $wrapper
  read_verilog $wrapper
  link_design ${top}_model
  puts "ports: $kind $corner"
}

read_sdc constraints/$top.views.sdc
set_propagated_clock [all_clocks]

# Each group's ports get a zero delay on its own clock, and paths between a group's ports and other clocks are cut,
# so that a port's slack is the model's figure read against the period: setup T - late slack, hold the negated early
# slack, clock to output T - late slack late and the early slack early. Ports of no group stay untimed.
# The scan outputs keep the paths that other clocks launch. In shift, the one mode in which they carry data, clk and
# pclk come from one source on one edge, and a chain whose last flops are pclk flops leaves through a lock-up latch
# that clk opens: the bit passes the open latch, so its clock to output runs from the pclk flop. Cut, that path
# left scan_out[3] with the latch's own clock to Q, 606.8 ps at SS in runs top-m and s17, where the model and the
# uncut path read 1,031.7 and 1,036.5 ps.
set groups {}
foreach entry $::env(PORT_GROUPS) {
  lassign [split $entry =] group rest
  lassign [split $rest :] clock patterns
  set inputs [get_ports -quiet -filter "direction == input" [split $patterns ,]]
  set outputs [get_ports -quiet -filter "direction == output" [split $patterns ,]]
  if {![llength $inputs] && ![llength $outputs]} {
    puts "PORTS FAIL: group $group has no port"
    exit 1
  }
  if {[llength $inputs]} {
    set_input_delay 0 -clock [get_clocks $clock] $inputs
  }
  if {[llength $outputs]} {
    set_output_delay 0 -clock [get_clocks $clock] $outputs
  }
  lappend groups $group $clock $inputs $outputs
}
foreach {group clock inputs outputs} $groups {
  set others {}
  foreach other [all_clocks] {
    if {[get_full_name $other] ne $clock} {
      lappend others $other
    }
  }
  if {![llength $others]} {
    continue
  }
  if {[llength $inputs]} {
    set_false_path -from $inputs -to $others
  }
  if {[llength $outputs] && $group ne "scan"} {
    set_false_path -from $others -to $outputs
  }
}

proc figure {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

foreach {group clock inputs outputs} $groups {
  set period [get_property [get_clocks $clock] period]
  foreach port $inputs {
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    puts [format "port %s %s %s input setup %s hold %s" $group $clock [get_full_name $port] \
      [figure [expr {abs($late) > 1e20 ? $late : $period - $late}]] [figure [expr {-$early}]]]
  }
  foreach port $outputs {
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    puts [format "port %s %s %s output late %s early %s" $group $clock [get_full_name $port] \
      [figure [expr {abs($late) > 1e20 ? $late : $period - $late}]] [figure $early]]
  }
}
puts "ports: done"
