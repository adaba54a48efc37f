# Far register groups fed without a detour, in the routed repair (eco.tcl).
# Sourced after clock_edits.tcl, with ::block and ::dbu set.
#
# The clock tree stage feeds each far register group through a chain of
# repeaters (clock_leaf_N_1 to clock_leaf_N_K, the last at the group) from the
# leaf whose registers lay far from its driver. That leaf's buffer can sit on
# the far side of the tree from the group, so that the clock runs away from
# its registers and back: context 0's prefetch and tp_rx_data groups, near
# y 1,500 to 1,590 um, were fed from leaves near y 840 to 865 um, below their
# gate at y 1,118 um, and came 0.58 to 0.77 ns after core_clk's register mean
# at ss, where a port register may be 0.5 ns from it (runs/route_17.rst).
#
# The rule: the clock path of a group is followed up from its chain's feed,
# through the buffers of the tree, to the top of its tree, the last buffer
# below a clock gate, a delay cell or the port. The path's detour is the wire
# length along it (driver to driver, Manhattan, then on to the group's centre)
# less the direct distance from the top to the centre. A group below a clock
# gate whose detour exceeds clock_feed_detour um is fed instead from the
# deepest buffer of its path from which the detour stays within that, which
# is often the gated tree's top. Groups fed from the same buffer and near
# each other share one new chain of clkbuf_8 repeaters at most
# clock_repeat_pitch um apart, so that the buffer takes one load more, not
# one a group; the old repeaters ahead of the groups' last ones go. A new
# feed skips tree levels, so a group can come out early: a cluster more than
# clock_feed_early ns ahead of its clock's register mean gets the clock tree
# stage's balance cells ahead of its last repeaters. Each new feed is kept
# only where it brings the groups' mean arrival at the slow corner closer to
# their clock's register mean. The routed parasitics hold no wire of the new
# nets, and a buffer that takes a new load keeps its routed wire without the
# new branch, so a feed is judged by its groups' offset on the routed
# parasitics before the edit plus the change that the edit makes on
# placement estimates, which hold the new wires as they hold the old. Once
# the new feeds are routed and extracted, a cluster still more than
# clock_feed_early ns from its clock's mean is trimmed, once
# (clock_feed_trim), and routed again.
#
# The groups of the ungated trees are left as built and are listed in the
# report with their detours. reg_clk's groups near the register port detour
# by 1,300 to 1,900 um on route_17, and that detour carries the delay that
# balances them against the reg_clk mean; fed from the top, every one would
# hang on one root buffer and need two or three delay cells.

set clock_feed_detour 200.0
set clock_feed_early 0.20
set clock_feed_buffer sky130_fd_sc_hd__clkbuf_8

# Buffers that the walk up a clock path passes through: the tree's buffers
# and the root wire's repeaters. Delay cells and gates end it.
proc feed_buffer {inst} {
  return [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

proc point_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The tree stage's chains, as a dict from chain number to its repeaters in
# order.
proc far_chains {} {
  set chains [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp {^clock_leaf_(\d+)_(\d+)$} [$inst getName] -> chain index]} {
      dict lappend chains $chain [list $index $inst]
    }
  }
  dict for {chain members} $chains {
    dict set chains $chain [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
  }
  return $chains
}

# The buffers on the clock path above a net, nearest first, each as
# {net driver point}: the net, its driver and the driver's place; and what
# ends the path: "gate" for a clock gate, else "root".
proc clock_path_above {net} {
  set path {}
  set end root
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    if {![feed_buffer $driver]} {
      if {[regexp {__s?dlclkp_} [[$driver getMaster] getName]]} { set end gate }
      break
    }
    lappend path [list $net $driver [inst_point $driver]]
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list $path $end]
}

# Wire length from the top of a path down to its entry `index`, then on to a
# point.
proc path_length {path index point} {
  set length [point_distance [lindex $path $index 2] $point]
  for {set k $index} {$k < [llength $path] - 1} {incr k} {
    set length [expr {$length + [point_distance [lindex $path $k 2] [lindex $path [expr {$k + 1}] 2]]}]
  }
  return $length
}

