source flow/lib/common.tcl
source flow/wfp_top/setup.tcl

read_db $::env(STAGE_IN)
save_stage $::env(STAGE_OUT)

# netlist without taps, fill and decap
set physical_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} && [$master getName] ni $physical_masters} {
    lappend physical_masters [$master getName]
  }
}
write_verilog -remove_cells $physical_masters $::env(STAGE_OUT).v

# gds: the partition is placed by its abstract and drawn from its own final layout; the pointer macros have none
set lefs [list [platform_file lef/asap7_tech_1x_201209.lef]]
foreach vt {R L} {
  lappend lefs [platform_file lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macro_masters {
  lappend lefs [platform_file lef/$macro.lef]
}
lappend lefs $::env(PARTITION_LEF)
set cell_layouts [lmap vt {R L} { platform_file gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
if {[catch {exec -ignorestderr $python flow/wfp_top/gds.py $::env(STAGE_OUT).def $::env(STAGE_OUT).gds \
              [platform_file KLayout/asap7.lyt] $lefs $cell_layouts $::env(PARTITION_GDS) {fake*}} message]} {
  flow_fail "gds merge: $message"
}
puts $message
