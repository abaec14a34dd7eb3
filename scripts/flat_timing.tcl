source scripts/flat_design.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set partitions [load_flat_design $top $corner $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF)]
puts "parasitics: $::env(FLAT_PARASITICS); [llength $partitions] partition copies"

# every flop and SRAM clock pin, and whether a tree drives them: a clock net that fans out this far was never split
set sinks [all_registers -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[string match *clk [get_name $pin]]} {
      lappend sinks $pin
    }
  }
}
set sinks [lsort -unique $sinks]
set widest 0
set widest_net ""
foreach pin $sinks {
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[info exists fanout($name)]} {
    continue
  }
  set fanout($name) [llength [get_pins -of_objects $net -filter "direction == input"]]
  if {$fanout($name) > $widest} {
    set widest $fanout($name)
    set widest_net $name
  }
}
set built [expr {$widest <= 64}]
puts [format "clock sinks: %d, widest clock net %s with %d pins, %s" [llength $sinks] $widest_net $widest \
  [expr {$built ? "tree built" : "no clock tree, clocks ideal"}]]

# a built tree is propagated, and the port budgets then count from its mean arrival as in sign-off
if {$built} {
  set ::clock_tree_built 1
}
set sdc constraints/$top.$mode.sdc

# The top's port budgets count from the top's own registers, since its sign-off reads the partitions as blocks.
# Flat, the mean arrival would take in the partitions' registers, which sit deeper in the tree, and so move every
# budget of the top's ports: in run top-a the reference register at FF arrived at 354.9 ps flat against the top's
# 320 ps. Where the top's sign-off has run, each clock's reference register is taken from the constraints that it
# applied in this mode and corner.
if {[info exists ::env(FLAT_REFERENCES)] && $::env(FLAT_REFERENCES) ne ""} {
  set applied [file join $::env(FLAT_REFERENCES) $mode $corner effective.sdc]
  if {![file exists $applied]} {
    puts "FLAT FAIL: no constraints of the top's sign-off at $applied"
    exit 1
  }
  set references [dict create]
  set file [open $applied]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
           $line -> kind clock pin]} {
      if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        puts "FLAT FAIL: $applied gives $clock two reference registers"
        exit 1
      }
      dict set references $clock $pin
    }
  }
  close $file
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach clock [lsort -unique [lmap {match name} [regexp -all -inline {at_mean_arrival (\w+)} $text] { set name }]] {
    if {![dict exists $references $clock]} {
      puts "FLAT FAIL: $applied gives $clock no reference register"
      exit 1
    }
    set pin [dict get $references $clock]
    set text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
    puts "flat reference $clock $pin"
  }
  if {[string first at_mean_arrival $text] >= 0} {
    puts "FLAT FAIL: $sdc keeps a mean arrival that the top's references do not replace"
    exit 1
  }
  set sdc $::env(FLAT_SDC_OUT)
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
}
read_sdc $sdc
if {$built} {
  set_propagated_clock [all_clocks]
}

# each partition's mode holds its own BIST select register, found from its bist_run pin as its SDC does
if {$mode in {func bist}} {
  set active [expr {$mode eq "bist"}]
  foreach partition $partitions {
    set pin_register [get_cells -of_objects [get_fanout -from [get_pins [get_full_name $partition]/bist_run] -endpoints_only]]
    foreach pin [get_pins -of_objects $pin_register -filter "direction == output"] {
      if {[string match *QN [get_full_name $pin]]} {
        set_case_analysis [expr {!$active}] $pin
      } else {
        set_case_analysis $active $pin
      }
    }
  }
}

# slack
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "flat %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

if {![info exists ::env(FLAT_CLOCKS)] || !$::env(FLAT_CLOCKS)} {
  exit 0
}

# clock insertion and skew, nominal, without the OCV derates
if {!$built} {
  puts "FLAT FAIL: no clock tree"
  exit 1
}
unset_timing_derate
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach clock [get_property $pin clocks] {
    lappend late_arrivals([get_name $clock]) [list $late [get_full_name $pin]]
    lappend early_arrivals([get_name $clock]) [list $early [get_full_name $pin]]
  }
}

# skew is taken from the latest late arrival to the earliest early one
foreach clock [lsort [array names late_arrivals]] {
  lassign [lindex [lsort -real -index 0 $late_arrivals($clock)] end] latest last
  lassign [lindex [lsort -real -index 0 $early_arrivals($clock)] 0] earliest first
  puts [format "flat clock %s %s sinks %d insertion %.1f ps skew %.1f ps latest %s earliest %s" $clock $corner \
    [llength $late_arrivals($clock)] $latest [expr {$latest - $earliest}] $last $first]
}
