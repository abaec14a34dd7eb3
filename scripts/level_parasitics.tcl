source flow/lib/common.tcl

# a placed level has no extraction yet: its estimate is written as SPEF, with the netlist that its names follow
read_db $::env(LEVEL_DB)
read_slow_libraries $::env(LEVEL_MACROS)
set_wire_values
estimate_parasitics -placement -spef_file $::env(LEVEL_SPEF)

# taps and fillers have no function and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LEVEL_NETLIST)
