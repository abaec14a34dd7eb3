source flow/lib/common.tcl
source flow/wfp_part/setup.tcl

set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# one corner per session, so that the fast view does not take the slow clock-to-output
dict set corner_files slow SS
dict set corner_files fast FF
set process [dict get $corner_files $corner]
foreach vt {LVT RVT} {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [platform_file lib/NLDM/asap7sc7p5t_[format $group $vt $process]]
  }
}
foreach macro $macro_masters {
  read_liberty [platform_file lib/NLDM/$macro.lib]
}
read_db $::env(STAGE_IN)

# the driving cell would be counted into every arc of the model, so the views are timed without it
set sdc_lines {}
set source [open constraints/$block_name.sdc]
foreach line [split [read $source] \n] {
  if {![string match {set_driving_cell *} [string trim $line]]} {
    lappend sdc_lines $line
  }
}
close $source
set view_sdc $view_dir/$block_name.$corner.sdc
set target [open $view_sdc w]
puts $target [join $sdc_lines \n]
close $target
read_sdc $view_sdc
set_wire_values
estimate_parasitics -placement

write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $view_dir/${block_name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$block_name.lef
}
