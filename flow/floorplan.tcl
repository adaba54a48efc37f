# Floorplan: outline, SRAM rows, keep-out, pins, taps and power grid
source flow/setup.tcl
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# cell area
# Utilization counts cells and macros over the core. Flops are counted at the
# size of their scan twins, which the scan stage swaps in before placement.
array set scan_twin $scan_flops
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend memories $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[info exists scan_twin([$master getName])]} {
    set twin [[ord::get_db] findMaster $scan_twin([$master getName])]
    set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}
set utilization [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]

# outline
set margin_x [expr {($die_width - $core_width) / 2}]
set margin_y [expr {($die_height - $core_height) / 2}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

# initialize_floorplan moves a core edge that is off the site or row grid
# inward and only warns (IFP-0028). Stop unless the die and the rows match the
# frozen figures to the database unit.
set xs {}
set ys {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set die [$block getDieArea]
set built [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set wanted [list 0 0 [dbu $die_width] [dbu $die_height] \
  [dbu $margin_x] [dbu $margin_y] [dbu [expr {$margin_x + $core_width}]] [dbu [expr {$margin_y + $core_height}]]]
if {$built ne $wanted} {
  error "die and rows at $built dbu, not the frozen $wanted"
}

# Kept on the block so that the floorplan check can judge the utilization at the floorplan.
odb::dbDoubleProperty_create $block floorplan_cell_area [expr {$cell_area + $scan_area}]

# SRAM columns
# Two columns of four along the west and east edges, contexts 0-3 in the west
# column and 4-7 in the east one, south to north. The logic between them then
# reaches the phy pins on the south edge and the transport pins on the north
# edge without crossing a macro. With two rows of four across the core, the
# channels between the lower row's macros filled over their whole height and
# the global route spilled 7,563 grid edges over the macros.
# The east column is R0 and the west column MY, so that both turn the write
# port's side pins (addr0, csb0, web0, clk0) to the middle. The read port's
# addr1[6:2] and csb1 then face the die edge and run in the edge margin. The
# write data (south edge) and read data (north edge) of neighbouring macros
# share the gap between them.
if {[llength $memories] != 8} {
  error "expected 8 SRAM instances, found [llength $memories]"
}
set memory_width [um [[[lindex $memories 0] getMaster] getWidth]]
set memory_height [um [[[lindex $memories 0] getMaster] getHeight]]

# Macro edges sit on the global router's 6.9 um grid, which the macro's width
# is a multiple of. A macro edge part way into a grid cell, next to an
# obstruction already at zero tracks, wraps that edge's capacity round to
# 65,534 tracks (GRT-0113), and the router's resource table is then void.
set west_x [expr {ceil(($margin_x + $edge_margin) / $macro_grid - 1e-9) * $macro_grid}]
set east_x [expr {floor(($margin_x + $core_width - $edge_margin - $memory_width) / $macro_grid + 1e-9) * $macro_grid}]

# The east column stays below the keep-out, with equal gaps, the last one
# under the keep-out for context 7's read pins. The west column leaves a band
# at the south-west corner for the register port pins and the CSR block.
set keepout_y1 [expr {$die_height - $keepout_height}]
set east_gap [expr {($keepout_y1 - $margin_y - 4 * $memory_height) / 5}]
set west_gap [expr {($core_height - $west_band - 4 * $memory_height) / 4}]
proc column_tops {bottom gap} {
  set tops {}
  for {set index 0} {$index < 4} {incr index} {
    set top [expr {$bottom + ($index + 1) * $::memory_height + $index * $gap}]
    lappend tops [expr {round(($top - $::macro_top_offset) / $::macro_grid) * $::macro_grid + $::macro_top_offset}]
  }
  return $tops
}
set west_tops [column_tops [expr {$margin_y + $west_band}] $west_gap]
set east_tops [column_tops [expr {$margin_y + $east_gap}] $east_gap]
if {[lindex $east_tops end] > $keepout_y1 - 0.8 * $east_gap} {
  error "the east column reaches [format %.1f [lindex $east_tops end]] um, too close to the keep-out at [format %.1f $keepout_y1] um"
}
foreach inst $memories {
  if {![regexp {g_context\\?\[(\d+)\\?\]} [$inst getName] -> context]} {
    error "cannot tell the context of [$inst getName]"
  }
  if {$context < 4} {
    set x $west_x
    set top [lindex $west_tops $context]
    set orient MY
  } else {
    set x $east_x
    set top [lindex $east_tops [expr {$context - 4}]]
    set orient R0
  }
  set y [expr {$top - $memory_height}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set macro_place($context) [list $x $y $orient]
}
set middle_x1 [expr {$west_x + $memory_width}]
set middle_x2 $east_x
puts [format "floorplan: core %.1f x %.1f um, utilization %.1f%%, middle %.1f um wide, gaps %.1f um west and %.1f um east" \
  $core_width $core_height $utilization \
  [expr {$middle_x2 - $middle_x1}] $west_gap $east_gap]

# keep-out
# Reserved for the chip's fuse bank: no cells, no met1 to met3 wires and no pins.
set keepout [list [expr {$die_width - $keepout_width}] $keepout_y1 $die_width $die_height]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
odb::dbBlockage_create $block [dbu $keepout_x1] [dbu $keepout_y1] [dbu $keepout_x2] [dbu $keepout_y2]
foreach layer_name {met1 met2 met3} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer [dbu $keepout_x1] [dbu $keepout_y1] [dbu $keepout_x2] [dbu $keepout_y2]
}

# taps
# Rows are cut back to the keep-out's west edge, and around the SRAMs and their
# halos, before taps go in, so that no tap or rail lands in either. The row just
# below the keep-out is cut too, because its upper rail would touch the met1
# blockage and be trimmed, leaving its taps without ground.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] + $row_height <= $keepout_y1 || [um [$box xMax]] <= $keepout_x1} continue
  set name [$row getName]
  set row_site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {([dbu $keepout_x1] - $origin_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell

# pins
# Pins sit on routing tracks: met2 x = 0.23 + 0.46 k, met3 y = 0.34 + 0.68 k.
proc place_edge {names edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    if {$edge eq "west"} {
      set y [expr {0.34 + 0.68 * round(($position - 0.34) / 0.68)}]
      place_pin -pin_name $name -layer $::horizontal_pin_layer -location [list 0.6 $y] \
        -pin_size {1.2 0.3} -force_to_die_boundary
    } else {
      set x [expr {0.23 + 0.46 * round(($position - 0.23) / 0.46)}]
      set y [expr {$edge eq "south" ? 0.6 : $::die_height - 0.6}]
      place_pin -pin_name $name -layer $::vertical_pin_layer -location [list $x $y] \
        -pin_size {0.3 1.2} -force_to_die_boundary
    }
    incr index
  }
}
proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# phy groups on the south edge, phy 0 to 7 west to east, between the columns
set south {}
for {set phy 0} {$phy < 8} {incr phy} {
  lappend south {*}[bits phy_rx_dword [expr {32 * $phy}] [expr {32 * $phy + 31}]]
  lappend south {*}[bits phy_rx_kchar [expr {4 * $phy}] [expr {4 * $phy + 3}]]
  lappend south "phy_rx_valid\[$phy\]" "phy_rx_error\[$phy\]" "phy_link_up\[$phy\]"
  lappend south "phy_tx_ready\[$phy\]" "phy_tx_valid\[$phy\]"
  lappend south {*}[bits phy_tx_kchar [expr {4 * $phy}] [expr {4 * $phy + 3}]]
  lappend south {*}[bits phy_tx_dword [expr {32 * $phy}] [expr {32 * $phy + 31}]]
}
place_edge $south south [expr {$middle_x1 + 20}] [expr {$middle_x2 - 20}]

# transport groups on the north edge, context 0 to 7 west to east, between the columns
set north {}
for {set context 0} {$context < 8} {incr context} {
  lappend north {*}[bits tp_rx_data [expr {32 * $context}] [expr {32 * $context + 31}]]
  lappend north "tp_rx_valid\[$context\]" "tp_rx_last\[$context\]" "tp_rx_error\[$context\]" "tp_rx_ready\[$context\]"
  lappend north "tp_open_req\[$context\]" {*}[bits tp_open_id [expr {4 * $context}] [expr {4 * $context + 3}]]
  lappend north "tp_close_req\[$context\]" "tp_conn_up\[$context\]"
  lappend north {*}[bits tp_conn_id [expr {4 * $context}] [expr {4 * $context + 3}]]
  lappend north {*}[bits tp_conn_status [expr {3 * $context}] [expr {3 * $context + 2}]]
  lappend north "tp_tx_ready\[$context\]" "tp_tx_valid\[$context\]" "tp_tx_last\[$context\]"
  lappend north {*}[bits tp_tx_data [expr {32 * $context}] [expr {32 * $context + 31}]]
}
place_edge $north north [expr {$middle_x1 + 20}] [expr {$middle_x2 - 20}]

# register port, clocks, resets and scan on the west edge, below the west column
set west [concat [bits csr_rdata 0 31] csr_error csr_ack [bits csr_wdata 0 31] [bits csr_addr 0 9] \
  csr_write csr_req reg_rst_n reg_clk core_clk core_rst_n scan_mode scan_en \
  [bits scan_in 0 7] [bits scan_out 0 7]]
place_edge $west west [expr {$margin_y + 20}] [expr {[lindex $macro_place(0) 1] - 20}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "pins left unplaced: [lrange $unplaced 0 9]"
}

# power grid
# met1 rails, met4 straps up and met5 straps across; the met5 straps are the
# block's supply pins. The SRAMs' met4 rings join the met5 straps that cross them.
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}
define_pdn_grid -name memory_grid -voltage_domains CORE -macro -cells $memory_master \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid memory_grid -layers {met4 met5}
pdngen

# soft placement blockages over the SRAM columns
# The placer otherwise fills the gaps between a column's SRAMs with the logic
# of their contexts, and the global route overflows where the gaps meet the
# middle. A soft blockage keeps global placement out, while repair buffers may
# still go there. The west column's covers its gaps from the lowest SRAM to the
# core's top edge (the band below stays open for the register port), the east
# column's from the core's bottom edge to the keep-out.
set column_blockages [list \
  [expr {$west_x - $macro_halo}] [expr {[lindex $macro_place(0) 1] - $macro_halo}] \
  [expr {$west_x + $memory_width + $macro_halo}] [expr {$margin_y + $core_height}] \
  [expr {$east_x - $macro_halo}] $margin_y [expr {$east_x + $memory_width + $macro_halo}] $keepout_y1]
foreach {x1 y1 x2 y2} $column_blockages {
  set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
}

# reports
set handle [open $report_dir/floorplan.rpt w]
puts $handle [format "die        %.2f x %.2f um" $die_width $die_height]
puts $handle [format "core       %.2f x %.2f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
puts $handle [format "cells      %.0f um2 synthesized, %.0f um2 added by scan twins" $cell_area $scan_area]
puts $handle [format "macros     %.0f um2" $macro_area]
puts $handle [format "utilization %.2f%% of the frozen core" $utilization]
puts $handle [format "edge margins %.2f and %.2f um, middle %.2f um, gaps %.2f um west and %.2f um east" \
  [expr {$west_x - $margin_x}] [expr {$margin_x + $core_width - $east_x - $memory_width}] \
  [expr {$middle_x2 - $middle_x1}] $west_gap $east_gap]
for {set context 0} {$context < 8} {incr context} {
  puts $handle [format "context %d  SRAM at (%.2f, %.2f) %s" $context {*}$macro_place($context)]
}
close $handle
report_design_area

write_db $build_dir/2_floorplan.odb
