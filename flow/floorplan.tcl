# Floorplan: outline, SRAM rows, keep-out, pins, taps and power grid
source flow/setup.tcl
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc snap {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }

# outline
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
set core_area [expr {($cell_area + $scan_area + $macro_area) / $target_utilization}]
set core_width [snap [expr {sqrt($core_area * $aspect_ratio)}] 0.46]
set core_height [snap [expr {$core_width / $aspect_ratio}] $row_height]
set margin_x [expr {ceil($die_margin / 0.46) * 0.46}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

# Kept on the block so that the floorplan check can judge utilization as it was sized.
odb::dbDoubleProperty_create $block floorplan_cell_area [expr {$cell_area + $scan_area}]

# SRAM rows
# Two rows of four, R0, so that each write port (din0 on the south edge, addr0 on
# the west) faces the crossbars in the south band and each read port (dout1 on the
# north edge) faces the transport pins. Contexts 0-3 are in the lower row and 4-7
# in the upper one, west to east. The north strip holds the upper row's read
# registers and keeps rows under the keep-out for context 7's read side.
if {[llength $memories] != 8} {
  error "expected 8 SRAM instances, found [llength $memories]"
}
set memory_width [um [[[lindex $memories 0] getMaster] getWidth]]
set memory_height [um [[[lindex $memories 0] getMaster] getHeight]]
# Macro edges sit on the global router's 6.9 um grid, which the macro's width
# is a multiple of. A macro edge part way into a grid cell, next to an
# obstruction already at zero tracks, wraps that edge's capacity round to
# 65,534 tracks (GRT-0113), and the router's resource table is then void.
set channel_free [expr {$core_width - 4 * $memory_width - 2 * $edge_margin}]
set channel_widths [lmap share $channel_shares {snap [expr {$share * $channel_free}] $macro_grid}]
set first_x [expr {ceil(($margin_x + $edge_margin) / $macro_grid - 1e-9) * $macro_grid}]
set east_margin [expr {$margin_x + $core_width - $first_x - 4 * $memory_width - [tcl::mathop::+ {*}$channel_widths]}]
if {min($first_x - $margin_x, $east_margin) < $tap_distance} {
  error "edge margins of [format %.1f [expr {$first_x - $margin_x}]] and [format %.1f $east_margin] um leave no room for taps beside the SRAM rows"
}

# Track budget per row. Each SRAM row is crossed by about 630 wires (296
# transmit lanes, about 150 lanes of the other row, 110 control wires and the
# pointers). The SRAMs obstruct met1 to met3 and most of met4, so every vertical
# wire runs on met2 or met4 in a channel or an edge margin. At the 45% outline
# the free width of about 360 um gives:
#   region          width    met2 (0.46 um)   met4 (0.92 um)
#   middle channel  145 um   315 tracks       157 less 4 straps = 153 tracks
#   outer channel   104 um   225 tracks       112 less 4 straps = 108 tracks
#   margin, each     45 um    98 tracks        49 less 2 straps =  47 tracks
# About 1,370 tracks a row, and the channels hold no cells. With equal 117 um
# channels the global route filled the lower row's middle channel (99% of met2)
# and spilled over the macros beside it, while the outer channels stayed near
# 70%, since the crossbars and the allocator sit below the middle of the row.
# The row gap carries the wires that turn from a channel to the lower row's
# read pins or the upper row's write pins, besides the cells of both. At 100 um
# its horizontal tracks overflowed, so it is 180 um: about 290 met1 and 240 met3
# tracks after the router's derates.
set upper_top [expr {$margin_y + $core_height - $north_strip}]
set upper_y [expr {[snap $upper_top $macro_grid] + $macro_top_offset - $memory_height}]
set lower_y [expr {[snap [expr {$upper_y - $row_gap}] $macro_grid] + $macro_top_offset - $memory_height}]
foreach inst $memories {
  if {![regexp {g_context\\?\[(\d+)\\?\]} [$inst getName] -> context]} {
    error "cannot tell the context of [$inst getName]"
  }
  set column [expr {$context % 4}]
  set x [expr {$first_x + $column * $memory_width + [tcl::mathop::+ 0 {*}[lrange $channel_widths 0 [expr {$column - 1}]]]}]
  set y [expr {$context < 4 ? $lower_y : $upper_y}]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set macro_place($context) [list $x $y]
}
puts [format "floorplan: core %.1f x %.1f um, utilization %.1f%%, south band %.1f um, row gap %.1f um, north strip %.1f um" \
  $core_width $core_height [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$lower_y - $margin_y}] [expr {$upper_y - $lower_y - $memory_height}] \
  [expr {$margin_y + $core_height - $upper_y - $memory_height}]]

