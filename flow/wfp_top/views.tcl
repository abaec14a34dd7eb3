source flow/lib/common.tcl
source flow/wfp_top/setup.tcl

set corner $::env(MODE)
set stage_out $::env(STAGE_OUT)
set views [file dirname $stage_out]
file mkdir $views

read_db $::env(STAGE_IN)
read_top_corner_libraries [list $corner]
read_sdc constraints/$block_name.views.sdc
set_propagated_clock [all_clocks]

# parasitics of the routed metal
extract_parasitics -ext_model_file [platform_file rcx_patterns.rules]
write_spef $stage_out.spef
read_spef $stage_out.spef

write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $stage_out.lib
puts "views: $corner liberty and parasitics written"

# abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$block_name.lef
  puts "views: abstract written"
}
