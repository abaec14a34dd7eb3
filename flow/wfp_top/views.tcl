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

# Parasitics of the routed metal by the open extractor, which sign-off runs (flow/lib/extract.tcl, by EXTRACTOR), on
# the final DEF. Written from the router's own extraction, run top-n's slow model put the setup of
# slc3_rsp_data[19] 33.4 ps from flat timing on sign-off's extraction, over the timing-model check's bar of 30 ps.
set def [file rootname $::env(STAGE_IN)].def
set failed [catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$stage_out.spef EXTRACT_MACROS=$::macro_masters \
  EXTRACT_BLOCK_LEFS=$::env(PARTITION_LEF) {*}$::env(EXTRACTOR) flow/lib/extract.tcl > $stage_out.extract.log 2>@1} \
  message]
if {$failed || ![file exists $stage_out.spef]} {
  flow_fail "extraction failed, see $stage_out.extract.log: $message"
}
read_spef $stage_out.spef

write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $stage_out.lib
puts "views: $corner liberty and parasitics written"

# abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$block_name.lef
  puts "views: abstract written"
}
