source scripts/flat_design.tcl

set corner $::env(PROBE_CORNER)
set mode $::env(PROBE_MODE)
set port $::env(PROBE_PORT)
puts "probe timer $::env(PROBE_TIMER) mode $mode corner $corner port $port"

# the top alone, its partitions as their views of this corner; a timer that links only through a database needs
# the LEFs first
foreach lef $::env(PROBE_LEFS) {
  if {[string match *tech* [file tail $lef]]} {
    read_lef -tech $lef
  } else {
    read_lef -library $lef
  }
}
foreach library $::env(PROBE_LIBS) {
  read_liberty $library
}
read_verilog $::env(PROBE_NETLIST)
link_design wfp_top
read_level_spef $::env(PROBE_SPEF)
report_parasitic_annotation

# the mode's budgets count from the reference registers that the top's sign-off applied
set applied [file join $::env(PROBE_REFERENCES) $mode $corner effective.sdc]
set file [open $applied]
set references [dict create]
foreach line [split [read $file] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
         $line -> kind clock pin]} {
    dict set references $clock $pin
  }
}
close $file
set file [open constraints/wfp_top.$mode.sdc]
set text [read $file]
close $file
dict for {clock pin} $references {
  set text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
  puts "probe reference $clock $pin"
}
set sdc $::env(PROBE_SDC_OUT)
set file [open $sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

report_checks -path_delay min -to [get_ports $port] -format full_clock_expanded -fields {slew cap input_pin} -digits 2

# the capture clock, arc by arc, as the hold check of the reference register itself
set reference [get_pins [dict get $references clk]]
set register [get_cells -of_objects $reference]
set data [get_pins -of_objects $register -filter "direction == input"]
report_checks -path_delay min -to [lsearch -all -inline -not -exact $data $reference] -format full_clock_expanded \
  -fields {slew cap input_pin} -digits 2

# the same clock path pin by pin from the reference register back to the clock port, with each net's load
set chain [list $reference]
set pin $reference
while {1} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    break
  }
  set cell [get_cells -of_objects $driver]
  set pin [lindex [concat [get_pins -quiet [get_full_name $cell]/CLK] [get_pins -of_objects $cell -filter "direction == input"]] 0]
  lappend chain $driver $pin
}
puts [format "probe reference %s early %.2f late %.2f" [get_full_name $reference] \
  [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
foreach pin [lreverse $chain] {
  puts [format "probe pin %s %s %s early %.2f %.2f late %.2f %.2f" [get_full_name $pin] \
    [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin direction] \
    [get_property $pin arrival_min_rise] [get_property $pin slew_min_rise] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
foreach pin [lreverse $chain] {
  if {[get_property $pin direction] eq "output"} {
    report_net -digits 3 [get_full_name [get_nets -of_objects $pin]]
  }
}
