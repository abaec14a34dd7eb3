source scripts/flat_design.tcl

set corner $::env(POWER_CORNER)
puts "power corner $corner"
set partitions [load_flat_design wfp_top $corner $::env(POWER_NETLISTS) $::env(POWER_TOP_SPEF) $::env(POWER_PART_SPEF)]

# the functional mode gives the clock period; a built tree is propagated
set ::clock_tree_built 1
read_sdc constraints/wfp_top.func.sdc
set_propagated_clock [all_clocks]

if {![file exists $::env(POWER_SAIF)]} {
  puts "POWER FAIL: $::env(POWER_SAIF) is missing"
  exit 1
}
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# the macros by name, so that each level's standard cells are the rest of its cells
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*"] {
  puts "power macro [get_full_name $macro] [get_property $macro ref_name]"
}
report_power -digits 6
report_power -digits 6 -format json > $::env(POWER_JSON)
report_power -instances [get_cells -hierarchical -filter "is_hierarchical == false"] -digits 6 -format json \
  > $::env(POWER_INSTANCES)
