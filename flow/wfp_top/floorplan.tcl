source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/wfp_top/setup.tcl

read_physical_libraries $macro_masters [list $::env(PARTITION_LEF)]
read_top_libraries
read_verilog $::env(STAGE_IN)
link_design $block_name
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# partitions and pointer macros
set partitions [macros_of_master $partition_master]
set pointer_macros [macros_of_master fakeram7_256x32]
if {[llength $partitions] != 4 || [llength $pointer_macros] != 2} {
  flow_fail "expected four partitions and two pointer macros, found [llength $partitions] and [llength $pointer_macros]"
}
set partition_cell [$db findMaster $partition_master]
set part_width [expr {[$partition_cell getWidth] / double($dbu)}]
set part_height [expr {[$partition_cell getHeight] / double($dbu)}]
set pointer_cell [$db findMaster fakeram7_256x32]
set pointer_width [expr {[$pointer_cell getWidth] / double($dbu)}]
set pointer_height [expr {[$pointer_cell getHeight] / double($dbu)}]

# cell area by strip, counting every plain flop at the size of its scan twin
proc cell_area {inst} {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([LR])$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# every cell's strip, by its unit or by its neighbours
set assignment [strip_assignment]
set strip_area [dict create north 0.0 south 0.0 west 0.0]
set strip_count [dict create north 0 south 0 west 0]
dict for {inst strip} $assignment {
  dict set strip_area $strip [expr {[dict get $strip_area $strip] + [cell_area $inst]}]
  dict incr strip_count $strip
}
foreach strip {north south west} {
  puts [format "floorplan: %s strip %d cells, %.1f um2" $strip [dict get $strip_count $strip] \
    [dict get $strip_area $strip]]
}

# grids: 0.432 um is 8 sites and 9 M5 tracks, 2.16 um is 8 rows and 45 M4 tracks
set x_grid 0.432
set y_grid 2.16
set array_width [expr {2 * $part_width + $vertical_channel_width}]
set array_height [expr {2 * $part_height + $horizontal_channel_width}]

# signals that leave each strip, to a port on another edge, a partition or another strip; about half of them pass
# the strip's middle, along it
set leaving [dict create north 0 south 0 west 0]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $assignment $inst]} {
      lappend places [dict get $assignment $inst]
    } elseif {[[$inst getMaster] getName] eq $partition_master} {
      lappend places partition
    } else {
      lappend places west
    }
  }
  foreach bterm [$net getBTerms] {
    lappend places [port_strip $bterm]
  }
  set places [lsort -unique $places]
  if {[llength $places] > 1} {
    foreach strip [lsearch -all -inline -regexp $places {^(north|south|west)$}] {
      dict incr leaving $strip
    }
  }
}

# signal tracks per um on M2 to M7, across and along the rows
set tracks_per_um [dict create HORIZONTAL 0.0 VERTICAL 0.0]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    dict set tracks_per_um [$layer getDirection] \
      [expr {[dict get $tracks_per_um [$layer getDirection]] + double($dbu) / [$layer getPitch]}]
  }
}
proc width_for_wires {strip direction} {
  return [expr {[dict get $::leaving $strip] / 2.0 / ([dict get $::tracks_per_um $direction] * $::track_share)}]
}

# north and south strips span the partition array, sized for their cells or for the wires along them, whichever
# needs more; each keeps the partitions' halo clear of rows
foreach strip {north south} {
  set for_cells [expr {[dict get $strip_area $strip] / $strip_utilization / $array_width}]
  set for_wires [width_for_wires $strip HORIZONTAL]
  dict set strip_size $strip [snap_up [expr {max($for_cells, $for_wires, $strip_minimum) + $block_halo}] $y_grid]
  puts [format "floorplan: %s strip %.1f um for cells, %.1f um for %d signals leaving it" $strip $for_cells \
    $for_wires [dict get $leaving $strip]]
}
set north_height [dict get $strip_size north]
set south_height [dict get $strip_size south]
set core_height [expr {$south_height + $array_height + $north_height}]

# the west strip runs the full height and holds the two pointer macros beside its logic; its wires pass the
# macros, which close M1 to M4
set pointer_footprint [expr {2 * ($pointer_width + 2 * $block_halo) * ($pointer_height + 2 * $block_halo)}]
set for_cells [expr {([dict get $strip_area west] / $strip_utilization + $pointer_footprint) / $core_height}]
set for_wires [expr {[width_for_wires west VERTICAL] + $pointer_width + 2 * $block_halo}]
set west_width [snap_up [expr {max($for_cells, $for_wires, $pointer_width + 2 * $block_halo + $strip_minimum) + \
  $block_halo}] $x_grid]
puts [format "floorplan: west strip %.1f um for cells, %.1f um for %d signals leaving it" $for_cells $for_wires \
  [dict get $leaving west]]

# place_macro moves a mirrored column onto the M5 tracks, by up to one track, so the core runs one grid step east
# of the array; the rows there fall inside the halo and are cut
set core_width [expr {$west_width + $array_width + $x_grid}]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set array_left [expr {$core_left + $west_width}]
set array_bottom [expr {$core_bottom + $south_height}]
set array_top [expr {$array_bottom + $array_height}]
puts [format "floorplan: partition %.3f x %.3f um, channels %.3f um (vertical) and %.3f um (horizontal)" $part_width \
  $part_height $vertical_channel_width $horizontal_channel_width]
