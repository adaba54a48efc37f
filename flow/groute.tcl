# Global route of the placed design, for overflow and the channel track budget
source flow/config.tcl
set start_db $build_dir/4_place.odb
source flow/setup.tcl
read_sdc $func_sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Signals stay on met1 to met4; met5 carries only the grid.
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/routing_resources.tcl

# The clock nets are left out, since they are one net of thousands of pins
# until the tree is built. Their route is not the routed tree's, and routing
# core_clk here stopped the router at an SRAM clock pin (GRT-0228, an edge
# usage wrapped round to 65,535).
global_route -congestion_iterations $groute_iterations -allow_congestion -verbose \
  -skip_large_fanout_nets $wide_net_pins -congestion_report_file $report_dir/groute_congestion.rpt

# channel track budget
# Every vertical wire across a SRAM row runs on met2 or met4 through a channel
# or an edge margin. The guides that cross each row's middle are counted by
# region and layer against the tracks there, less the met4 straps.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend memories $inst }
}
set memories [lmap entry [lsort -integer -index 0 [lmap inst $memories {list [[$inst getBBox] xMin] $inst}]] {lindex $entry 1}]
set rows {}
foreach inst $memories {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set core [$block getCoreArea]
set pitch [dict create met2 [expr {round(0.46 * $dbu)}] met4 [expr {round(0.92 * $dbu)}]]

set handle [open $report_dir/groute_channels.rpt w]
puts $handle [format "%-6s %-12s %-5s %6s %6s %6s" row region layer wires tracks use]
foreach row_y [lsort -integer [dict keys $rows]] {
  set row_insts [dict get $rows $row_y]
  set cut [expr {($row_y + [[[lindex $row_insts 0] getBBox] yMax]) / 2}]
  set edges [list [$core xMin]]
  foreach inst $row_insts {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
  lappend edges [$core xMax]
  set regions {}
  foreach {left right} $edges {
    lappend regions [list $left $right]
  }
  set names [list west channel_1 channel_2 channel_3 east]

  set used [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni {met2 met4}} continue
      set box [$guide getBox]
      if {[$box yMin] >= $cut || [$box yMax] <= $cut} continue
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach region $regions name $names {
        if {$middle >= [lindex $region 0] && $middle < [lindex $region 1]} {
          dict incr used "$name,$layer"
        }
      }
    }
  }

  # met4 straps crossing the cut take about three tracks each.
  set straps [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "met4" || [$box yMin] >= $cut || [$box yMax] <= $cut} continue
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach region $regions name $names {
          if {$middle >= [lindex $region 0] && $middle < [lindex $region 1]} {
            dict incr straps $name
          }
        }
      }
    }
  }

  set row_wires 0
  set row_tracks 0
  foreach region $regions name $names {
    set width [expr {[lindex $region 1] - [lindex $region 0]}]
    foreach layer {met2 met4} {
      set tracks [expr {$width / [dict get $pitch $layer]}]
      if {$layer eq "met4" && [dict exists $straps $name]} {
        set tracks [expr {$tracks - 3 * [dict get $straps $name]}]
      }
      set wires [expr {[dict exists $used "$name,$layer"] ? [dict get $used "$name,$layer"] : 0}]
      incr row_wires $wires
      incr row_tracks $tracks
      puts $handle [format "%-6.1f %-12s %-5s %6d %6d %5.0f%%" [expr {double($row_y) / $dbu}] $name $layer \
        $wires $tracks [expr {100.0 * $wires / max($tracks, 1)}]]
    }
  }
  puts $handle [format "%-6.1f %-12s %-5s %6d %6d %5.0f%%" [expr {double($row_y) / $dbu}] total both \
    $row_wires $row_tracks [expr {100.0 * $row_wires / max($row_tracks, 1)}]]
}
close $handle

# timing with global-route parasitics
estimate_parasitics -global_routing
set handle [open $report_dir/5_groute_func.summary.rpt w]
puts $handle "stage 5_groute, mode func, global-route parasitics"
foreach {scene side check} {slow max setup fast max setup slow min hold fast min hold} {
  puts $handle [format "%-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $check $scene \
    [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
}
close $handle
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $report_dir/5_groute_func.setup.rpt

write_db $build_dir/5_groute.odb
