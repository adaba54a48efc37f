# Floorplan and scan targets on a placed database:
#   openroad -exit scripts/check_floorplan.tcl             (build/flow/4_place.odb)
#   CHECK_DB=other.odb openroad -exit scripts/check_floorplan.tcl
source flow/config.tcl
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
read_db $check_db

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set failures 0
proc verdict {passed what} {
  if {$passed} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

# frozen outline
# Boxes are x1 y1 x2 y2 in um. Pin spans run from the first to the last signal
# pin centre along each edge (x on the south and north edges, y on the west edge).
set frozen_die {0 0 3197.46 2137.92}
set frozen_core {10.12 10.88 3187.34 2127.04}
set frozen_keepout {2897.46 1887.92 3197.46 2137.92}
set frozen_pin_spans {south {759.69 2441.91} north {759.69 2441.91} west {31.62 191.42}}
proc in_dbu {values} { lmap value $values {expr {round($value * $::dbu)}} }
proc box_list {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc microns {values} { join [lmap value $values {format %.2f [expr {double($value) / $::dbu}]}] " " }

# flow settings
set settings [list $die_width $die_height $core_width $core_height]
set frozen_sizes [list [expr {[lindex $frozen_die 2] - [lindex $frozen_die 0]}] [expr {[lindex $frozen_die 3] - [lindex $frozen_die 1]}] \
  [expr {[lindex $frozen_core 2] - [lindex $frozen_core 0]}] [expr {[lindex $frozen_core 3] - [lindex $frozen_core 1]}]]
verdict [expr {[in_dbu $settings] eq [in_dbu $frozen_sizes]}] "flow outline settings are the frozen die and core (settings $settings)"
verdict [expr {$signal_layers eq "met1-met4"}] "signals route on met1 to met4 (setting $signal_layers)"
verdict [expr {$clock_layers in {met3-met4 met2-met4 met1-met4}}] "clocks route within met1 to met4 (setting $clock_layers)"
verdict [expr {$supply_layer eq "met5"}] "block supply pins on met5 (setting $supply_layer)"
verdict [expr {$scan_chains == 8}] "eight scan chains (setting $scan_chains)"

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
verdict [expr {[box_list $die] eq [in_dbu $frozen_die]}] "die at the frozen ($frozen_die) um ([microns [box_list $die]])"
verdict [expr {[box_list $core] eq [in_dbu $frozen_core]}] "core at the frozen ($frozen_core) um ([microns [box_list $core]])"
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - 1.5) < 0.01}] [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

set macro_area 0.0
set cell_area 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend memories $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$property eq "NULL"} {
  verdict 0 "the floorplan recorded its cell area"
} else {
  set floorplan_cell_area [$property getValue]
  set utilization [expr {100 * ($floorplan_cell_area + $macro_area) / ($core_width * $core_height)}]
  verdict [expr {abs($utilization - 45.0) <= 1.0}] [format "utilization at the floorplan %.1f%% (45%% targeted)" $utilization]
}
puts [format "info  utilization placed %.1f%% with taps and repair buffers" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# keep-out
lassign [in_dbu $frozen_keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
proc overlaps {box} {
  return [expr {[$box xMax] > $::keepout_x1 && [$box yMax] > $::keepout_y1 &&
                [$box xMin] < $::keepout_x2 && [$box yMin] < $::keepout_y2}]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox]]} { lappend intruders [$inst getName] }
}
verdict [expr {[llength $intruders] == 0}] "no cell in the 300 x 250 um keep-out ([llength $intruders] found [lrange $intruders 0 2])"
set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [box_list [$blockage getBBox]] eq [in_dbu $frozen_keepout]} { set hard 1 }
}
verdict $hard "hard placement blockage at the frozen keep-out ($frozen_keepout) um"
foreach layer_name {met1 met2 met3} {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [box_list $box] eq [in_dbu $frozen_keepout]} { set found 1 }
  }
  verdict $found "$layer_name routing blockage at the frozen keep-out"
}

