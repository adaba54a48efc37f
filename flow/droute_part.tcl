# One part of the detailed route, saved so that a stopped route goes on from
# it; the parts that backend_config.tcl names end with a round of antenna
# diodes, which the next part routes in a session of its own
source flow/config.tcl
set part $::env(ROUTE_PART)
set start_db [expr {$part == 1 ? "$build_dir/6_groute.odb" : "$build_dir/6_droute_[expr {$part - 1}].odb"}]
source flow/setup.tcl
source flow/backend_config.tcl
source flow/routed.tcl
set ::clock_tree_built 1
read_sdc $func_sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/routing_resources.tcl
set_placement_padding -masters $tie_cell -left 1 -right 1

# The router writes its wires only after its last pass. A part that starts
# from saved wires keeps them. Passes count from 0, so an end iteration of N
# runs N + 1 of them.
set passes [dict get $route_part_passes $part]
detailed_route_saved droute_$part [route_args $report_dir/6_droute_$part [expr {$passes - 1}]]
puts "route: part $part: $passes passes left [routed_violations $report_dir/6_droute_$part.drc.rpt] violations"
if {$part in $antenna_repair_parts} {
  antenna_diodes $report_dir/6_droute_$part
}

write_db $build_dir/6_droute_$part.odb
