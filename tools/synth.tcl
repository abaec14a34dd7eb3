set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# slow corner, lvt and rvt
foreach vt {LVT RVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# macros last, since the first library sets the units
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# every flop must have a scan twin (SDFH, QN only), so DFFHQx4, the falling-edge flops and the latches are barred.
# The asynchronous-reset flop is kept for the top's reset synchronizers, and scan flops come in after the floorplan.
set barred {DFFHQx4_* DFFL* DHL* DLL* SDF* *xp*_ASAP7_* *x1p*_ASAP7_*}
if {$top ne "wfp_top"} {
  lappend barred DFFASRHQN*
}
set_dont_use $barred

# sources
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  set blackboxes $::env(SYNTH_BLACKBOX)
}
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top $::env(SYNTH_RTL)

# registers as written, for the rtl check and the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out/stages

# results
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
