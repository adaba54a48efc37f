# Repair of the routed database on its extracted parasitics
source flow/config.tcl
set start_db $build_dir/6_route.odb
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

# netlist, placement and reset guides before repair (eco_procs.tcl)
netlist_snapshot
save_reset_guides

# The classes in which a candidate is worse than the route it started from.
# A count is worse when it grows. Setup, hold or the port registers' margin
# is worse when it falls and ends below slack_guard (eco_procs.tcl): a
# candidate that keeps it above the guard still meets the class.
set verdict_classes {setup_wns max hold_wns max slew_pins min capacitance_pins min antenna_nets min drc min
  port_over min port_margin max}
proc worse_classes {before after} {
  set worse {}
  foreach {key sense} $::verdict_classes {
    set old [dict get $before $key]
    set new [dict get $after $key]
    if {($sense eq "max" && $new < $old && $new < $::slack_guard) || ($sense eq "min" && $new > $old)} {
      lappend worse $key
    }
  }
  return $worse
}

# The classes in which a candidate is better than the route: a count that
# falls, a slack or margin that rises by more than a picosecond.
proc better_classes {before after} {
  set better {}
  foreach {key sense} $::verdict_classes {
    set old [dict get $before $key]
    set new [dict get $after $key]
    if {($sense eq "max" && $new > $old + 0.001) || ($sense eq "min" && $new < $old)} {
      lappend better $key
    }
  }
  return $better
}

# verdict
# Each candidate is judged on its own extraction. Of those that leave no
# class worse than the route they started from, the one better in the most
# classes is taken, the later one of a tie; if none, the finish stage takes
# the route instead. With no candidate, the stage's database is the route's.
proc finish_verdict {before candidates notes} {
  set chosen ""
  set chosen_better -1
  set lines {}
  foreach {name figures} $candidates {
    set worse [worse_classes $before $figures]
    set better [llength [better_classes $before $figures]]
    lappend lines [format "%-14s %s" $name [expr {[llength $worse] ? "worse in [join $worse {, }]" : "no class worse, better in $better"}]]
    if {![llength $worse] && $better >= $chosen_better} {
      set chosen $name
      set chosen_better $better
    }
  }
  set handle [open $::report_dir/7_eco_verdict.rpt w]
  puts -nonewline $handle [format "%-18s %12s" class 6_route]
  foreach {name figures} $candidates { puts -nonewline $handle [format " %14s" $name] }
  puts $handle ""
  foreach key [dict keys $before] {
    puts -nonewline $handle [format "%-18s %12s" $key [dict get $before $key]]
    foreach {name figures} $candidates { puts -nonewline $handle [format " %14s" [dict get $figures $key]] }
    puts $handle ""
  }
  puts $handle [join [concat $lines $notes] \n]
  if {$chosen ne ""} {
    puts $handle "taken: $chosen"
    puts $handle "accepted"
  } elseif {[llength $candidates]} {
    puts $handle "rejected: every candidate worse in some class"
  } else {
    puts $handle "not run"
  }
  close $handle

  # The taken candidate, or else the last, becomes the stage's database.
  if {$chosen ne ""} {
    set kept $chosen
  } elseif {[llength $candidates]} {
    set kept [lindex $candidates end-1]
  } else {
    set kept 6_route
  }
  file copy -force $::build_dir/$kept.odb $::build_dir/7_eco.odb
  foreach scene {slow fast} {
    file copy -force $::build_dir/${kept}_$scene.spef $::build_dir/7_eco_$scene.spef
  }
  foreach kind {summary setup hold electrical} {
    file copy -force $::report_dir/${kept}_func.$kind.rpt $::report_dir/7_eco_func.$kind.rpt
  }
}

# parasitics
# Placement estimates come first and the extracted files then replace them on
# every routed net. The repair estimates each net that it creates or changes,
# where it would otherwise time the net with wire-load models (EST-0027), as
# it did two clkbuf_1 repeaters on a 0.94 pF net in eco_1. An edit made
# through the database leaves them stale, which stops the repair (EST-0104),
# so they are read again after the clock edits below.
proc routed_parasitics {} {
  estimate_parasitics -placement
  foreach scene {slow fast} {
    read_spef -corner $scene $::build_dir/6_route_$scene.spef
  }
}
routed_parasitics
# Port budgets count from the registers' mean clock arrival, which the SDC
# computes when it is read. Read before the parasitics, it took the tree
# without its wires, and the input paths looked about 0.35 ns better than
# sign-off timed them (phy_tx_ready[6], signoff_2). So it is read again here,
# and after every extraction below.
read_sdc $func_sdc
write_summary $report_dir/7_eco_before_func.summary.rpt "stage 6_route, mode func, extracted parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_eco_before_func.electrical.rpt
set before [dict merge [routed_figures $report_dir/6_route.drc.rpt] [port_figures]]

