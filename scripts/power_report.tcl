source scripts/flat_design.tcl

set corner $::env(POWER_CORNER)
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

# macro counts, for the full-load figures that stand in for the macros' own power
foreach master {fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64} {
  puts "power macros $master [llength [get_cells -hierarchical -filter "ref_name == $master"]]"
}
report_power -digits 6
report_power -digits 6 -format json > $::env(POWER_JSON)
