# Clock tree edits shared by the clock tree stage and the routed repair.
# Sourced after setup.tcl, with ::block and ::dbu set.

# A new cell goes on the row and site grid, since the legalizer left cells
# placed off the site grid where they were (DPL-0006 on a probe of the
# routed repair).
proc clock_grid_init {} {
  set first_row [lindex [$::block getRows] 0]
  lassign [$first_row getOrigin] ::grid_x ::grid_y
  set ::site_width [[$first_row getSite] getWidth]
  set ::row_height [[$first_row getSite] getHeight]
}
proc place_on_grid {inst x y} {
  set col [expr {round(($x * $::dbu - $::grid_x) / double($::site_width))}]
  set row [expr {round(($y * $::dbu - $::grid_y) / double($::row_height))}]
  $inst setLocation [expr {$::grid_x + $col * $::site_width}] [expr {$::grid_y + $row * $::row_height}]
  $inst setPlacementStatus PLACED
}

# A point at the given distance along an L from one point to another, first
# along y, then along x.
proc l_point {from to distance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set vertical [expr {abs($y1 - $y0)}]
  if {$distance <= $vertical} {
    return [list $x0 [expr {$y0 + ($y1 >= $y0 ? $distance : -$distance)}]]
  }
  set along [expr {$distance - $vertical}]
  return [list [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}] $y1]
}

# A chain of clock buffers along the L from a driver's place to a point, at
# most pitch um apart, the last one `last` um short of the point (0 puts it
# on the point), at least one. Returns the chain's output net and the number
# of buffers.
proc clock_chain {feed from to pitch last cell base} {
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set end [expr {$length - $last}]
  if {$end <= 0} { return [list $feed 0] }
  set count [expr {max(1, int(ceil($end / $pitch)))}]
  set net $feed
  for {set k 1} {$k <= $count} {incr k} {
    lassign [l_point $from $to [expr {$end * $k / $count}]] x y
    set name "${base}_$k"
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
    place_on_grid $buffer $x $y
    [$buffer findITerm A] connect $net
    # A net never takes its cell's name, because a SPEF reader then takes the
    # net's nodes for the cell's pins.
    set net [odb::dbNet_create $::block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  return [list $net $count]
}

# Sinks, given as {iterm x y}, cut in halves along the longer side until each
# group spans at most span um (x plus y) and holds at most loads pins.
proc split_groups {sinks span loads} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ($dx + $dy <= $span && [llength $sinks] <= $loads)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span $loads] \
    [split_groups [lrange $sorted $half end] $span $loads]]
}
proc group_centre {group} {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
  return [list $x $y]
}

# The register clock pins of a net, as {iterm x y}. Clock gates are left
# out: a gate carries its own tree, which the buffers here would make late.
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
        || ![regexp {__s?df} [[$inst getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
  return $sinks
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc inst_point {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Repeaters on the wire from an SRAM clock pin's driver to the pin, along an
# L (first along y to the channel above the macro, then along x), when the
# wire is longer than clock_repeat_pitch um. Returns the wire's length and
# the number of repeaters (0 when none went in).
proc memory_clock_chain {iterm suffix} {
  set net [$iterm getNet]
  set driver [net_driver $net]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$driver eq ""} { error "$name has no driver" }
  set from [inst_point $driver]
  lassign [$iterm getAvgXY] found x y
  set to [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu) + $::memory_repeat_channel}]]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  if {$length <= $::clock_repeat_pitch} { return [list $length 0] }
  $iterm disconnect
  lassign [clock_chain $net $from $to $::clock_repeat_pitch $::memory_repeat_last $::clock_repeat_buffer \
    [regsub -all {[^A-Za-z0-9_]} "${name}_$suffix" _]] output count
  $iterm connect $output
  return [list $length $count]
}

# The registers on port paths, by instance name, sorted: the ends of the
# input ports' fanout and the starts of the output ports' fanin, under the
# SDC's case analysis (the tree stage and the routed repair).
proc port_register_names {} {
  set names {}
  foreach pin [concat [get_pins -quiet [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]] \
      [get_pins -quiet [get_fanin -to [all_outputs] -startpoints_only -flat]]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} { lappend names [$inst getName] }
  }
  return [lsort -unique $names]
}
