# Last part of the detailed route, with antenna repair, and routed timing
source flow/config.tcl
set start_db $build_dir/6_droute_2.odb
source flow/setup.tcl
source flow/backend_config.tcl
source flow/routed.tcl
set ::clock_tree_built 1
read_sdc $func_sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/routing_resources.tcl
set_placement_padding -masters $tie_cell -left 1 -right 1

# detailed route
detailed_route_with_antennas $report_dir/6_route droute $droute_antenna_args $droute_antenna_routes

write_db $build_dir/6_route.odb

# routed timing
write_parasitics 6_route
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $report_dir/6_route_func.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $report_dir/6_route_func.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_route_func.electrical.rpt
write_summary $report_dir/6_route_func.summary.rpt "stage 6_route, mode func, extracted parasitics"
report_clock_skew -setup -digits 3 > $report_dir/6_route_skew.rpt
report_design_area
