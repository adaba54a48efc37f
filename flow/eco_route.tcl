# One new session of the routed repair's mending round (eco.tcl): it routes
# the database that the session before saved, and then, unless it is the
# last session (ECO_LAST), saves the database for the next session when the
# route left work: the nets that the router's report names lose their wires,
# and the nets over the antenna ratio get diodes. A session whose route
# leaves neither extracts and times the result as the candidate 7_eco_fix.
# The first session that extracts trims the clock feed's routed clusters
# (clock_feed_trim), and gives hold cells to what then reads under the hold
# margin on this extraction; if either changed the netlist, the database is
# saved for the next session instead of the candidate.
#
# A route that stops on DRT-1231 (a pin without an access point) is not
# taken up again in the same session: the router's state at the stop is
# left out, the pins' cells are added to 7_eco_fix_SESSION.access and the
# session ends with the marker 7_eco_fix_SESSION.again, so that eco.tcl runs
# it once more from the same saved database, with the wires of every net on
# those cells removed before its route.
package require struct::set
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
# Pins on which an earlier attempt of this session stopped (DRT-1231): the
# nets on their cells lose their wires before the route.
set access_file $build_dir/7_eco_fix_$session.access
set access_pins {}
if {[file exists $access_file]} {
  set handle [open $access_file]
  set access_pins [lsort -unique [string trim [read $handle]]]
  close $handle
  set nets {}
  foreach pin $access_pins {
    if {![regexp {^(.*)/[^/]+$} $pin -> inst_name] || [set inst [$block findInst $inst_name]] eq "NULL"} {
      error "a pin named in $access_file is not in the database: $pin"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  puts "eco: session $session: wires of [clear_wires $nets] nets on the cells of [llength $access_pins] pins without an access point in an earlier attempt removed"
}
# The first session routes the reset nets again, as every route from saved
# wires does (detailed_route_saved, routed.tcl). A later session leaves them
# as the session before routed them, since each new route of the reset nets
# can leave some of them over the antenna ratio, unless an earlier attempt
# of this session stopped on a reset pin.
set reset_stop 0
foreach pin $access_pins {
  if {[lindex [split $pin /] end] in $route_saved_clear_pins} { set reset_stop 1 }
}
if {$session > 1 && !$reset_stop} {
  set route_saved_cleared 1
}
set route_access_attempts 0
if {[catch {detailed_route_saved eco_fix_$session [route_args $prefix $route_end_iteration]} message]} {
  if {$message ne "DRT-1231"} {
    error $message
  }
  set handle [open $build_dir/logs/eco_fix_$session.log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
  close $handle
  set stopped_pins {}
  foreach {line pin} $pins {
    if {![regexp {^(.*)/[^/]+$} $pin -> inst_name] || [$block findInst $inst_name] eq "NULL"} {
      error "DRT-1231 on a pin that cannot be found: $pin"
    }
    lappend stopped_pins $pin
  }
  if {![llength [struct::set difference $stopped_pins $access_pins]]} {
    error "DRT-1231 without a new pin in logs/eco_fix_$session.log"
  }
  set handle [open $access_file w]
  puts $handle [lsort -unique [concat $access_pins $stopped_pins]]
  close $handle
  close [open $build_dir/7_eco_fix_$session.again w]
  puts "eco: session $session: DRT-1231 on [join [lsort -unique $stopped_pins] {, }]; the session runs again from its saved database"
  exit
}
set left [routed_violations $prefix.drc.rpt]
set nets [check_antennas -report_file $prefix.antennas.rpt]
puts "eco: session $session: [expr {$route_end_iteration + 1}] passes at most left $left violations, $nets nets over the antenna ratio"
if {($left > 0 || $nets > 0) && !$::env(ECO_LAST)} {
  antenna_diodes $prefix
  if {$left > 0} {
    puts "eco: session $session: wires of [clear_wires [violation_nets $prefix.drc.rpt]] nets named in the $left violations removed"
  }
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
  # Port registers still late on this extraction are moved a tree level up
  # first, on its parasitics (port_register_lift, eco_procs.tcl).
  set lifted [port_register_lift $report_dir/7_eco_fix_port_lift.rpt [list apply {{} {
    estimate_parasitics -placement
    foreach scene {slow fast} {
      read_spef -corner $scene $::build_dir/7_eco_fix_$scene.spef
    }
    read_sdc $::func_sdc
  }}]]
  set trimmed [clock_feed_trim $build_dir/7_eco_clock_feed.records $trim_report]
  set hold_cells 0
  if {[llength $trimmed] || [llength $lifted] || [dict get $figures hold_wns] < $feed_hold_margin} {
    set hold_cells [feed_hold_cells]
  }
  set handle [open $trim_report a]
  puts $handle "late port registers moved up: [llength $lifted] (reports/7_eco_fix_port_lift.rpt)"
  puts $handle "hold cells after the trim: $hold_cells (hold at ff before it [dict get $figures hold_wns] ns)"
  close $handle
  if {[llength $trimmed] || [llength $lifted] || $hold_cells} {
    check_placement -verbose
    clear_changed_wires
    global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
      -congestion_report_file $report_dir/7_eco_trim_congestion.rpt
    restore_reset_guides
    write_db $build_dir/7_eco_fix_$session.odb
    puts "eco: session $session: [llength $trimmed] clock nets trimmed, [llength $lifted] port registers moved up, $hold_cells hold cells, routed in the next session"
    exit
  }
}
set handle [open $report_dir/7_eco_fix.figures w]
puts $handle $figures
close $handle