# pins
# Each port's side is judged from its pin box, and groups must run west to east
# (south and north edges) in phy or context order.
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { return $box }
  }
  return ""
}
proc side {box} {
  set die $::die
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set wrong {}
set span [dict create]
set edge_span [dict create]
set in_keepout {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] { lappend supply_pins [[$shape getTechLayer] getName] }
    }
    continue
  }
  if {$box eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  if {[overlaps $box]} { lappend in_keepout $name }
  if {[[$box getTechLayer] getName] ni {met1 met2 met3 met4}} { lappend wrong "$name on [[$box getTechLayer] getName]" }
  regexp {^([a-z_]+)(\[(\d+)\])?$} $name -> base - bit
  if {[string match phy_* $name]} {
    set want south
    set width [expr {$base in {phy_rx_dword phy_tx_dword} ? 32 : $base in {phy_rx_kchar phy_tx_kchar} ? 4 : 1}]
    set group [expr {$bit / $width}]
  } elseif {[string match tp_* $name]} {
    set want north
    set width [expr {$base in {tp_rx_data tp_tx_data} ? 32 : $base in {tp_open_id tp_conn_id} ? 4 : $base eq "tp_conn_status" ? 3 : 1}]
    set group [expr {$bit / $width}]
  } else {
    set want west
    set group ""
  }
  set found [side $box]
  if {$found ne $want} { lappend wrong "$name on the $found edge" }
  set centre [expr {$found eq "west" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  if {[dict exists $edge_span $found]} {
    lassign [dict get $edge_span $found] low high
    dict set edge_span $found [list [expr {min($low, $centre)}] [expr {max($high, $centre)}]]
  } else {
    dict set edge_span $found [list $centre $centre]
  }
  if {$group ne ""} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set key "$want,$group"
    if {[dict exists $span $key]} {
      lassign [dict get $span $key] low high
      dict set span $key [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } else {
      dict set span $key [list $x $x]
    }
  }
}
verdict [expr {[llength $wrong] == 0}] "phy pins south, transport pins north, the rest west ([llength $wrong] wrong [lrange $wrong 0 2])"
verdict [expr {[llength $in_keepout] == 0}] "no pin in the keep-out's span ([lrange $in_keepout 0 2])"
foreach edge {south north} {
  set ordered 1
  for {set group 0} {$group < 7} {incr group} {
    if {![dict exists $span "$edge,$group"] || ![dict exists $span "$edge,[expr {$group + 1}]"]} {
      set ordered 0
      break
    }
    if {[lindex [dict get $span "$edge,$group"] 1] >= [lindex [dict get $span "$edge,[expr {$group + 1}]"] 0]} {
      set ordered 0
    }
  }
  verdict $ordered "$edge groups in order 0 to 7, west to east"
}
dict for {edge frozen} $frozen_pin_spans {
  set measured [expr {[dict exists $edge_span $edge] ? [dict get $edge_span $edge] : {}}]
  verdict [expr {$measured eq [in_dbu $frozen]}] "$edge pins span the frozen $frozen um ([microns $measured])"
}
set supply_layers [lsort -unique $supply_pins]
verdict [expr {$supply_layers eq "met5"}] "supply pins only on met5 ($supply_layers)"

# signal routing, if any, stays below met5
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "met5"} {
      lappend high [$net getName]
      break
    }
  }
}
verdict [expr {[llength $high] == 0}] "no signal guide on met5 ([lrange $high 0 2])"

# SRAMs
verdict [expr {[llength $memories] == 8}] "eight SRAMs ([llength $memories])"
set west {}
set east {}
foreach inst $memories {
  set name [$inst getName]
  regexp {g_context\\?\[(\d+)\\?\]} $name -> context
  set orient [expr {$context < 4 ? "MY" : "R0"}]
  verdict [expr {[$inst getOrient] eq $orient}] "SRAM of context $context is $orient ([$inst getOrient])"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "SRAM of context $context is fixed ([$inst getPlacementStatus])"
  set box [$inst getBBox]
  verdict [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    "SRAM of context $context inside the core"
  set top_offset [expr {fmod([um [$box yMax]], $macro_grid)}]
  verdict [expr {abs($top_offset - $macro_top_offset) < 0.01}] [format "SRAM of context %d top edge %.2f um above the %.1f um grid" $context $top_offset $macro_grid]
  if {$context < 4} { lappend west [list $context [$box xMin] [$box yMin] [$box xMax]] } else { lappend east [list $context [$box xMin] [$box yMin] [$box xMax]] }
}
foreach column [list $west $east] first {0 4} {
  set column [lsort -integer -index 0 $column]
  set contexts [lmap entry $column {lindex $entry 0}]
  set xs [lsort -unique [lmap entry $column {lindex $entry 1}]]
  set ys [lmap entry $column {lindex $entry 2}]
  verdict [expr {$contexts eq [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]] && [llength $xs] == 1 && $ys eq [lsort -integer $ys]}] \
    "contexts $first to [expr {$first + 3}] in one column, south to north"
}
if {[llength $west] && [llength $east]} {
  verdict [expr {[lindex $east 0 1] > [lindex $west 0 3]}] "contexts 4 to 7 east of contexts 0 to 3"
}