# clock leaves
# The clock tree stage splits off registers far from their leaf's driver and
# puts repeaters on the SRAM clock wires, before routing. What the route
# still leaves over the clock slew limit (150 ps at tt_025C_1v80) is split
# here. The eco times the slow corner only. On route_7's routed database the
# split leaves of core_clk read up to 0.239 ns at the slow corner, and none
# of their pins missed the typical limit in sign-off (signoff_3), so a leaf
# is split when a clock pin on it is over 0.24 ns at the slow corner. Its
# sinks are cut into groups as in the tree stage. Each group gets a copy of
# the leaf's buffer at its centre, fed from the net that feeds the leaf's
# buffer, so that its sinks keep the same number of stages. A buffer below
# the leaf instead (the first form of this repair) made the split leaves'
# registers later by a stage: on run 7's tree before routing, 37 port
# registers of core_clk then lay beyond the 0.5 ns port-skew window against 1
# before (an uncommitted probe). A leaf driven by a clock gate, which cannot
# be copied, gets the buffers below it. A leaf buffer left without loads is
# removed with its net.
set clock_pin_slew_slow 0.240
set clock_split_buffer sky130_fd_sc_hd__clkbuf_8
clock_grid_init

# The buffer that drives a net and the net that feeds it, or an empty list
# when the driver is not a one-input buffer.
proc leaf_buffer {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} { return {} }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return {} }
    return [list $inst [$input getNet]]
  }
  return {}
}

# ECO_MEND set: this session is the mending candidate alone (below), run by
# the repair's own session, and leaves the repair's reports alone.
set mend_alone [expr {[info exists ::env(ECO_MEND)] && $::env(ECO_MEND)}]
set split_report [open $report_dir/[expr {$mend_alone ? "7_eco_mend_clock_split.rpt" : "7_eco_clock_split.rpt"}] w]
puts $split_report [format "%-40s %6s %9s %7s  %s" net sinks "slew ns" groups fed]
set split_count 0
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks [register_sinks $net]
  set worst 0.0
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $clock_pin_slew_slow} {
    lappend split_nets [list $net $sinks $worst]
  }
}

