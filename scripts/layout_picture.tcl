set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $::env(MACROS) {
  read_lef $lef_dir/$macro.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach block $::env(BLOCK_LEFS) {
    read_lef $block
  }
}
read_def $::env(DEF)

# the grid's wires are dropped from this copy, since at this scale they hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}] $::env(IMAGE)
