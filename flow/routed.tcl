# Detailed routing, extraction and summaries shared by the routed stages

proc write_summary {path title} {
  set handle [open $path w]
  puts $handle $title
  foreach {scene side check} {slow max setup fast max setup slow min hold fast min hold} {
    puts $handle [format "%-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $check $scene \
      [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
  }
  close $handle
}

# A detailed route that starts from saved wires can stop with DRT-1231, a pin
# without an access point, on a net that the stage did not touch. On this
# block they were flops' RESET_B pins, found one to three an attempt, so the
# nets on those pins lose their wires before the session's first route (later
# routes in the same session, after antenna repair, need none of this). Should
# the error come again, the pins are read back from the stage's log, since the
# error carries only its number; the wires of every net on those pins' cells
# are removed and the route starts again, up to route_access_attempts times.
set route_access_attempts 30
set route_saved_clear_pins {RESET_B}
set route_saved_cleared 0

# Removes the wires of the given nets, skipping supplies and unrouted nets,
# and returns how many lost their wires.
proc clear_wires {nets} {
  set cleared 0
  foreach net [lsort -unique $nets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  return $cleared
}

proc detailed_route_saved {stage route_args} {
  set block [ord::get_db_block]
  set log $::build_dir/logs/$stage.log
  if {!$::route_saved_cleared} {
    set nets {}
    foreach net [$block getNets] {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in $::route_saved_clear_pins} {
          lappend nets $net
          break
        }
      }
    }
    set cleared [clear_wires $nets]
    if {$cleared} {
      puts "route: wires of $cleared nets on [join $::route_saved_clear_pins {, }] pins removed before routing from saved wires"
    }
    set ::route_saved_cleared 1
  }
  set seen 0
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    if {$message ne "DRT-1231" || $attempt > $::route_access_attempts || ![file exists $log]} {
      error $message
    }
    set handle [open $log r]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    set nets {}
    set cells 0
    foreach {line pin} [lrange $pins [expr {2 * $seen}] end] {
      if {![regexp {^(.*)/[^/]+$} $pin -> inst_name]
          || [set inst [$block findInst $inst_name]] eq "NULL"} {
        error "DRT-1231 on a pin that cannot be found: $pin"
      }
      incr cells
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
    }
    if {$cells == 0} {
      error "DRT-1231 without a pin in $log"
    }
    set seen [expr {[llength $pins] / 2}]
    puts "route: attempt $attempt, $cells pins without an access point, wires of [clear_wires $nets] nets removed, route started again"
  }
}

# Arguments of a detailed route of end_iteration + 1 passes with its report.
proc route_args {prefix end_iteration} {
  return [list -output_drc $prefix.drc.rpt -droute_end_iter $end_iteration \
    -drc_report_iter_step 10 -verbose 1]
}

proc routed_violations {drc_report} {
  if {![file exists $drc_report]} {
    error "no detailed route report $drc_report"
  }
  set handle [open $drc_report]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  return $count
}

# Antenna repair on the routed wires with the given arguments. Returns the
# repair's result, and how many cells it added and moved.
proc antenna_repair {repair_args} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
  set result [repair_antennas $::diode_cell {*}$repair_args]
  set added 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr added
    } elseif {[dict get $before [$inst getName]] ne [$inst getLocation]} {
      incr moved
    }
  }
  return [list $result $added $moved]
}

# A round of antenna diodes at the end of a route part, for the part that
# follows: the nets over the ratio get diodes beside their pins, no cell may
# move, and what was found and placed goes to a report.
proc antenna_diodes {prefix} {
  set nets [check_antennas -report_file $prefix.antennas.rpt]
  set handle [open $prefix.diodes.rpt w]
  puts $handle "nets over the antenna ratio: $nets"
  if {$nets} {
    lassign [antenna_repair $::droute_antenna_args] result added moved
    puts $handle "cells added: $added"
    puts $handle "cells moved: $moved"
    puts "route: $nets nets over the antenna ratio, $added diodes added, $moved cells moved"
  }
  close $handle
}

# Antenna repair after the route and the touched nets routed again in the same
# session, for the rounds that backend_config.tcl sets (the routed repair).
# Each round routes in calls of the given pass counts and stops at the first
# call that leaves no violation.
proc detailed_route_with_antennas {prefix stage repair_args route_calls} {
  detailed_route_saved $stage [route_args $prefix $::route_end_iteration]
  for {set round 0} {$round < $::antenna_rounds && [set nets [check_antennas]]} {incr round} {
    lassign [antenna_repair $repair_args] result added moved
    if {!$result} break
    puts "route: antenna round [expr {$round + 1}]: $nets nets over the ratio, $added cells added, $moved cells moved"
    foreach passes $route_calls {
      detailed_route_saved $stage [route_args $prefix $passes]
      set left [routed_violations $prefix.drc.rpt]
      puts "route: antenna round [expr {$round + 1}]: route of [expr {$passes + 1}] passes left $left violations"
      if {$left == 0} break
    }
  }
  check_antennas -report_file $prefix.antennas.rpt
}

# Figures of a routed database, by class, with the router's violations read
# from its report. Antenna repair that follows a route may leave none.
proc routed_figures {drc_report} {
  set drc [routed_violations $drc_report]
  return [dict create \
    setup_wns [format %.3f [sta::worst_slack -scene slow -max]] \
    hold_wns [format %.3f [sta::worst_slack -scene fast -min]] \
    slew_pins [sta::max_slew_violation_count] \
    capacitance_pins [sta::max_capacitance_violation_count] \
    antenna_nets [check_antennas] \
    drc $drc]
}

# One file a corner, read back for timing. The database must be written first,
# because extraction drops the router's patches.
proc write_parasitics {stage} {
  define_process_corner -ext_model_index 0 X
  foreach scene {slow fast} {
    extract_parasitics -ext_model_file [dict get $::rcx_rules $scene]
    write_spef $::build_dir/${stage}_$scene.spef
  }
  foreach scene {slow fast} {
    read_spef -corner $scene $::build_dir/${stage}_$scene.spef
  }
}
