# Global route of the placed design, for overflow and the gap track budget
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

# gap track budget
# The pins of stacked SRAMs are reached through the gaps between them, from the
# middle. The guides that cross a column's inner edge inside each gap are
# counted by layer against the horizontal tracks there.
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict lappend columns [[$inst getBBox] xMin] $inst }
}
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set pitch [dict create met1 [expr {round(0.34 * $dbu)}] met3 [expr {round(0.68 * $dbu)}]]

set handle [open $report_dir/groute_gaps.rpt w]
puts $handle [format "%-7s %-16s %-5s %6s %6s %6s" column gap layer wires tracks use]
foreach column_x [lsort -integer [dict keys $columns]] {
  set insts [lmap entry [lsort -integer -index 0 [lmap inst [dict get $columns $column_x] {list [[$inst getBBox] yMin] $inst}]] {lindex $entry 1}]
  set box [[lindex $insts 0] getBBox]
  set west [expr {[$box xMax] < $core_middle}]
  set edge [expr {$west ? [$box xMax] : [$box xMin]}]
  set bounds [list [$core yMin]]
  foreach inst $insts {
    lappend bounds [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
  lappend bounds [$core yMax]

  foreach {low high} $bounds {
    foreach layer {met1 met3} {
      set wires 0
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
          if {[[$guide getLayer] getName] ne $layer} continue
          set guide_box [$guide getBox]
          set middle [expr {([$guide_box yMin] + [$guide_box yMax]) / 2}]
          if {[$guide_box xMin] < $edge && [$guide_box xMax] > $edge && $middle > $low && $middle < $high} {
            incr wires
          }
        }
      }
      set tracks [expr {($high - $low) / [dict get $pitch $layer]}]
      puts $handle [format "%-7s %-16s %-5s %6d %6d %5.0f%%" [expr {$west ? "west" : "east"}] \
        [format "%.0f-%.0f" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]] $layer \
        $wires $tracks [expr {100.0 * $wires / max($tracks, 1)}]]
    }
  }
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