set overlapping 0
for {set first 0} {$first < [llength $memories]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $memories]} {incr second} {
    set a [[lindex $memories $first] getBBox]
    set b [[lindex $memories $second] getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      incr overlapping
    }
  }
}
verdict [expr {$overlapping == 0}] "SRAMs do not overlap ($overlapping pairs)"
set off_grid 0
foreach inst $memories {
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} { incr off_grid }
}
verdict [expr {$off_grid == 0}] "SRAMs on the 5 nm manufacturing grid ($off_grid off)"

# supplies
# Every supply pin of every instance, the SRAMs' vccd1 and vssd1 among them,
# must sit on the block's own supply nets.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? $power_net : $ground_net}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $loose] == 0}] "every supply pin on $power_net or $ground_net ([llength $loose] not [lrange $loose 0 2])"
foreach name [list $power_net $ground_net] {
  set net [$block findNet $name]
  verdict [expr {$net ne "NULL" && [llength [$net getSWires]] > 0 && [llength [$net getBTerms]] > 0}] \
    "$name has a grid and block pins"
}

# scan chains
# Each chain is traced from scan_in through buffer trees and flops to scan_out.
# From a flop's output, the buffers that repair put on the net are followed to
# every scan input they reach, and exactly one must be found.
proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]
}
# The falling-edge flop where chain 7 passes from core_clk to reg_clk is the
# only flop without scan, and is followed from its D.
proc is_retiming {inst} {
  return [string match *__dfrtn_* [[$inst getMaster] getName]]
}
proc scan_fanout {net chain} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found out }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [is_retiming $inst])} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}
set flops_total 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match *__sdf* $master_name]} { incr flops_total }
  if {[regexp {__d[a-z]*f[a-z]*_} $master_name] && ![string match *__sdf* $master_name] && ![is_retiming $inst]} {
    verdict 0 "[$inst getName] is a flop without scan"
  }
}
set lengths {}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set count 0
  set last ""
  set reached 0
  set broken ""
  set retimed 0
  while {$net ne "NULL" && $count <= $flops_total} {
    set next [scan_fanout $net $chain]
    if {$next eq "out"} {
      set reached 1
      break
    }
    if {[llength $next] != 1} {
      set broken "[llength $next] scan inputs after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set last [lindex $next 0]
    if {[is_retiming $last]} {
      incr retimed
    } else {
      incr count
    }
    set net [[$last findITerm Q] getNet]
  }
  verdict $reached "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($count flops) $broken"
  lappend lengths $count
  incr stitched $count
  if {$last ne ""} {
    verdict [expr {![string match *sync_stage1_q* [$last getName]]}] "chain $chain does not end on a synchronizer's first stage"
  }
  if {$chain == $scan_reg_chain && $last ne ""} {
    verdict [expr {[clock_port [$last findITerm CLK]] eq "reg_clk"}] "chain $chain ends in the reg_clk flops ([$last getName])"
  }
  set wanted [expr {$chain == $scan_reg_chain}]
  verdict [expr {$retimed == $wanted}] "chain $chain has [expr {$wanted ? "one falling-edge retiming flop" : "no retiming flop"}] ($retimed found)"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$longest - $shortest <= 1}] "chains balanced within one flop ($shortest to $longest)"
verdict [expr {$stitched == $flops_total}] "every scan flop is on a chain ($stitched of $flops_total)"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
