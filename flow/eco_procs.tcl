# Procedures of the routed repair shared by its sessions (eco.tcl, eco_route.tcl)

# The guard (ns) on a slack or on the port registers' room in their window,
# for the verdict and the port-register move. The flow's extraction read
# route_13 within 1 ps of sign-off (setup +0.099 against +0.098 ns, hold
# +0.058 against +0.058 ns), so 20 ps is a wide guard.
set slack_guard 0.020

# candidates
# Each candidate is written, extracted and timed on its own parasitics.
proc candidate {name drc_report} {
  write_db $::build_dir/$name.odb
  write_parasitics $name
  read_sdc $::func_sdc
  set figures [dict merge [routed_figures $drc_report] [port_figures]]
  write_summary $::report_dir/${name}_func.summary.rpt "stage $name, mode func, extracted parasitics"
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $::report_dir/${name}_func.setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $::report_dir/${name}_func.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${name}_func.electrical.rpt
  return $figures
}

# The nets that the router's report names in its violations, as in
# "srcs: net:NAME inst:NAME"; instances and blockages are left out.
proc violation_nets {drc_report} {
  set block [ord::get_db_block]
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {line srcs} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach token [regexp -all -inline {\S+} $srcs] {
      if {[regexp {^net:(.+)$} $token -> name] || ![string match *:* $token]} {
        if {![info exists name]} { set name $token }
        set net [$block findNet $name]
        if {$net ne "NULL"} { lappend nets $net }
      }
      unset -nocomplain name
    }
  }
  return [lsort -unique $nets]
}

# port registers
# The port budgets count from each clock's mean register arrival (the SDC's
# at_mean_arrival), and sign-off holds every register on a port path within
# a window of that mean at every corner: 0.5 ns for core_clk and 1.2 ns for
# reg_clk, 3% of the period and at least 0.5 ns for a block with macros. The
# repair reads the same on its own extraction at its two corners: port_over
# counts the port registers outside their window at either corner, and
# port_margin is the least room left inside a window (ns, below 0 where a
# register is outside), so that the verdict sees a candidate that moves a
# port register out. The port registers are the tree stage's
# (port_register_names, clock_edits.tcl), read once under the functional
# constraints' case analysis.
set port_windows [dict create core_clk 0.5 reg_clk 1.2]
proc port_register_set {} {
  if {![info exists ::port_register_cache]} {
    set ::port_register_cache [dict create]
    foreach name [port_register_names] { dict set ::port_register_cache $name 1 }
  }
  return $::port_register_cache
}
proc port_figures {} {
  set ports [port_register_set]
  set over 0
  set margin ""
  foreach {clock window} $::port_windows {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || ![dict exists $ports [$inst getName]]} continue
      set room $window
      dict for {corner time} $corners {
        set room [expr {min($room, $window - abs($time - [dict get $means $corner]) * 1e9)}]
      }
      if {$room < 0} { incr over }
      if {$margin eq "" || $room < $margin} { set margin $room }
    }
  }
  if {$margin eq ""} {
    error "port figures: no port register with a clock arrival"
  }
  return [dict create port_over $over port_margin [format %.3f $margin]]
}

# netlist and placement
# The routed repair and its sessions note each cell's master and place and
# each net's pins when they start; a net whose pins changed or moved then
# loses its wires and is routed again.
proc pin_list {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
proc netlist_snapshot {} {
  global placed pins
  array unset placed
  array unset pins
  array set placed {}
  array set pins {}
  foreach inst [$::block getInsts] {
    set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins([$net getName]) [pin_list $net]
  }
}
proc clear_changed_wires {} {
  global placed pins
  set rerouted 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![info exists pins($name)] || $pins($name) ne [pin_list $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} break
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      set changed [expr {![info exists placed($inst_name)] ||
        $placed($inst_name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: [expr {[llength [$::block getInsts]] - [array size placed]}] cells added, $rerouted nets to route again"
}

# Global-route guides of the reset nets, which the route from saved wires
# clears (routed.tcl) and routes again although the repair did not touch
# them. Left to the incremental global route, they were routed again round
# long detours: in eco_8 the repair's 124 slew pins, against 2 before it,
# were led by RESET_B pins at 3.3 ns. So a reset net whose pins did not
# change gets back the guides that it was first routed with (eco_9: 6 RESET_B
# pins left among 86, the rest on changed nets).
proc save_reset_guides {} {
  set ::saved_guides [dict create]
  foreach net [$::block getNets] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ni $::route_saved_clear_pins} continue
      set guides {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm]]
      }
      dict set ::saved_guides [$net getName] $guides
      break
    }
  }
}
proc restore_reset_guides {} {
  global pins
  set restored 0
  dict for {name guides} $::saved_guides {
    set net [$::block findNet $name]
    if {$net eq "NULL" || ![llength $guides] || $pins($name) ne [pin_list $net]} continue
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested term
      set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $new setIsConnectedToTerm $term
    }
    incr restored
  }
  puts "eco: $restored of [dict size $::saved_guides] reset nets get back their first guides"
}