# A route that meets setup, hold, slew and capacitance, with no clock leaf to
# split, is not repaired. The repair's reroute was rejected in every build
# so far for its detours (setup -6.467 ns on a rerouted net of 0.445 pF in
# route_13). What such a route still misses, router violations or nets over
# the antenna ratio, is mended as one candidate in rounds: the nets that the
# router's report names lose their wires, the nets over the ratio get diodes
# beside their pins (no cell moved), and the database is saved; a new session
# (eco_route.tcl) routes it on the guides that it has, since routes after
# diodes in the session that placed them did not settle (route_13) and a new
# session did (route_14's parts 3 and 4). A session whose route leaves nets
# over the ratio or router violations places diodes on those nets and
# unroutes the nets that its violations name, for the next one; the last
# session, or the first that leaves neither, extracts and times the
# candidate. route_14's last route part left 9 nets over the ratio after its
# 42 diodes. Where the clock feed changed the trees, the first session that
# extracts also trims the routed feeds (clock_feed_trim), once, and if it
# changed any, saves the database for the next session in place of the
# candidate. So up to
# eco_fix_sessions sessions run, each but the last placing diodes and
# unrouting nets where its route left work, and one at most trimming the
# feeds and adding hold cells.
set eco_fix_sessions 5
# A session whose route stops on DRT-1231 runs again from its saved database,
# with the nets on the named cells unrouted, up to this many attempts.
set eco_access_attempts 8
if {$mend_alone || ([dict get $before setup_wns] >= 0 && [dict get $before hold_wns] >= 0
    && [dict get $before slew_pins] == 0 && [dict get $before capacitance_pins] == 0
    && ![llength $split_nets])} {
  close $split_report
  set candidates {}
  if {$mend_alone} {
    set notes [list "7_eco_fix: the mending round alone, in a session of its own beside the timing repair (logs/eco_mend.log)"]
  } else {
    set notes [list "6_route meets setup, hold, slew and capacitance and has no clock leaf to split: no timing repair run but the clock feed's hold cells"]
  }
  # Far register groups whose clock detours are fed anew (clock_feed.tcl),
  # with hold cells after them (feed_hold_margin, eco_procs.tcl). The feed's
  # cells and the hold cells go on free sites; no placed cell moves.
  global_route -start_incremental
  free_sites_init
  set fed [clock_feed $report_dir/7_eco_clock_feed.rpt {routed_parasitics; read_sdc $::func_sdc} \
    $build_dir/7_eco_clock_feed.records]
  # Port registers that the route leaves late are moved a tree level up
  # (port_register_lift, eco_procs.tcl), here and once more on the first
  # extraction of the mending round (eco_route.tcl).
  set lifted [port_register_lift $report_dir/7_eco_port_lift.rpt {routed_parasitics; read_sdc $::func_sdc}]
  if {[llength $fed] || [llength $lifted]} {
    set hold_cells [feed_hold_cells]
    check_placement -verbose
    clear_changed_wires
    lappend notes "7_eco_fix: far register groups fed anew, [llength $lifted] late port registers moved up, $hold_cells hold cells (reports/7_eco_clock_feed.rpt, 7_eco_port_lift.rpt, 7_eco_feed_trim.rpt)"
  }
  global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/7_eco_congestion.rpt
  restore_reset_guides
  if {[dict get $before drc] > 0 || [dict get $before antenna_nets] > 0 || [llength $fed] || [llength $lifted]} {
    if {[dict get $before drc] > 0} {
      set cleared [clear_wires [violation_nets $report_dir/6_route.drc.rpt]]
      lappend notes "7_eco_fix: wires of $cleared nets named in the route's [dict get $before drc] violations removed"
    }
    antenna_diodes $report_dir/7_eco_fix_0
    write_db $build_dir/7_eco_fix_0.odb
    file delete -force $report_dir/7_eco_feed_trim.rpt
    set halted 0
    for {set session 1} {$session <= $eco_fix_sessions} {incr session} {
      file delete -force $report_dir/7_eco_fix.figures $build_dir/7_eco_fix_$session.access
      set log $build_dir/logs/eco_fix_$session.log
      for {set attempt 1} {1} {incr attempt} {
        file delete -force $build_dir/7_eco_fix_$session.again
        if {[catch {exec env ECO_SESSION=$session ECO_LAST=[expr {$session == $eco_fix_sessions}] \
                      openroad -no_splash -exit flow/eco_route.tcl >& $log} message]} {
          lappend notes [format "%-14s %s" 7_eco_fix "stopped in session $session (logs/eco_fix_$session.log)"]
          set halted 1
          break
        }
        if {![file exists $build_dir/7_eco_fix_$session.again]} break
        # A route stopped on DRT-1231 (eco_route.tcl): the session runs again.
        file rename -force $log $build_dir/logs/eco_fix_${session}_attempt_$attempt.log
        if {$attempt == $eco_access_attempts} {
          lappend notes [format "%-14s %s" 7_eco_fix "session $session stopped on DRT-1231 in each of $attempt attempts (logs/eco_fix_${session}_attempt_*.log)"]
          set halted 1
          break
        }
      }
      if {$halted} break
      if {[file exists $report_dir/7_eco_fix.figures]} {
        set handle [open $report_dir/7_eco_fix.figures]
        set figures [string trim [read $handle]]
        close $handle
        lappend candidates 7_eco_fix $figures
        lappend notes "7_eco_fix: routed in $session new sessions (reports/7_eco_fix_*.diodes.rpt)"
        break
      }
    }
  }
  if {$mend_alone} {
    set handle [open $report_dir/7_eco_mend.candidates w]
    puts $handle [list $candidates $notes]
    close $handle
    exit
  }
  finish_verdict $before $candidates $notes
  puts "eco: the route needs no timing repair (reports/7_eco_verdict.rpt)"
  exit
}

global_route -start_incremental

foreach entry $split_nets {
  lassign $entry net sinks worst
  set groups [split_groups $sinks $clock_split_span $clock_split_loads]
  set leaf [leaf_buffer $net]
  set feed [expr {[llength $leaf] ? [lindex $leaf 1] : $net}]
  puts $split_report [format "%-40s %6d %9.3f %7d  %s" [$net getName] [llength $sinks] $worst \
    [llength $groups] [expr {[llength $leaf] ? "beside the leaf buffer" : "below the leaf"}]]
  foreach group $groups {
    set name "clock_split_$split_count"
    incr split_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_split_buffer] $name]
    place_on_grid $buffer {*}[group_centre $group]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $output
  }
  if {[llength $leaf] && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [lindex $leaf 0]
    odb::dbNet_destroy $net
  }
}
close $split_report
puts "eco: $split_count clock buffers split long tree leaves"