puts [format "floorplan: strips north %.2f um, south %.2f um, west %.3f um" $north_height $south_height $west_width]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source [platform_file openRoad/make_tracks.tcl]

# partitions, west column in R0 and east column in MY, so both clock pins face the vertical channel
set column_x [dict create west $array_left east [expr {$array_left + $part_width + $vertical_channel_width}]]
set row_y [dict create south $array_bottom north [expr {$array_bottom + $part_height + $horizontal_channel_width}]]
foreach {name slot} $partition_slots {
  lassign $slot column row orientation
  place_macro -macro_name $name -location [list [dict get $column_x $column] [dict get $row_y $row]] \
    -orientation $orientation
}

# pointer macros against the west column, one each side of the horizontal channel, pins facing west into the strip
set pointer_x [snap_down [expr {$array_left - 2 * $block_halo - $pointer_width}] $x_grid]
set middle [expr {$array_bottom + $part_height + $horizontal_channel_width / 2}]
set pointer_y [list [snap_down [expr {$middle - $block_halo - $pointer_height}] $y_grid] \
  [snap_up [expr {$middle + $block_halo}] $y_grid]]
foreach macro $pointer_macros y $pointer_y {
  place_macro -macro_name [$macro getName] -location [list $pointer_x $y] -orientation R0
}
foreach macro [block_macros] {
  $macro setPlacementStatus FIRM
}

# keep-outs: rows cut around the blocks, channels only for the clock trunk and repeaters
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo -row_min_width $block_halo
set channel_x [expr {$array_left + $part_width}]
set channel_y [expr {$array_bottom + $part_height}]
create_blockage -soft -region [list $channel_x $array_bottom [expr {$channel_x + $vertical_channel_width}] $array_top]
create_blockage -soft -region [list $array_left $channel_y $core_right [expr {$channel_y + $horizontal_channel_width}]]

# strips as regions; their units' cells join them just before placement, once the scan flops are in
set west_edge [expr {$array_left - $block_halo}]
set strip_boxes [dict create \
  north [list $west_edge [expr {$array_top + $block_halo}] $core_right $core_top] \
  south [list $west_edge $core_bottom $core_right [expr {$array_bottom - $block_halo}]] \
  west  [list $core_left $core_bottom $west_edge $core_top]]
foreach strip {north south west} {
  set region [odb::dbRegion_create $block $strip]
  lassign [dict get $strip_boxes $strip] x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# pins: slice ports by quarter of the north edge, tile and command ports south, APB, reset and test west
set placed_ports {}
set quarter [expr {$array_width / 4}]

# Each slice's ports are spread evenly over its quarter, request first and then response, bits in order. Left to
# the pin placer, which sees no cells yet, they crowded into 25 um of each quarter towards the die's middle, and the
# four slices' response logic and the crossbar followed them there.
set m5_pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / double($dbu)}]
set m5_offset 0.012
set pin_y [expr {$die_height - 0.042}]
for {set slice 0} {$slice < 4} {incr slice} {
  set ports [port_names [list slc${slice}_*]]
  set names {}
  foreach group {req_valid req_ready req_tag req_addr rsp_valid rsp_ready rsp_last rsp_tag rsp_data} {
    lappend names {*}[lmap name $ports { expr {[regsub {\[\d+\]$} $name {}] eq "slc${slice}_$group" ? $name : [continue]} }]
  }
  if {[llength $names] != [llength $ports]} {
    flow_fail "slice $slice has ports outside the request and response groups"
  }
  set step [expr {$quarter / [llength $names]}]
  set start [expr {$array_left + $slice * $quarter}]
  set index 0
  foreach name $names {
    set x [expr {$m5_offset + $m5_pitch * round(($start + ($index + 0.5) * $step - $m5_offset) / $m5_pitch)}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $pin_y] -pin_size {0.024 0.084}
    incr index
  }
  lappend placed_ports {*}$names
}

# clk enters at the foot of the vertical channel; the tile halves sit under the partition columns that fill them
set clock_x [expr {$channel_x + $vertical_channel_width / 2}]
set_io_pin_constraint -pin_names clk -region [pin_region bottom [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}]]
lappend placed_ports clk
set names [port_names {cmd_*}]
set_io_pin_constraint -pin_names $names -region [pin_region bottom $core_left $array_left]
lappend placed_ports {*}$names
set low_half {}
set high_half {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend low_half "tile_data\[$bit\]"
  lappend high_half "tile_data\[[expr {$bit + 512}]\]"
}
set_io_pin_constraint -pin_names $low_half -region [pin_region bottom $array_left [expr {$clock_x - 2}]]
set_io_pin_constraint -pin_names $high_half -region [pin_region bottom [expr {$clock_x + 2}] $core_right]
set names [port_names {tile_valid tile_ready tile_last tile_dtype tile_error}]
set_io_pin_constraint -pin_names $names -region [pin_region bottom [expr {$clock_x - 20}] [expr {$clock_x + 20}]]
lappend placed_ports {*}$low_half {*}$high_half {*}$names

set names [port_names {apb_* pclk presetn rst_n scan_* test_mode}]
set_io_pin_constraint -pin_names $names -region [pin_region left $core_bottom $core_top]
lappend placed_ports {*}$names

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
    flow_fail "port [$bterm getName] has no side"
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

apply_top_settings
check_macro_placement $macro_orientations
save_stage $::env(STAGE_OUT)
