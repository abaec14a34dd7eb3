source flow/lib/common.tcl
source flow/$::env(BLOCK)/setup.tcl

# the outline, pins and blockages that the top places against
read_db $::env(STAGE_IN)
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT).lef
