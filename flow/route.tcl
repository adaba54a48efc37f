# Global route after the clock tree, with timing repair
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
# Each global_route call sets the congestion rounds again, 50 unless given.
global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $report_dir/6_groute_repair_congestion.rpt
estimate_parasitics -global_routing
write_summary $report_dir/6_groute_repair_func.summary.rpt "stage 6_groute after repair, mode func, global-route parasitics"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $report_dir/6_groute_repair_func.setup.rpt

if {[sta::worst_slack -max] < $route_slack_floor} {
  error "route: setup slack [format %.3f [sta::worst_slack -max]] ns at global route, too far off to start detailed routing"
}

# antennas
# Repaired after detailed routing only. At global route the repair found 2,830
# violations, inserted 5,390 diodes and 1,470 jumpers, and its reroute of the
# touched nets had not ended after 25 minutes.
check_antennas -report_file $report_dir/6_groute_antennas.rpt
write_db $build_dir/6_groute.odb