# Free placement sites, from the rows and the placed cells. A cell taken by
# place_free joins the occupied spans. The tie cell keeps one site of padding
# on each side, as in every legalization of this flow.
proc free_sites_init {} {
  set ::feed_rows {}
  set ::feed_taken [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    lappend ::feed_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set ::feed_rows [lsort -integer -index 0 $::feed_rows]
  set site [[[lindex [$::block getRows] 0] getSite] getWidth]
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set pad [expr {[[$inst getMaster] getName] eq $::tie_cell ? $site : 0}]
    feed_take [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pad
  }
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    feed_take [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
  }
}
proc feed_take {x0 y0 x1 y1 pad} {
  foreach row $::feed_rows {
    lassign $row row_y
    if {$row_y < $y0 - 1 || $row_y >= $y1} continue
    dict lappend ::feed_taken $row_y [list [expr {$x0 - $pad}] [expr {$x1 + $pad}]]
  }
}
# Places a cell at the free site nearest to a point (um), in a row of the
# right orientation for its row, and returns the distance moved (um).
proc place_free {inst x y} {
  set width [[$inst getMaster] getWidth]
  set target_x [expr {round($x * $::dbu)}]
  set target_y [expr {round($y * $::dbu)}]
  set best ""
  set best_cost 1e18
  foreach row $::feed_rows {
    lassign $row row_y row_x0 row_x1 orient site
    set dy [expr {abs($row_y - $target_y)}]
    if {$dy > 100 * $::dbu || $dy >= $best_cost} continue
    set spans [lsort -integer -index 0 [expr {[dict exists $::feed_taken $row_y] ? [dict get $::feed_taken $row_y] : {}}]]
    # free gaps between the taken spans
    set start $row_x0
    foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
      lassign $span span_x0 span_x1
      set gap_x0 [expr {$row_x0 + int(ceil(($start - $row_x0) / double($site))) * $site}]
      set gap_x1 [expr {min($span_x0, $row_x1)}]
      if {$gap_x1 - $gap_x0 >= $width} {
        set want [expr {max($gap_x0, min($target_x, $gap_x1 - $width))}]
        set cell_x [expr {$row_x0 + (($want - $row_x0) / $site) * $site}]
        if {$cell_x < $gap_x0} { incr cell_x $site }
        if {$cell_x + $width <= $gap_x1} {
          set cost [expr {abs($cell_x - $target_x) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $cell_x $row_y $orient]
          }
        }
      }
      set start [expr {max($start, $span_x1)}]
    }
  }
  if {$best eq ""} {
    error "clock feed: no free site within 100 um of ($x, $y) for [$inst getName]"
  }
  lassign $best cell_x cell_y orient
  $inst setOrient $orient
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  feed_take [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
  return [expr {$best_cost / double($::dbu)}]
}

# The groups, each as a dict: chain, repeaters, registers, centre, the path
# above the chain and what ends it, the detour, and the path entry chosen to
# feed it ("" for none).
proc clock_feed_plan {} {
  set plan {}
  dict for {chain repeaters} [far_chains] {
    set first [lindex $repeaters 0]
    set last [lindex $repeaters end]
    set registers [register_sinks [[$last findITerm X] getNet]]
    if {![llength $registers]} continue
    set centre [group_centre $registers]
    lassign [clock_path_above [[$first findITerm A] getNet]] path end
    if {![llength $path]} continue
    set top [expr {[llength $path] - 1}]
    set direct [point_distance [lindex $path $top 2] $centre]
    set detour [expr {[path_length $path 0 $centre] - $direct}]
    set entry [dict create chain $chain repeaters $repeaters registers [lmap sink $registers {lindex $sink 0}] \
      centre $centre path $path end $end detour $detour feed ""]
    if {$end eq "gate" && $detour > $::clock_feed_detour} {
      for {set k 1} {$k <= $top} {incr k} {
        set new_detour [expr {[path_length $path $k $centre] - $direct}]
        if {$new_detour <= $::clock_feed_detour} {
          dict set entry feed $k
          dict set entry new_detour $new_detour
          break
        }
      }
    }
    lappend plan $entry
  }
  return $plan
}

# Groups to feed from the same buffer, near each other (group centres within
# clock_split_span um of the first), share one new feed, so that the buffer
# takes one more load, not one a group.
proc feed_clusters {entries} {
  set clusters {}
  foreach entry $entries {
    lassign [lindex [dict get $entry path] [dict get $entry feed]] feed_net
    set placed 0
    for {set k 0} {$k < [llength $clusters]} {incr k} {
      set first [lindex $clusters $k 0]
      lassign [lindex [dict get $first path] [dict get $first feed]] other_net
      if {$other_net eq $feed_net
          && [point_distance [dict get $first centre] [dict get $entry centre]] <= $::clock_split_span} {
        lset clusters $k [concat [lindex $clusters $k] [list $entry]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend clusters [list $entry] }
  }
  return $clusters
}

# A new cell of the feed, placed free near a point, between a net and a new
# output net.
proc feed_cell {master name net x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  place_free $inst $x $y
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $::block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return [list $inst $output]
}

# Feeds a cluster's last repeaters from the chosen path entry: a chain of
# clkbuf_8 repeaters at most clock_repeat_pitch um apart from the entry's
# buffer towards the cluster; for a cluster of several groups the chain's
# last repeater stands at their centre and drives their last repeaters, for
# one group its last repeater is the group's own. Returns the undo record:
# {lasts old_nets insts nets length}.
proc clock_feed_apply {cluster name} {
  set first [lindex $cluster 0]
  lassign [lindex [dict get $first path] [dict get $first feed]] feed_net driver from
  set lasts [lmap entry $cluster {lindex [dict get $entry repeaters] end}]
  set points [lmap last $lasts {inst_point $last}]
  set to [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  set length [point_distance $from $to]
  set count [expr {max(1, int(ceil($length / $::clock_repeat_pitch)))}]
  if {[llength $lasts] == 1} { incr count -1 }
  set net $feed_net
  set insts {}
  set nets {}
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {[llength $lasts] == 1 ? $length * $k / ($count + 1) : $length * $k / $count}]
    lassign [feed_cell $::clock_feed_buffer "${name}_$k" $net {*}[l_point $from $to $along]] inst net
    lappend insts $inst
    lappend nets $net
  }
  set old_nets {}
  foreach last $lasts {
    set input [$last findITerm A]
    lappend old_nets [$input getNet]
    $input disconnect
    $input connect $net
  }
  return [list $lasts $old_nets $insts $nets $length]
}
proc clock_feed_undo {record} {
  lassign $record lasts old_nets insts nets
  foreach last $lasts old_net $old_nets {
    set input [$last findITerm A]
    $input disconnect
    $input connect $old_net
  }
  foreach inst $insts { odb::dbInst_destroy $inst }
  foreach net $nets { odb::dbNet_destroy $net }
}

# Delay cells ahead of a cluster's last repeaters, at their centre, for a
# cluster that the new feed leaves early: the balance cells of the clock tree
# stage, largest first, while the rest of the delay holds one, and the
# smallest for a rest over half of its delay. Returns the
# record with the cells added, and the cells.
proc clock_feed_delay {record name early} {
  lassign $record lasts old_nets insts nets length
  set cells {}
  foreach {cell delay} $::balance_cells {
    while {$early >= $delay} {
      lappend cells $cell
      set early [expr {$early - $delay}]
    }
  }
  if {$early > [lindex $::balance_cells end] / 2} {
    lappend cells [lindex $::balance_cells end-1]
  }
  if {![llength $cells]} { return [list $record {}] }
  set net [[[lindex $lasts 0] findITerm A] getNet]
  lassign [inst_point [lindex $lasts 0]] x y
  set index 0
  foreach cell $cells {
    lassign [feed_cell $cell "${name}_delay_$index" $net $x $y] inst net
    lappend insts $inst
    lappend nets $net
    incr index
  }
  foreach last $lasts {
    set input [$last findITerm A]
    $input disconnect
    $input connect $net
  }
  return [list [list $lasts $old_nets $insts $nets $length] $cells]
}

# Removes a kept cluster's old repeaters ahead of its last ones, with their
# output nets, and returns the names of the nets that lost a load.
proc clock_feed_clear {cluster record} {
  set fed {}
  set repeaters {}
  foreach entry $cluster old_net [lindex $record 1] {
    set ahead [lrange [dict get $entry repeaters] 0 end-1]
    if {![llength $ahead]} {
      lappend fed [$old_net getName]
      continue
    }
    lappend fed [[[[lindex $ahead 0] findITerm A] getNet] getName]
    lappend repeaters {*}$ahead
  }
  set outputs [lmap inst $repeaters {[$inst findITerm X] getNet}]
  foreach inst $repeaters { odb::dbInst_destroy $inst }
  foreach net $outputs {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
  return $fed
}

# The mean slow-corner clock arrival (ns) at a list of register clock pins.
proc feed_mean {iterms} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set latency [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict size $latency]} continue
    set sum [expr {$sum + [dict get $latency [lindex [dict keys $latency] 0] slow] * 1e9}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}
proc feed_clock {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]] 0]
}
# Every register clock pin of each clock, as a dict from clock name.
proc clock_registers {} {
  sta::worst_slack_cmd max
  set registers [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {__s?df} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set clock [feed_clock $iterm]
    if {$clock ne ""} { dict lappend registers $clock $iterm }
  }
  return $registers
}
proc cluster_registers {cluster} {
  return [concat {*}[lmap entry $cluster {dict get $entry registers}]]
}

