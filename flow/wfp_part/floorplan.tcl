# core size from the synthesized cell and macro area at the starting utilization
set cell_area [standard_cell_area]
set macro_area [macro_area]
set core_area [expr {($cell_area + $macro_area) / $starting_utilization}]
set line_buffers [macros_of_master fakeregfile_128x64]
set row_buffers [macros_of_master fakeram7_64x256]
if {[llength $line_buffers] != 4 || [llength $row_buffers] != 2} {
  flow_fail "expected four line buffer and two expanded-row macros, found [llength $line_buffers] and [llength $row_buffers]"
}

# 0.432 um is 8 sites and 9 M5 tracks, and 2.16 um is 8 rows and 45 M4 tracks
set x_grid 0.432
set y_grid 2.16
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set line_width [expr {[[[lindex $line_buffers 0] getMaster] getWidth] / double($dbu)}]
set line_height [expr {[[[lindex $line_buffers 0] getMaster] getHeight] / double($dbu)}]
set row_width [expr {[[[lindex $row_buffers 0] getMaster] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex $row_buffers 0] getMaster] getHeight] / double($dbu)}]
# the height is rounded to whole row groups and the width then taken to the nearest track so that the core's area,
# not just its sides, comes closest to the starting utilization
set core_height [snap_nearest [expr {sqrt($core_area)}] $y_grid]
set core_width [snap_nearest [expr {$core_area / $core_height}] $x_grid]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [platform_file openRoad/make_tracks.tcl]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# line buffers, one per quarter of the north edge, flush with the top and pins facing west into the quarter's channel
set quarter [expr {$core_width / 4}]
set index 0
foreach macro $line_buffers {
  set x [snap_down [expr {$core_left + ($index + 1) * $quarter - $line_width}] $x_grid]
  set y [snap_down [expr {$core_top - $line_height}] $y_grid]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation R0
  incr index
}

# expanded-row buffers in the south corners, pins facing each other across the output channel
set row_left [lindex $row_buffers 0]
set row_right [lindex $row_buffers 1]
place_macro -macro_name [$row_left getName] -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name [$row_right getName] \
  -location [list [snap_down [expr {$core_right - $row_width}] $x_grid] $core_bottom] -orientation R0
foreach macro [block_macros] {
  $macro setPlacementStatus FIRM
}

# taps and end caps, with the rows in a macro's halo cut
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by side
set north_top_of_channels [expr {$core_top - $line_height - $macro_halo}]
set south_channel_left [expr {$core_left + $row_width + $macro_halo}]
set south_channel_right [expr {$core_right - $row_width - $macro_halo}]
set east_low [expr {$core_bottom + $row_height + $macro_halo}]
set east_high [expr {$core_top - $line_height - $macro_halo}]
set placed_ports {}

# beat data slice k sits over line buffer k, which stores it
for {set slice 0} {$slice < 4} {incr slice} {
  set names {}
  for {set bit [expr {64 * $slice}]} {$bit < 64 * ($slice + 1)} {incr bit} {
    lappend names "beat_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names \
    -region [pin_region top [expr {$core_left + $slice * $quarter}] [expr {$core_left + ($slice + 1) * $quarter}]]
  lappend placed_ports {*}$names
}

set north_groups [list \
  {beat_valid beat_slot* beat_half desc_*} 0.375 0.625 \
  {rel_mask*} 0.125 0.375 \
  {bist_*} 0.625 0.875]
foreach {patterns low high} $north_groups {
  set names [port_names $patterns]
  set_io_pin_constraint -pin_names $names \
    -region [pin_region top [expr {$core_left + $low * $core_width}] [expr {$core_left + $high * $core_width}]]
  lappend placed_ports {*}$names
}

# row words leave between the expanded-row buffers
set names [port_names {rd_* tile_done tile_error*}]
set_io_pin_constraint -pin_names $names -region [pin_region bottom $south_channel_left $south_channel_right]
lappend placed_ports {*}$names

# clock, reset and test pins on the east edge between the corner macros, chain 0 northernmost
set east_order {scan_in[3] scan_out[3] scan_in[2] scan_out[2] test_mode scan_en clk rst_n scan_in[1] scan_out[1]
                scan_in[0] scan_out[0]}
set_io_pin_constraint -pin_names $east_order -region [pin_region right $east_low $east_high] -group -order
lappend placed_ports {*}$east_order

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
    flow_fail "port [$bterm getName] has no side"
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# power grid with M1 and M2 rails, M5 and M6 straps and supply pins on M6, the macros joined from their M4 pins to M5.
# The M2 rails halve the rails' resistance, which set the worst static drop at the clock buffers.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -macro -name macros -cells $macro_masters -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}
pdngen
