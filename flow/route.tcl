# Global route after the clock tree, with timing repair
source flow/config.tcl
set start_db $build_dir/5_cts.odb
source flow/setup.tcl
source flow/backend_config.tcl
source flow/routed.tcl
source flow/hold.tcl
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
# Clock buffers are kept for the trees, so that no data net gets a weak
# clkbuf_1 as a repeater. repair_design on global-route parasitics took 25 s
# on route_4's database (755 slew and 35 capacitance misses).
set_dont_use [get_lib_cells $data_dont_use]
design_repair -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin -verbose
hold_repair $hold_margin
global_route -start_incremental
detailed_placement
# Each global_route call sets the congestion rounds again, 50 unless given.
global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $report_dir/6_groute_repair_congestion.rpt

# antennas
# Diodes go in at global route, where the legalizer may still move cells.
# After the detailed route they took a clean route back to 67,338 violations
# (route_4). Jumpers would change the layers of the guides, so only diodes
# are used here.
check_antennas -report_file $report_dir/6_groute_antennas_before.rpt
repair_antennas $diode_cell -diode_only -iterations $antenna_groute_iterations \
  -ratio_margin $antenna_ratio_margin -allow_congestion

# The diodes load their nets, and on the weakest drivers they took the slew
# to 3.1 ns, so slew and capacitance are repaired once more.
# Inside an incremental route the repair's own reroutes stop on congestion
# (GRT-0232), so the incremental route starts after it, as above.
estimate_parasitics -global_routing
design_repair -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $report_dir/6_groute_antenna_congestion.rpt
check_placement -verbose
check_antennas -report_file $report_dir/6_groute_antennas.rpt

# setup once more
# The hold repair above can put a delay cell where setup has little room:
# on route_10's database the setup repair ended at +0.194 ns, and after the
# hold repair and the diodes the stage read -0.311 ns, on a path from the
# input phy_tx_ready[5] through a dlygate4sd3_1 of 1.125 ns that the hold
# repair had put there. A last setup repair that keeps every buffer (so the
# hold cells stay) brought that database to +0.094 ns with hold unchanged
# (groute_16, at a margin of 0.1 ns); it runs at the stage's setup margin
# here. In route_11 that left one hold endpoint at -0.023 ns at ff, so hold
# is repaired once more, with its cells kept off paths with less than the
# routed repair's setup margin.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
hold_repair $hold_margin $eco_setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $report_dir/6_groute_setup_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
write_summary $report_dir/6_groute_repair_func.summary.rpt "stage 6_groute after repair, mode func, global-route parasitics"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $report_dir/6_groute_repair_func.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_groute_repair_func.electrical.rpt

if {[sta::worst_slack -max] < $route_slack_floor} {
  write_db $build_dir/6_groute_rejected.odb
  error "route: setup slack [format %.3f [sta::worst_slack -max]] ns at global route, too far off to start detailed routing"
}
write_db $build_dir/6_groute.odb