# Runs a repair script at the top level with the clock trees left alone and
# clock cells kept out of data paths; the clock nets are free again after it.
proc with_trees_untouched {script} {
  set clock_nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend clock_nets $net
    }
  }
  set_dont_use [get_lib_cells $::data_dont_use]
  uplevel #0 $script
  foreach net $clock_nets {
    $net setDoNotTouch 0
  }
}

# Hold cells after a change to the clock trees, on free sites.
# A group fed anew launches earlier, and a scan hop from it that has no data
# delay can then miss hold at ff: context 4's u_buffer.read_data to an
# engine's queue_data SCD pin read -22 ps on route_17's routed parasitics
# with that group fed anew and 0.12 ns early. So the hold paths under
# feed_hold_margin ns get hold cells, with the clock nets untouched; 0.05 ns
# clears the verdict's 0.02 ns guard with room for the new wires'
# extraction. Each new cell goes on the free site nearest to where the
# repair put it (clock_feed.tcl, after free_sites_init); no placed cell
# moves. Returns the number of cells added.
set feed_hold_margin 0.05
proc feed_hold_cells {} {
  set known [dict create]
  foreach inst [$::block getInsts] { dict set known [$inst getName] 1 }
  with_trees_untouched {hold_repair $::feed_hold_margin}
  set added 0
  foreach inst [$::block getInsts] {
    if {[dict exists $known [$inst getName]]} continue
    lassign [inst_point $inst] x y
    place_free $inst $x $y
    incr added
  }
  return $added
}

# Late port registers
# A port register left more than its window less slack_guard from its
# clock's mean at some corner, late, is moved from its leaf net to the net
# that feeds the leaf's buffer: one tree level up, about one clkbuf_16 stage
# (0.3 to 0.4 ns at ss) earlier. The move is judged as the clock feed is
# (clock_feed.tcl): the register's offsets on the parasitics read before it
# plus the change that the move makes on placement estimates at each corner;
# it is undone unless that leaves the register more room in its window. A
# register whose leaf is not driven by a one-input buffer, or that is early,
# is listed and left to the verdict. refresh is a script that reads the
# parasitics again once the moves are done. Returns the names of the
# registers moved.
proc port_offsets {} {
  set ports [port_register_set]
  set offsets [dict create]
  foreach {clock window} $::port_windows {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || ![dict exists $ports [$inst getName]]} continue
      dict for {corner time} $corners {
        dict set offsets [$inst getName] $corner [expr {($time - [dict get $means $corner]) * 1e9}]
      }
      dict set offsets [$inst getName] window $window
    }
  }
  return $offsets
}
proc port_room {window corners} {
  set room $window
  dict for {corner offset} $corners {
    set room [expr {min($room, $window - abs($offset))}]
  }
  return $room
}
proc port_register_lift {report refresh} {
  set handle [open $report w]
  puts $handle "port registers more than their window less $::slack_guard ns from their clock's mean, late: moved one tree level up"
  puts $handle [format "%-64s %8s %8s  %s" register "room ns" "new ns" "move"]
  set routed [port_offsets]
  set moves {}
  dict for {name entry} $routed {
    set window [dict get $entry window]
    set corners [dict remove $entry window]
    set room [port_room $window $corners]
    if {$room >= $::slack_guard} continue
    set line [format "%-64s %+8.3f" $name $room]
    if {[tcl::mathfunc::min {*}[dict values $corners]] <= 0} {
      puts $handle [format "%s %8s  none: early" $line --]
      continue
    }
    set iterm [[$::block findInst $name] findITerm CLK]
    set leaf [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set driver ""
    if {$leaf ne "NULL"} {
      foreach other [$leaf getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
    }
    if {$driver eq "" || ![regexp {__(clk)?buf_\d+$} [[$driver getMaster] getName]]
        || [[$driver findITerm A] getNet] eq "NULL"} {
      puts $handle [format "%s %8s  none: the leaf is not driven by a one-input buffer" $line --]
      continue
    }
    lappend moves [dict create name $name iterm $iterm leaf $leaf feed [[$driver findITerm A] getNet] \
      window $window corners $corners room $room driver [$driver getName] line $line]
  }
  set moved {}
  if {[llength $moves]} {
    estimate_parasitics -placement
    set before [port_offsets]
    foreach move $moves {
      set iterm [dict get $move iterm]
      $iterm disconnect
      $iterm connect [dict get $move feed]
    }
    estimate_parasitics -placement
    set after [port_offsets]
    foreach move $moves {
      set name [dict get $move name]
      set corners [dict map {corner offset} [dict get $move corners] {
        expr {$offset + [dict get $after $name $corner] - [dict get $before $name $corner]}
      }]
      set room [port_room [dict get $move window] $corners]
      set what [format "%s %+8.3f  from %s to the net ahead of %s" [dict get $move line] $room \
        [[dict get $move leaf] getName] [dict get $move driver]]
      if {$room > [dict get $move room]} {
        lappend moved $name
        puts $handle "$what, kept"
      } else {
        set iterm [dict get $move iterm]
        $iterm disconnect
        $iterm connect [dict get $move leaf]
        puts $handle "$what, undone"
      }
    }
    uplevel #0 $refresh
  }
  puts $handle "[llength $moved] of [llength $moves] moves kept"
  close $handle
  return $moved
}
