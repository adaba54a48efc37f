# One new session of the routed repair's mending round (eco.tcl): it routes
# the database that the session before saved, and then either places diodes
# on the nets still over the antenna ratio and saves the database for the
# next session, or, with no such net or as the last session (ECO_LAST),
# extracts and times the result as the candidate 7_eco_fix.
source flow/config.tcl
set session $::env(ECO_SESSION)
set start_db $build_dir/7_eco_fix_[expr {$session - 1}].odb
source flow/setup.tcl
source flow/backend_config.tcl
source flow/routed.tcl
source flow/eco_procs.tcl
set ::clock_tree_built 1
read_sdc $func_sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/routing_resources.tcl
set_placement_padding -masters $tie_cell -left 1 -right 1

set prefix $report_dir/7_eco_fix_$session
detailed_route_saved eco_fix_$session [route_args $prefix $route_end_iteration]
set left [routed_violations $prefix.drc.rpt]
set nets [check_antennas -report_file $prefix.antennas.rpt]
puts "eco: session $session: [expr {$route_end_iteration + 1}] passes at most left $left violations, $nets nets over the antenna ratio"
if {$nets == 0 || $::env(ECO_LAST)} {
  set figures [candidate 7_eco_fix $prefix.drc.rpt]
  set handle [open $report_dir/7_eco_fix.figures w]
  puts $handle $figures
  close $handle
} else {
  antenna_diodes $prefix
  write_db $build_dir/7_eco_fix_$session.odb
}
