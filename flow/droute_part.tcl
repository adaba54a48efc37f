# One part of the detailed route, saved so that a stopped route goes on from it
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
set route_part_passes 10
detailed_route_saved droute_$part [list -output_drc $report_dir/6_droute_$part.drc.rpt \
  -droute_end_iter [expr {$route_part_passes - 1}] -verbose 1]

write_db $build_dir/6_droute_$part.odb
