source flow/lib/common.tcl

# libraries of the corner: every threshold voltage, and the macros' only view, which is typical
proc read_corner_libraries {corner} {
  set dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} $dates {
      set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
      if {$group ne "SEQ"} {
        append name .gz
      }
      read_liberty [platform_file lib/NLDM/$name]
    }
  }
  foreach macro {fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty [platform_file lib/NLDM/$macro.lib]
  }
}

proc read_level_spef {path {instance ""}} {
  if {![file exists $path]} {
    puts "FLAT FAIL: $path is missing"
    exit 1
  }
  if {$instance eq ""} {
    read_spef $path
  } else {
    read_spef -path $instance $path
  }
}

# the top's netlist linked with the partition's, the top's parasitics and the partition's on each of its copies
proc load_flat_design {top corner netlists top_spef part_spef} {
  set part_master wfp_part
  read_corner_libraries $corner
  foreach netlist $netlists {
    if {![file exists $netlist]} {
      puts "FLAT FAIL: $netlist is missing"
      exit 1
    }
    read_verilog $netlist
  }
  link_design $top
  set partitions [get_cells -quiet -filter "ref_name == $part_master"]
  if {$top ne $part_master && ![llength $partitions]} {
    puts "FLAT FAIL: no copy of $part_master in $top"
    exit 1
  }
  read_level_spef $top_spef
  foreach partition $partitions {
    read_level_spef $part_spef [get_full_name $partition]
  }
  return $partitions
}
