# Global placement, scan stitching by location, port buffers and design repair
source flow/config.tcl
set start_db $build_dir/3_scan.odb
source flow/setup.tcl
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Flops and clock gates keep their first size until the clock tree is built.
# Upsizing one changes the load on the ideal clock net, and the timer then
# recomputes every register's checks, once for each such move.
set sequential_sizes {}
foreach name {sdfrtp_2 sdfrtp_4 sdfxtp_2 sdfxtp_4 sdlclkp_2 sdlclkp_4} {
  lappend sequential_sizes {*}[get_lib_cells */sky130_fd_sc_hd__$name]
}
set_dont_use $sequential_sizes

# The scan controls are left free while the flow repairs, so that shift paths
# are repaired too and buffers on their trees need no new constant propagation.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# global placement
# Timing-driven at both corners. The placer's routability mode is left off:
# it inflated the cells by a third and spread them over the whole core, and
# the longer wires took the global route from 67% to 89% of the tracks. Each
# timing event of the placer runs a repair and then rebuffers every net, which
# takes over an hour at this size. Signal nets are held untouched while it places,
# so the events only time the design and weight the critical nets, and repair
# follows once the cells are placed.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
# SRAM read registers
# The macro drives dout1 only after the falling edge, so its read register has
# half a cycle. Left free, the placer pulled context 4's registers 1.3 mm north
# toward the transport pins, behind 30 repeaters. Each macro's read registers
# are set in a block on the middle's side of its read data pins and held there
# through global placement, which then places their loads around them. A
# placement region of that size made the placer diverge (GPL-0304).
set core [$block getCoreArea]
set row_height_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round(0.46 * $dbu)}]
set read_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set registers {}
  set pin_y 0
  set pins 0
  foreach iterm [$macro getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set pin_y [expr {$pin_y + $y}]
    incr pins
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend registers [$load getInst] }
    }
  }
  set registers [lsort -unique $registers]
  if {$pins == 0 || [llength $registers] == 0} {
    error "place: [$macro getName] has no read registers on dout1"
  }
  set box [$macro getBBox]
  set width [expr {$read_block_columns * $read_block_pitch * $dbu}]
  if {[$macro getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + $read_block_gap * $dbu}]
  } else {
    set x0 [expr {[$box xMin] - $read_block_gap * $dbu - $width}]
  }
  set rows [expr {([llength $registers] + $read_block_columns - 1) / $read_block_columns}]
  set y0 [expr {$pin_y / $pins - $rows * $row_height_dbu}]
  set index 0
  foreach inst $registers {
    set x [expr {$x0 + ($index % $read_block_columns) * $read_block_pitch * $dbu}]
    set y [expr {$y0 + 2 * ($index / $read_block_columns) * $row_height_dbu}]
    set x [expr {[$core xMin] + round(($x - [$core xMin]) / $site_dbu) * $site_dbu}]
    set y [expr {[$core yMin] + round(($y - [$core yMin]) / $row_height_dbu) * $row_height_dbu}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend read_registers $inst
    incr index
  }
}

set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -density $place_density \
  -pad_left $place_pad_left -pad_right $place_pad_right
foreach net $held {
  $net setDoNotTouch 0
}
foreach inst $read_registers {
  $inst setPlacementStatus PLACED
}

source flow/scan_stitch.tcl

# port buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# repair
set tie_lib [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
repair_tie_fanout -separation 0 $tie_lib/$tie_cell/LO
repair_tie_fanout -separation 0 $tie_lib/$tie_cell/HI
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $place_wire_length

# legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# reports, with the constraints as signed off
read_sdc $func_sdc
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $build_dir/4_place.odb
write_verilog $build_dir/4_place.v
