# Global route, antenna repair, detailed route and routed timing
source flow/config.tcl
set start_db $build_dir/5_cts.odb
source flow/setup.tcl
source flow/backend_config.tcl
set ::clock_tree_built 1
read_sdc $func_sdc

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

proc write_summary {path title} {
  set handle [open $path w]
  puts $handle $title
  foreach {scene side check} {slow max setup fast max setup slow min hold fast min hold} {
    puts $handle [format "%-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $check $scene \
      [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
  }
  close $handle
}

# global route
source flow/routing_resources.tcl
# The route goes on with overflow left, because the floorplan's channels have
# not yet carried every crossing wire: the detailed router then shows where
# the guides are short, and the overflow stands in the stage's report.
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $report_dir/6_groute_congestion.rpt

estimate_parasitics -global_routing
write_summary $report_dir/6_groute_func.summary.rpt "stage 6_groute, mode func, global-route parasitics"

# repair at global route
# Only when the tree's repair did not survive real wire lengths.
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/6_groute_repair_congestion.rpt
  estimate_parasitics -global_routing
  write_summary $report_dir/6_groute_repair_func.summary.rpt "stage 6_groute after repair, mode func, global-route parasitics"
}
if {[sta::worst_slack -max] < $route_slack_floor} {
  error "route: setup slack [format %.3f [sta::worst_slack -max]] ns at global route, too far off to start detailed routing"
}

# antennas
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $report_dir/6_groute_antennas.rpt
write_db $build_dir/6_groute.odb

# detailed route
set route_args [list -output_drc $report_dir/6_route_drc.rpt -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again, so diodes are added and the
# touched nets routed again for a few rounds.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  if {![repair_antennas $diode_cell]} break
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/6_route_antennas.rpt

# The database is written before extraction, which drops the router's patches.
write_db $build_dir/6_route.odb

# routed timing
define_process_corner -ext_model_index 0 X
foreach scene {slow fast} {
  extract_parasitics -ext_model_file [dict get $rcx_rules $scene]
  write_spef $build_dir/6_route_$scene.spef
}
foreach scene {slow fast} {
  read_spef -corner $scene $build_dir/6_route_$scene.spef
}

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $report_dir/6_route_func.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $report_dir/6_route_func.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_route_func.electrical.rpt
write_summary $report_dir/6_route_func.summary.rpt "stage 6_route, mode func, extracted parasitics"
report_clock_skew -setup -digits 3 > $report_dir/6_route_skew.rpt
report_design_area