# The mean offset (ns) of each cluster's registers from its clock's mean.
proc cluster_offsets {clusters means} {
  return [lmap cluster $clusters {
    expr {[feed_mean [dict get $cluster registers]] - [dict get $means [dict get $cluster clock]]}
  }]
}
proc clock_means {} {
  set means [dict create]
  dict for {clock iterms} [clock_registers] {
    dict set means $clock [feed_mean $iterms]
  }
  return $means
}

# The whole rule: plans, feeds, judges and writes its report. A new feed is
# judged by the change that it makes on placement estimates, which cover the
# new wires as they cover the old: each cluster's offset from its clock's
# mean is read on the estimates before and after the edit, and the
# difference is added to the offset that the routed parasitics gave before
# it. refresh is a script that reads the routed files again once the edits
# are done. The kept clusters go to records (a Tcl list of dicts), for the
# trim after their route (clock_feed_trim). Returns the nets whose pins
# changed, whose wires must go.
proc clock_feed {report refresh records} {
  set handle [open $report w]
  set plan [clock_feed_plan]
  set means [clock_means]
  puts $handle "far register groups: [llength $plan]; a group below a clock gate whose path detours more than $::clock_feed_detour um is fed anew"
  puts $handle "register means at the slow corner, routed parasitics: [join [lmap {clock mean} $means {format {%s %.3f ns} $clock $mean}] {, }]"
  puts $handle [format "%-16s %-8s %5s %9s %9s  %s" group clock regs "detour um" "offset ns" "feed"]
  set chosen {}
  foreach entry $plan {
    set iterms [dict get $entry registers]
    set clock [feed_clock [lindex $iterms 0]]
    dict set entry clock $clock
    dict set entry before [expr {[feed_mean $iterms] - [dict get $means $clock]}]
    set line [format "%-16s %-8s %5d %9.0f %+9.3f" clock_leaf_[dict get $entry chain] $clock [llength $iterms] \
      [dict get $entry detour] [dict get $entry before]]
    if {[dict get $entry feed] ne ""} {
      lappend chosen $entry
      lassign [lindex [dict get $entry path] [dict get $entry feed]] feed_net driver
      puts $handle [format "%s  to be fed from %s, %d up, detour %.0f um" $line [$driver getName] \
        [dict get $entry feed] [dict get $entry new_detour]]
    } elseif {[dict get $entry detour] <= $::clock_feed_detour} {
      puts $handle "$line  unchanged, from [[lindex [dict get $entry path] 0 1] getName]"
    } elseif {[dict get $entry end] ne "gate"} {
      puts $handle "$line  unchanged: an ungated tree, from [[lindex [dict get $entry path] 0 1] getName]"
    } else {
      puts $handle "$line  unchanged: no buffer on the path within the limit"
    }
  }
  set clusters {}
  set index 0
  foreach cluster [feed_clusters $chosen] {
    set registers [cluster_registers $cluster]
    set clock [dict get [lindex $cluster 0] clock]
    lappend clusters [dict create name "clock_feed_$index" groups $cluster registers $registers clock $clock \
      before [expr {[feed_mean $registers] - [dict get $means $clock]}]]
    incr index
  }
  set handle_records [open $records w]
  if {![llength $clusters]} {
    puts $handle "no group to feed anew"
    close $handle
    close $handle_records
    return {}
  }

  # estimates before the edits
  estimate_parasitics -placement
  set estimate_means [clock_means]
  set estimated [cluster_offsets $clusters $estimate_means]
  set applied {}
  foreach cluster $clusters estimate $estimated {
    dict set cluster estimate $estimate
    dict set cluster record [clock_feed_apply [dict get $cluster groups] [dict get $cluster name]]
    lappend applied $cluster
  }
  set clusters $applied
  estimate_parasitics -placement
  # A cluster that the new feed leaves more than clock_feed_early ns ahead of
  # its clock's mean gets delay cells.
  set delayed 0
  set retimed {}
  foreach cluster $clusters estimate [cluster_offsets $clusters $estimate_means] {
    set first [expr {[dict get $cluster before] + $estimate - [dict get $cluster estimate]}]
    dict set cluster first $first
    dict set cluster cells {}
    if {$first < -$::clock_feed_early} {
      lassign [clock_feed_delay [dict get $cluster record] [dict get $cluster name] [expr {-$first}]] record cells
      dict set cluster record $record
      dict set cluster cells $cells
      if {[llength $cells]} { incr delayed }
    }
    lappend retimed $cluster
  }
  if {$delayed} {
    estimate_parasitics -placement
  }
  set changed {}
  set kept 0
  puts $handle "offsets: routed parasitics before the edit, plus the change on placement estimates"
  puts $handle [format "%-16s %-8s %5s %9s %9s  %s" feed clock regs groups "offset ns" "new feed"]
  foreach cluster $retimed estimate [cluster_offsets $retimed $estimate_means] {
    set before [dict get $cluster before]
    set after [expr {$before + $estimate - [dict get $cluster estimate]}]
    set record [dict get $cluster record]
    lassign $record lasts old_nets insts nets length
    set groups [dict get $cluster groups]
    lassign [lindex [dict get [lindex $groups 0] path] [dict get [lindex $groups 0] feed]] feed_net driver
    set what [format "from %s, %.0f um, %d cells, %+.3f ns" [$driver getName] $length \
      [expr {[llength $insts] - [llength [dict get $cluster cells]]}] [dict get $cluster first]]
    if {[llength [dict get $cluster cells]]} {
      append what [format ", then %s ahead: %+.3f ns" [join [lmap cell [dict get $cluster cells] {regsub {.*__} $cell {}}] " "] $after]
    }
    set line [format "%-16s %-8s %5d %9s %+9.3f" [dict get $cluster name] [dict get $cluster clock] \
      [llength [dict get $cluster registers]] [join [lmap entry $groups {dict get $entry chain}] ,] $before]
    if {abs($after) < abs($before)} {
      incr kept
      lappend changed [$feed_net getName] {*}[lmap net $nets {$net getName}]
      lappend changed {*}[clock_feed_clear $groups $record]
      set count [llength [dict get $cluster cells]]
      set delays [expr {$count ? [lrange $insts end-[expr {$count - 1}] end] : {}}]
      puts $handle_records [list [dict create name [dict get $cluster name] clock [dict get $cluster clock] \
        lasts [lmap last $lasts {$last getName}] delays [lmap inst $delays {$inst getName}] \
        before [format %.3f $before] judged [format %.3f $after]]]
      puts $handle "$line  $what, kept"
    } else {
      clock_feed_undo $record
      puts $handle "$line  $what, undone"
    }
  }
  close $handle_records
  uplevel #0 $refresh
  puts $handle "$kept of [llength $retimed] new feeds kept"
  close $handle
  set live {}
  foreach name [lsort -unique $changed] {
    set net [$::block findNet $name]
    if {$net ne "NULL"} { lappend live $net }
  }
  return $live
}

