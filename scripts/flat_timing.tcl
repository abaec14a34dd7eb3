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
read_sdc constraints/$top.$mode.sdc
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
