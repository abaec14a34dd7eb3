source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/wfp_top/setup.tcl

open_top_stage $::env(SDC)
estimate_parasitics -placement

check_constraints
puts "wns [format %.1f [sta::worst_slack -max]] ps"
puts "tns [format %.1f [sta::total_negative_slack -max]] ps"

# failing paths by the units they start and end in (a port, a partition or a unit of the top)
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return port
  }
  set instance [lindex [split $name /] 0]
  if {[string first . $instance] >= 0} {
    return [lindex [split $instance .] 0]
  }
  if {[get_property [get_cells $instance] ref_name] eq $::partition_master} {
    return $instance
  }
  return "wfp_top [lindex [split $instance $] 0]"
}

set units [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path_end startpoint]] -> [unit_of [get_property $path_end endpoint]]"
  set slack [get_property $path_end slack]
  if {![dict exists $units $key]} {
    dict set units $key [list 0 $slack]
  }
  lassign [dict get $units $key] count worst
  dict set units $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
}
puts "worst paths by unit (start -> end, failing endpoints, worst slack in ps)"
foreach {key value} [lsort -real -stride 2 -index {1 1} $units] {
  puts [format "  %-40s %6d %9.1f" $key {*}$value]
}

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