# Trim after the route
# The routed repair's new session that extracts the routed feeds reads each
# kept cluster's offset on its own extraction, with the new wires. A cluster
# still more than clock_feed_early ns early gets more balance cells ahead of
# its last repeaters; one more than that late loses balance cells that the
# feed gave it, the largest first, while that brings it closer to the mean.
# Returns the nets whose pins changed (none: nothing trimmed), and writes the
# report.
proc clock_feed_trim {records report} {
  set handle [open $records]
  set entries [split [string trim [read $handle]] \n]
  close $handle
  set out [open $report w]
  if {![llength $entries]} {
    puts $out "no feed to trim"
    close $out
    return {}
  }
  set means [clock_means]
  puts $out "register means at the slow corner, this extraction: [join [lmap {clock mean} $means {format {%s %.3f ns} $clock $mean}] {, }]"
  puts $out [format "%-16s %-8s %5s %9s %9s %9s  %s" feed clock regs "before" "judged" "routed" trim]
  set changed {}
  foreach entry $entries {
    set entry [lindex $entry 0]
    set lasts {}
    foreach name [dict get $entry lasts] {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} { error "clock feed trim: no cell $name" }
      lappend lasts $inst
    }
    set registers {}
    foreach last $lasts {
      lappend registers {*}[lmap sink [register_sinks [[$last findITerm X] getNet]] {lindex $sink 0}]
    }
    set offset [expr {[feed_mean $registers] - [dict get $means [dict get $entry clock]]}]
    set line [format "%-16s %-8s %5d %+9.3f %+9.3f %+9.3f" [dict get $entry name] [dict get $entry clock] \
      [llength $registers] [dict get $entry before] [dict get $entry judged] $offset]
    set net [[[lindex $lasts 0] findITerm A] getNet]
    if {$offset < -$::clock_feed_early} {
      lassign [clock_feed_delay [list $lasts {} {} {} 0] "[dict get $entry name]_trim" [expr {-$offset}]] record cells
      if {[llength $cells]} {
        lappend changed [$net getName] {*}[lmap new [lindex $record 3] {$new getName}]
        puts $out "$line  [join [lmap cell $cells {regsub {.*__} $cell {}}] " "] added"
      } else {
        puts $out "$line  none: under half the smallest balance cell"
      }
    } elseif {$offset > $::clock_feed_early && [llength [dict get $entry delays]]} {
      set late $offset
      set removed {}
      set delays [lmap name [dict get $entry delays] {$::block findInst $name}]
      foreach inst [lsort -command {apply {{a b} {
          expr {[dict get $::balance_cells [[$b getMaster] getName]] > [dict get $::balance_cells [[$a getMaster] getName]] ? 1 : -1}
        }}} $delays] {
        set delay [dict get $::balance_cells [[$inst getMaster] getName]]
        if {$delay >= 2 * $late} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] eq $inst} continue
          $iterm disconnect
          $iterm connect $input
        }
        lappend changed [$input getName]
        lappend removed [regsub {.*__} [[$inst getMaster] getName] {}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set late [expr {$late - $delay}]
      }
      puts $out "$line  [expr {[llength $removed] ? "[join $removed { }] removed" : "none: each balance cell over twice the lateness"}]"
    } elseif {abs($offset) > $::clock_feed_early} {
      puts $out "$line  none: late with no balance cell to remove"
    } else {
      puts $out "$line  within $::clock_feed_early ns"
    }
  }
  close $out
  set live {}
  foreach name [lsort -unique $changed] {
    set net [$::block findNet $name]
    if {$net ne "NULL"} { lappend live $net }
  }
  return $live
}