# SRAM clock wires
# The clock tree stage puts repeaters on each SRAM clock wire longer than
# clock_repeat_pitch um. A wire that is still longer (its driver moved in
# legalization) gets them here, along the same L.
set repeat_report [open $report_dir/7_eco_memory_clocks.rpt w]
puts $repeat_report [format "%-52s %8s %9s %9s" pin "wire um" repeaters "slew ns"]
set repeat_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name $memory_clock_pins {
    set iterm [$inst findITerm $pin_name]
    set slew [get_property [sta::find_pin "[$inst getName]/$pin_name"] slew_max]
    lassign [memory_clock_chain $iterm eco_repeater] length count
    if {!$count} continue
    incr repeat_count $count
    puts $repeat_report [format "%-52s %8.1f %9d %9.3f" "[$inst getName]/$pin_name" $length $count $slew]
  }
}
close $repeat_report
puts "eco: $repeat_count repeaters on SRAM clock wires"

# New clock cells are legalized at once, with every cell free to move.
# With the routed cells locked, the legalizer left new cells on top of them
# (DPL-0005 on a probe of this repair on run 7's tree); free, it moved 95
# cells for 91 new ones. A moved cell's nets lose their wires below, as any
# changed net does. Edits made through the database leave the parasitics
# stale, which stops the repair (EST-0104 on that probe), so the estimates
# and the extracted files are read again, and the SDC after them. The new and
# changed clock nets keep their placement estimates; the files name a few
# nets that no longer exist.
if {$split_count + $repeat_count > 0} {
  detailed_placement
  routed_parasitics
  read_sdc $func_sdc
}
# repair
# Removing a buffer joins two routed nets, which stopped the incremental
# global route (GRT-0703).
with_trees_untouched {
  design_repair -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -verbose
  hold_repair $hold_margin
}

# Only new and resized cells are legalized, so that the routed cells around
# them keep their places and wires.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)] && [lindex $placed($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# Should the legalizer leave a new cell on a locked one, as it did with the
# clock cells above, every cell is freed and legalized once more.
if {[catch {check_placement -verbose} message]} {
  puts "eco: $message with the routed cells locked; legalized again with every cell free"
  detailed_placement
  check_placement -verbose
}

clear_changed_wires
global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $report_dir/7_eco_congestion.rpt
restore_reset_guides
detailed_route_with_antennas $report_dir/7_eco eco $eco_antenna_args $eco_antenna_routes

# candidates
# The repaired route is one candidate. Its reroute can add antenna nets (eco_3:
# 261 to 270), so a round of diodes on the routed wires follows, with a
# detailed route from the saved wires after it, as a second candidate. After
# the whole detailed route, diodes for 1,420 nets moved cells and took the
# route to 67,338 violations (route_4); here they mend a few hundred nets.
set eco_diode_route_end_iteration 23

# A candidate whose route stops is left out, and the verdict says why: on
# run 7 the detailed route after 720 diodes stopped on DRT-0352 (input route
# guides congested).
set candidates [list 7_eco_repair [candidate 7_eco_repair $report_dir/7_eco.drc.rpt]]
set stopped {}
if {[dict get [lindex $candidates 1] antenna_nets] > 0} {
  if {[catch {
    set inserted [repair_antennas $diode_cell -diode_only -ratio_margin $antenna_ratio_margin]
    puts "eco: antenna repair on the routed wires, result $inserted"
    detailed_route_saved eco [route_args $report_dir/7_eco_diodes $eco_diode_route_end_iteration]
    check_antennas -report_file $report_dir/7_eco_diodes.antennas.rpt
    lappend candidates 7_eco_diodes [candidate 7_eco_diodes $report_dir/7_eco_diodes.drc.rpt]
  } message]} {
    puts "eco: the diode candidate stopped: $message"
    lappend stopped [format "%-14s %s" 7_eco_diodes "stopped: $message"]
  }
}

# The mending round, with the clock feed, is a further candidate, made from
# the route in a session of its own (ECO_MEND): a repair whose reroute is
# worse in some class then still leaves the route's antenna nets and far
# register groups mended.
file delete -force $report_dir/7_eco_mend.candidates
if {[catch {exec env ECO_MEND=1 openroad -no_splash -exit flow/eco.tcl >& $build_dir/logs/eco_mend.log} message]
    || ![file exists $report_dir/7_eco_mend.candidates]} {
  lappend stopped [format "%-14s %s" 7_eco_fix "the mending session stopped (logs/eco_mend.log)"]
} else {
  set handle [open $report_dir/7_eco_mend.candidates]
  lassign [string trim [read $handle]] mend_candidates mend_notes
  close $handle
  lappend candidates {*}$mend_candidates
  lappend stopped {*}$mend_notes
}

finish_verdict $before $candidates $stopped
report_design_area
