# Parasitics of a routed DEF by the open extractor, as a SPEF for a stage's repairs. The extractor reads the kit's
# pattern rules, with the platform's resistance for each via layer. Environment: EXTRACT_DEF, EXTRACT_SPEF,
# EXTRACT_MACROS (the kit's macros' LEF names) and EXTRACT_BLOCK_LEFS (hardened blocks' abstracts).
source flow/lib/common.tcl

read_physical_libraries $::env(EXTRACT_MACROS) $::env(EXTRACT_BLOCK_LEFS)
read_def $::env(EXTRACT_DEF)
# one library gives the units in which the platform's values are written
read_liberty [platform_file lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
set_wire_values
foreach layer {M1 V1 V4 V8} { puts "extract: $layer [[[ord::get_db_tech] findLayer $layer] getResistance] ohm" }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [platform_file rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets written to $::env(EXTRACT_SPEF)"