# Soft blockages keep the global placer out of the channels between SRAMs,
# whose mouths otherwise overflow, while repair buffers may still go there.
foreach row {0 4} {
  set y [lindex $macro_place($row) 1]
  for {set column 0} {$column < 3} {incr column} {
    set left [expr {[lindex $macro_place([expr {$row + $column}]) 0] + $memory_width + $macro_halo}]
    set right [expr {[lindex $macro_place([expr {$row + $column + 1}]) 0] - $macro_halo}]
    set channel [odb::dbBlockage_create $block [dbu $left] [dbu $y] [dbu $right] [dbu [expr {$y + $memory_height}]]]
    $channel setSoft
  }
}

# keep-out
# Reserved for the chip's fuse bank: no cells, no met1 to met3 wires and no pins.
set keepout [list [expr {$die_width - $keepout_width}] [expr {$die_height - $keepout_height}] $die_width $die_height]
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

# phy groups on the south edge, phy 0 to 7 west to east
set south {}
for {set phy 0} {$phy < 8} {incr phy} {
  lappend south {*}[bits phy_rx_dword [expr {32 * $phy}] [expr {32 * $phy + 31}]]
  lappend south {*}[bits phy_rx_kchar [expr {4 * $phy}] [expr {4 * $phy + 3}]]
  lappend south "phy_rx_valid\[$phy\]" "phy_rx_error\[$phy\]" "phy_link_up\[$phy\]"
  lappend south "phy_tx_ready\[$phy\]" "phy_tx_valid\[$phy\]"
  lappend south {*}[bits phy_tx_kchar [expr {4 * $phy}] [expr {4 * $phy + 3}]]
  lappend south {*}[bits phy_tx_dword [expr {32 * $phy}] [expr {32 * $phy + 31}]]
}
place_edge $south south [expr {$margin_x + 20}] [expr {$die_width - $margin_x - 20}]

# transport groups on the north edge, context 0 to 7 west to east, clear of the keep-out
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
place_edge $north north [expr {$margin_x + 20}] [expr {$keepout_x1 - 20}]

# register port, clocks, resets and scan on the west edge, beside the CSR block in the south band
set west [concat [bits csr_rdata 0 31] csr_error csr_ack [bits csr_wdata 0 31] [bits csr_addr 0 9] \
  csr_write csr_req reg_rst_n reg_clk core_clk core_rst_n scan_mode scan_en \
  [bits scan_in 0 7] [bits scan_out 0 7]]
place_edge $west west [expr {$margin_y + 20}] [expr {$lower_y - 20}]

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
  -orient R0 -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid memory_grid -layers {met4 met5}
pdngen

# reports
set handle [open $report_dir/floorplan.rpt w]
puts $handle [format "die        %.2f x %.2f um" $die_width $die_height]
puts $handle [format "core       %.2f x %.2f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
puts $handle [format "cells      %.0f um2 synthesized, %.0f um2 added by scan twins" $cell_area $scan_area]
puts $handle [format "macros     %.0f um2" $macro_area]
puts $handle [format "utilization %.2f%%" [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
puts $handle [format "edge margins %.2f and %.2f um, channels %s um" [expr {$first_x - $margin_x}] $east_margin \
  [join [lmap width $channel_widths {format %.2f $width}] ", "]]
for {set context 0} {$context < 8} {incr context} {
  puts $handle [format "context %d  SRAM at (%.2f, %.2f) R0" $context {*}$macro_place($context)]
}
close $handle
report_design_area

write_db $build_dir/2_floorplan.odb
