# Last part of the detailed route, after the last round of antenna diodes,
# and routed timing
source flow/config.tcl
source flow/backend_config.tcl
set start_db $build_dir/6_droute_[lindex [dict keys $route_part_passes] end].odb
source flow/setup.tcl
source flow/routed.tcl
set ::clock_tree_built 1
read_sdc $func_sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/routing_resources.tcl
set_placement_padding -masters $tie_cell -left 1 -right 1

# detailed route
detailed_route_saved droute [route_args $report_dir/6_route $route_end_iteration]
puts "route: last part: [expr {$route_end_iteration + 1}] passes left [routed_violations $report_dir/6_route.drc.rpt] violations"
puts "route: [check_antennas -report_file $report_dir/6_route.antennas.rpt] nets over the antenna ratio"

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
