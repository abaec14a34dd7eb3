source flow/lib/common.tcl
source flow/$::env(BLOCK)/setup.tcl

set corner $::env(MODE)
set views [file dirname $::env(STAGE_OUT)]
file mkdir $views

read_db $::env(STAGE_IN)
read_corner_libraries [list $corner] $macro_masters
read_sdc constraints/$block_name.views.sdc
set_propagated_clock [all_clocks]

# parasitics of the routed metal
extract_parasitics -ext_model_file [platform_file rcx_patterns.rules]
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef

write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $::env(STAGE_OUT).lib
puts "views: $corner liberty and parasitics written"

# abstract and netlist, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$block_name.lef
  set physical_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} && [$master getName] ni $physical_masters} {
      lappend physical_masters [$master getName]
    }
  }
  write_verilog -remove_cells $physical_masters $views/$block_name.v
  puts "views: abstract and netlist written"
}
