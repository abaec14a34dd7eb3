set block_name wfp_part
set macro_masters {fakeregfile_128x64 fakeram7_64x256}
set supply_nets {VDD VSS}
set barred_cells {DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* *xp*_ASAP7_* *x1p*_ASAP7_*}

# floorplan
set site asap7sc7p5t
set starting_utilization 0.54
set core_margin 2.16
set macro_halo 2.0
set macro_orientations {R0 MY}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.08}
set strap_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 2.16}

# scan
set scan_chains 4
set scan_strips 8
set scan_exceptions {}
set first_stage_patterns {}

# placement
set place_density 0.64

# clock tree
set macro_clock_pins {clk wclk rclk}
set clock_max_skew 30
# hold is repaired to 15 ps over the limit, because flat timing at the top reads it 4 to 6 ps worse than the
# partition alone and routing moves it a few more
set hold_margin 15

# routing
set route_adjustment 0.25
set fill_cells {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set pin_column_masters {fakeregfile_128x64}
