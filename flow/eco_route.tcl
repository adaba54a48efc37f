# One new session of the routed repair's mending round (eco.tcl): it routes
# the database that the session before saved, and then either places diodes
# on the nets still over the antenna ratio and saves the database for the
# next session, or, with no such net or as the last session (ECO_LAST),
# extracts and times the result as the candidate 7_eco_fix. The first
# session that extracts trims the clock feed's routed clusters
# (clock_feed_trim), and gives hold cells to what then reads under the hold
# margin on this extraction; if either changed the netlist, the database is
# saved for the next session instead of the candidate.
source flow/config.tcl
set session $::env(ECO_SESSION)
set start_db $build_dir/7_eco_fix_[expr {$session - 1}].odb
source flow/setup.tcl
source flow/backend_config.tcl
source flow/routed.tcl
source flow/clock_edits.tcl
source flow/clock_feed.tcl
source flow/hold.tcl
source flow/eco_procs.tcl
set ::clock_tree_built 1
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/routing_resources.tcl
set_placement_padding -masters $tie_cell -left 1 -right 1

set prefix $report_dir/7_eco_fix_$session
detailed_route_saved eco_fix_$session [route_args $prefix $route_end_iteration]
set left [routed_violations $prefix.drc.rpt]
set nets [check_antennas -report_file $prefix.antennas.rpt]
puts "eco: session $session: [expr {$route_end_iteration + 1}] passes at most left $left violations, $nets nets over the antenna ratio"
if {$nets > 0 && !$::env(ECO_LAST)} {
  antenna_diodes $prefix
  write_db $build_dir/7_eco_fix_$session.odb
  exit
}
set figures [candidate 7_eco_fix $prefix.drc.rpt]
set trim_report $report_dir/7_eco_feed_trim.rpt
if {!$::env(ECO_LAST) && ![file exists $trim_report]} {
  # The trim's edits start from this session's routed database, whose
  # netlist, places and reset guides are noted first.
  netlist_snapshot
  save_reset_guides
  global_route -start_incremental
  free_sites_init
  set trimmed [clock_feed_trim $build_dir/7_eco_clock_feed.records $trim_report]
  set hold_cells 0
  if {[llength $trimmed] || [dict get $figures hold_wns] < $feed_hold_margin} {
    set hold_cells [feed_hold_cells]
  }
  set handle [open $trim_report a]
  puts $handle "hold cells after the trim: $hold_cells (hold at ff before it [dict get $figures hold_wns] ns)"
  close $handle
  if {[llength $trimmed] || $hold_cells} {
    check_placement -verbose
    clear_changed_wires
    global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
      -congestion_report_file $report_dir/7_eco_trim_congestion.rpt
    restore_reset_guides
    write_db $build_dir/7_eco_fix_$session.odb
    puts "eco: session $session: [llength $trimmed] clock nets trimmed, $hold_cells hold cells, routed in the next session"
    exit
  }
}
set handle [open $report_dir/7_eco_fix.figures w]
puts $handle $figures
close $handle
