# Global route, antenna repair, detailed route and routed timing
source flow/config.tcl
set start_db $build_dir/5_cts.odb
source flow/setup.tcl
source flow/backend_config.tcl
source flow/routed.tcl
set ::clock_tree_built 1
read_sdc $func_sdc

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# global route
source flow/routing_resources.tcl
# The route goes on with the few overflows that are left, which the detailed
# router clears locally. The stage's report keeps the router's table.
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $report_dir/6_groute_congestion.rpt

estimate_parasitics -global_routing
write_summary $report_dir/6_groute_func.summary.rpt "stage 6_groute, mode func, global-route parasitics"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $report_dir/6_groute_func.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_groute_func.electrical.rpt

# repair at global route
# Timing only: repair_design on global-route parasitics had not finished a
# tenth of the nets after 20 minutes at this size, so slew and capacitance
# are left to the tree stage before and the routed repair after.
repair_timing -setup -setup_margin $setup_margin -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_groute_repair_congestion.rpt
estimate_parasitics -global_routing
write_summary $report_dir/6_groute_repair_func.summary.rpt "stage 6_groute after repair, mode func, global-route parasitics"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $report_dir/6_groute_repair_func.setup.rpt

if {[sta::worst_slack -max] < $route_slack_floor} {
  error "route: setup slack [format %.3f [sta::worst_slack -max]] ns at global route, too far off to start detailed routing"
}

# antennas
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $report_dir/6_groute_antennas.rpt
write_db $build_dir/6_groute.odb

# detailed route
detailed_route_with_antennas $report_dir/6_route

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
