# Clock trees, timing repair after the tree and legalization
source flow/config.tcl
set start_db $build_dir/4_place.odb
source flow/setup.tcl
source flow/backend_config.tcl
source flow/hold.tcl
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are taken off the clock before the
# tree is built and joined afterwards to a leaf of the register tree.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $memory_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      error "[$inst getName]/$pin is not on a clock port"
    }
    lappend memory_clocks [list $iterm [[lindex [$net getBTerms] 0] getName]]
    $iterm disconnect
  }
}

# clock trees
repair_clock_inverters
# Non-default rules on the tree are left off, because they stopped timing
# repair (ODB-0445) and global routing (GRT-0183) on blocks of this kit.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# tree arrivals
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The root wires from the clock ports are buffered every 600 um, since the
# builder's own repair left core_clk's root at 1.08 ns of slew.
repair_clock_nets -max_wire_length 600
estimate_parasitics -placement

# Nets reached from a clock port through buffers only, which stops at clock gates.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {__(clk|clkdly)?buf(4s\d+)?_\d+$} [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}
proc registers_on {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?df} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  return $registers
}
proc tree_registers {net} {
  set registers {}
  foreach tree_net [tree_nets $net] {
    lappend registers {*}[registers_on $tree_net]
  }
  return $registers
}
proc clock_latency {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
}
# A register that no clock reaches (a constant clock pin) has no latency.
proc slow_latency {iterm} {
  set latency [clock_latency $iterm]
  if {![dict size $latency]} { return "" }
  return [expr {[dict get $latency [lindex [dict keys $latency] 0] slow] * 1e9}]
}
proc mean_latency {iterms} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set latency [slow_latency $iterm]
    if {$latency eq ""} continue
    set sum [expr {$sum + $latency}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

set ungated_mean [dict create]
foreach port {core_clk reg_clk} {
  dict set ungated_mean $port [mean_latency [tree_registers [[$block findBTerm $port] getNet]]]
}

# SRAM clocks onto the register tree
# Only leaves of the ungated tree qualify, so that an SRAM never lands behind a
# clock gate. Of the leaves with a pin within twice the nearest one's distance
# (at least 150 um), the one whose registers are clocked closest to the mean is
# taken.
proc pin_distance {iterm net} {
  lassign [$iterm getAvgXY] found x y
  set nearest 1e18
  foreach other [$net getITerms] {
    lassign [$other getAvgXY] found other_x other_y
    set nearest [expr {min($nearest, abs($other_x - $x) + abs($other_y - $y))}]
  }
  return [expr {$nearest / double($::dbu)}]
}

set leaves_of [dict create]
foreach port {core_clk reg_clk} {
  set leaves {}
  foreach net [tree_nets [[$block findBTerm $port] getNet]] {
    set latency [mean_latency [lrange [registers_on $net] 0 3]]
    if {$latency ne ""} {
      lappend leaves [list $net $latency]
    }
  }
  dict set leaves_of $port $leaves
}

# An SRAM pin far from every leaf gets a clock buffer of its own beside the
# leaf's driver, which then drives the long wire. Hung on the leaf itself,
# context 4's pins, 600 and 1,028 um away, broke the clock slew limit.
# A net never takes its cell's name, because a SPEF reader then takes the
# net's nodes for the cell's pins.
proc buffered_leaf {net name} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  lassign [$driver getLocation] x y
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::memory_clock_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $::block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  return $output
}

set hookups {}
foreach entry $memory_clocks {
  lassign $entry iterm port
  set candidates {}
  foreach leaf [dict get $leaves_of $port] {
    lassign $leaf net latency
    lappend candidates [list $net [pin_distance $iterm $net] $latency]
  }
  set candidates [lsort -real -index 1 $candidates]
  set reach [expr {max(150.0, 2 * [lindex $candidates 0 1])}]
  set target [dict get $ungated_mean $port]
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {[lindex $candidate 1] > $reach} break
    if {abs([lindex $candidate 2] - $target) < abs([lindex $best 2] - $target)} {
      set best $candidate
    }
  }
  lassign $best net distance
  if {$distance > $memory_clock_reach} {
    set net [buffered_leaf $net [regsub -all {[^A-Za-z0-9_]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_buffer" _]]
  }
  $iterm connect $net
  lappend hookups [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName] $distance]
}

# long clock wires
# Before routing, so that the router lays the edited tree. On route_7 these
# edits came in the routed repair, whose reroute of the changed nets took
# long detours and was rejected, and the route kept their misses.
source flow/clock_edits.tcl
clock_grid_init

# Each SRAM's clk1 pin sits at the far top corner of its macro, 800 to 2,000
# um from the nearest tree leaf (reports/5_cts_memory_clocks.rpt), and one
# buffer drove the whole wire: clk1 of context 4 read 1.53 ns of slew after
# the detailed route against the SDC's 1.0 ns (route_6). So a wire from the
# driver to an SRAM clock pin longer than clock_repeat_pitch um along an L
# (first along y to the channel above the macro, then along x) gets clkbuf_8
# repeaters, evenly spaced at most that far apart, the last
# memory_repeat_last um before the pin. A wire's delay grows with the square
# of its length, so the SRAM's clock arrives about as early as before.
set wire_report [open $report_dir/5_cts_clock_wires.rpt w]
puts $wire_report [format "%-60s %6s %8s %9s" "net or pin" sinks "wire um" repeaters]
foreach hookup $hookups {
  lassign $hookup name net_name distance
  lassign [split $name /] inst_name pin_name
  lassign [memory_clock_chain [[$block findInst $inst_name] findITerm $pin_name] repeater] length count
  if {$count} {
    puts $wire_report [format "%-60s %6d %8.1f %9d" $name 1 $length $count]
  }
}

# A leaf whose registers lie far from its driver drives one long wire. On
# route_7 a reg_clk leaf buffer 550 um from its twelve u_csr_bridge.csr_rdata
# registers got a routed wire of 0.35 pF and 3.0 kOhm, 1.313 ns of slew at
# the slow corner, which placement estimates put at 0.284 ns; the tree
# builder's leaves within 300 um routed under 0.25 ns. So the registers
# farther than clock_leaf_reach um from their leaf's driver are cut into
# groups of at most clock_split_span um and clock_split_loads pins, and each
# group gets a clkbuf_8 at its centre, fed along an L from the driver by
# repeaters at most clock_repeat_pitch um apart.
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend leaf_nets $net }
}
set leaf_count 0
set far_chains {}
foreach net $leaf_nets {
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set from [inst_point $driver]
  set far {}
  foreach sink [register_sinks $net] {
    lassign $sink iterm x y
    if {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1]) > $clock_leaf_reach} {
      lappend far $sink
    }
  }
  if {![llength $far]} continue
  foreach group [split_groups $far $clock_split_span $clock_split_loads] {
    set to [group_centre $group]
    foreach sink $group {
      [lindex $sink 0] disconnect
    }
    lassign [clock_chain $net $from $to $clock_repeat_pitch 0.0 $clock_repeat_buffer "clock_leaf_$leaf_count"] output count
    if {$count > 1} {
      lappend far_chains [list [$block findInst "clock_leaf_${leaf_count}_1"] [lmap sink $group {lindex $sink 0}]]
    }
    incr leaf_count
    foreach sink $group {
      [lindex $sink 0] connect $output
    }
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    puts $wire_report [format "%-60s %6d %8.1f %9d" [$net getName] [llength $group] $length $count]
  }
}
close $wire_report
puts "cts: $leaf_count far register groups of clock leaves buffered"
estimate_parasitics -placement
foreach port {core_clk reg_clk} {
  dict set ungated_mean $port [mean_latency [tree_registers [[$block findBTerm $port] getNet]]]
}

# clock balance
# Each tree is balanced on its own. The reg_clk tree came out about 3 ns (slow
# corner) ahead of the core_clk one, which broke hold on every crossing in the
# shift mode, where one tester clock drives both pins. The tree builder also
# left some gated registers a few hundred ps ahead of the ungated ones. So
# reg_clk's root and each clock gate get a chain of clock delay cells that
# brings their registers to core_clk's mean arrival. The cells scale with the
# corner as the tree's buffers do (fast over slow 0.37 against 0.40). The
# functional budgets follow each clock's own mean and its crossings ignore
# latency, so neither moves.
proc delay_cells {delay} {
  set cells {}
  foreach {cell cell_delay} $::balance_cells {
    while {$delay >= $cell_delay} {
      lappend cells $cell
      set delay [expr {$delay - $cell_delay}]
    }
  }
  if {$delay > [lindex $::balance_cells end] / 2} {
    lappend cells [lindex $::balance_cells end-1]
  }
  return $cells
}
proc delay_ahead {iterms cells} {
  set inst [[lindex $iterms 0] getInst]
  lassign [$inst getLocation] x y
  set net [[lindex $iterms 0] getNet]
  set base [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
  foreach iterm $iterms {
    $iterm disconnect
  }
  set index 0
  foreach cell $cells {
    set name "${base}_clock_delay_$index"
    set delay [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $::block ${name}_clock]
    $net setSigType CLOCK
    [$delay findITerm X] connect $net
    incr index
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}

set target [dict get $ungated_mean core_clk]
set root_net [[$block findBTerm reg_clk] getNet]
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} { lappend root_loads $iterm }
}
set root_cells [delay_cells [expr {$target - [dict get $ungated_mean reg_clk]}]]
delay_ahead $root_loads $root_cells
estimate_parasitics -placement
set reg_mean [mean_latency [tree_registers $root_net]]

set gate_plan {}
foreach inst [$block getInsts] {
  if {![regexp {__s?dlclkp_} [[$inst getMaster] getName]]} continue
  set registers [tree_registers [[$inst findITerm GCLK] getNet]]
  set before [mean_latency $registers]
  if {$before eq ""} continue
  set clock [lindex [dict keys [clock_latency [$inst findITerm CLK]]] 0]
  lappend gate_plan [list $inst $clock $registers $before [delay_cells [expr {$target - $before}]]]
}
foreach entry $gate_plan {
  lassign $entry inst clock registers before cells
  if {[llength $cells]} {
    delay_ahead [list [$inst findITerm CLK]] $cells
  }
}

# port registers
# The port budgets count from core_clk's mean register arrival, and sign-off
# holds each port register within a window of it. On route_7, 117 port
# registers of contexts 0 to 3 sat on ungated leaves 0.40 to 0.53 ns early at
# the slow corner, and one (u_csr.address[473]) 1.08 ns late behind a clock
# gate whose tree came out late from the tree builder, which the balance
# above cannot mend, since it only delays. A clkdlybuf4s15_2 ahead of each
# early leaf's buffer took the early ones inside the window on route_7's
# routed database (an uncommitted probe). So an ungated leaf holding a port
# register is delayed by one such cell when its earliest register is more
# than port_early ns early and its latest stays port_early ns inside the
# window after the cell; and a clock gate whose registers are more than
# gate_late ns late on average takes its clock from up to two levels up the
# tree, each level skipping one buffer.
set port_early 0.30
set gate_late 0.20
set port_delay_cell sky130_fd_sc_hd__clkdlybuf4s15_2
set port_delay [dict get $balance_cells $port_delay_cell]
estimate_parasitics -placement
set port_names [port_register_names]
# core_clk's registers, ungated and gated; the iterms stay valid through the
# edits below.
set core_registers [concat [tree_registers [[$block findBTerm core_clk] getNet]] \
  {*}[lmap entry $gate_plan {if {[lindex $entry 1] ne "core_clk"} continue; lindex $entry 2}]]
set all_mean [mean_latency $core_registers]
# Port registers more than 0.5 ns from the mean, and the worst.
proc port_spread {handle label} {
  sta::worst_slack_cmd max
  set out 0
  set worst 0.0
  set count 0
  foreach iterm $::core_registers {
    if {[lsearch -sorted $::port_names [[$iterm getInst] getName]] < 0} continue
    set latency [slow_latency $iterm]
    if {$latency eq ""} continue
    incr count
    set offset [expr {$latency - $::all_mean}]
    if {abs($offset) > 0.5} { incr out }
    if {abs($offset) > abs($worst)} { set worst $offset }
  }
  puts $handle [format "%s: %d of %d port registers more than 0.5 ns from the mean, worst %+.3f ns" $label $out $count $worst]
}
set skew_report [open $report_dir/5_cts_port_skew.rpt w]
puts $skew_report "core_clk register mean [format %.3f $all_mean] ns at the slow corner, placement estimates"
puts $skew_report [format "%-52s %6s %6s %8s %8s  %s" "leaf net or clock gate" regs ports early late edit]
port_spread $skew_report before
set leaf_plan {}
foreach net [tree_nets [[$block findBTerm core_clk] getNet]] {
  set registers [registers_on $net]
  if {![llength $registers]} continue
  set ports 0
  set offsets {}
  foreach iterm $registers {
    set latency [slow_latency $iterm]
    if {$latency eq ""} continue
    lappend offsets [expr {$latency - $all_mean}]
    if {[lsearch -sorted $port_names [[$iterm getInst] getName]] >= 0} { incr ports }
  }
  if {!$ports || ![llength $offsets]} continue
  set early [tcl::mathfunc::min {*}$offsets]
  set late [tcl::mathfunc::max {*}$offsets]
  set driver [net_driver $net]
  if {$early < -$port_early && $late + $port_delay <= $port_early
      && $driver ne "" && [$driver findITerm A] ne "NULL"} {
    lappend leaf_plan $driver
    puts $skew_report [format "%-52s %6d %6d %+8.3f %+8.3f  %s" [$net getName] [llength $registers] $ports $early $late \
      "[regsub {.*__} $port_delay_cell {}] ahead of [$driver getName]"]
  }
}
foreach driver $leaf_plan {
  delay_ahead [list [$driver findITerm A]] [list $port_delay_cell]
}
# A far register group comes out late by its repeaters' delay: on route_8's
# placement all 25 port registers beyond the window sat behind the chains of
# context 4's gated leaves, 0.70 ns late. So the first repeater of a late
# chain of two or more is treated as a late clock gate is, and moves beside
# the driver whose input it takes, so that the upper net gains no long wire.
# Left in place, such repeaters made the rest of context 4's tree late, up
# to +1.14 ns (cts_7c). A single repeater drives its group and stays there.
set late_plan {}
foreach entry $gate_plan {
  lassign $entry inst clock registers
  if {$clock eq "core_clk"} {
    lappend late_plan [list $inst [$inst findITerm CLK] $registers 0]
  }
}
foreach chain $far_chains {
  lassign $chain inst registers
  lappend late_plan [list $inst [$inst findITerm A] $registers 1]
}
# Up to two levels, each kept only where it brought the registers' mean
# closer to core_clk's: a level up can also mean a longer wire.
set pulled 0
for {set level 1} {$level <= 2} {incr level} {
  set moves {}
  foreach entry $late_plan {
    lassign $entry inst clock_iterm registers relocate
    set mean [mean_latency $registers]
    if {$mean eq "" || $mean - $all_mean <= $gate_late} continue
    set lower [$clock_iterm getNet]
    set driver [net_driver $lower]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"
        || ![regexp {__clkbuf_\d+$} [[$driver getMaster] getName]]} continue
    set upper [[$driver findITerm A] getNet]
    set place [$inst getLocation]
    if {$relocate} {
      place_on_grid $inst {*}[inst_point $driver]
    }
    $clock_iterm disconnect
    $clock_iterm connect $upper
    lappend moves [list $inst $clock_iterm $registers $lower $upper $mean $place]
  }
  estimate_parasitics -placement
  foreach move $moves {
    lassign $move inst clock_iterm registers lower upper mean place
    set after [mean_latency $registers]
    set kept [expr {abs($after - $all_mean) < abs($mean - $all_mean)}]
    if {$kept} {
      incr pulled
    } else {
      $clock_iterm disconnect
      $clock_iterm connect $lower
      $inst setLocation {*}$place
    }
    puts $skew_report [format "%-52s %6d %6s %8s %+8.3f  level %d: clock from %s, %+.3f, %s" [$inst getName] \
      [llength $registers] - - [expr {$mean - $all_mean}] $level [$upper getName] [expr {$after - $all_mean}] \
      [expr {$kept ? "kept" : "undone"}]]
  }
  estimate_parasitics -placement
}
puts $skew_report "[llength $leaf_plan] leaves delayed, $pulled moves of clock gates and far groups kept"
port_spread $skew_report after
close $skew_report

estimate_parasitics -placement
set handle [open $report_dir/5_cts_clock_balance.rpt w]
puts $handle "register mean arrival at the slow corner, ns"
puts $handle [format "%-52s %-8s %6s %9s %9s  %s" tree clock registers before after "delay cells"]
puts $handle [format "%-52s %-8s %6d %9.3f %9.3f" "core_clk ungated" core_clk \
  [llength [tree_registers [[$block findBTerm core_clk] getNet]]] $target [mean_latency [tree_registers [[$block findBTerm core_clk] getNet]]]]
puts $handle [format "%-52s %-8s %6d %9.3f %9.3f  %s" "reg_clk ungated" reg_clk [llength [tree_registers $root_net]] \
  [dict get $ungated_mean reg_clk] $reg_mean [lmap cell $root_cells {regsub {.*__} $cell {}}]]
foreach entry $gate_plan {
  lassign $entry inst clock registers before cells
  puts $handle [format "%-52s %-8s %6d %9.3f %9.3f  %s" [$inst getName] $clock [llength $registers] $before \
    [mean_latency $registers] [lmap cell $cells {regsub {.*__} $cell {}}]]
}
close $handle

# clock slew
# Sign-off holds every clock pin to 150 ps at tt_025C_1v80. The one pin over
# it in route_8 read 0.245 ns at ss after routing and 0.242 ns on this stage's
# estimates, so register and SRAM clock pins are held to clock_slew_target at
# ss here (doc/plan.rst, Clocks, resets and modes). A net with a pin over it
# gets a clkbuf_16 in place of a smaller driver; a register hung on an inner
# net of the tree, next to clock buffers, moves to the nearest of them; a
# leaf of registers alone is cut in two.
set clock_slew_target 0.22
proc clock_slew_misses {} {
  sta::worst_slack_cmd max
  set misses {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {__s?df} [$master getName]] && ![$master isBlock]} continue
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew > $::clock_slew_target} {
        lappend misses [list $iterm $net $slew]
      }
    }
  }
  return $misses
}
estimate_parasitics -placement
set misses [clock_slew_misses]
set slew_report [open $report_dir/5_cts_clock_slew.rpt w]
puts $slew_report "clock pins over $clock_slew_target ns at the slow corner, placement estimates: [llength $misses] before edits"
set missed_nets [dict create]
foreach miss $misses {
  lassign $miss iterm net slew
  dict lappend missed_nets $net $miss
}
set split_count 0
dict for {net net_misses} $missed_nets {
  set driver [net_driver $net]
  lassign [lindex [lsort -real -decreasing -index 2 $net_misses] 0] iterm - slew
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$driver eq ""} {
    puts $slew_report [format "%-60s %7.3f  no driver" $name $slew]
    continue
  }
  if {[regexp {__clkbuf_(4|8)$} [[$driver getMaster] getName]]} {
    $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    puts $slew_report [format "%-60s %7.3f  driver %s to clkbuf_16" $name $slew [$driver getName]]
    continue
  }
  # The builder's dummy loads are clock buffers without an output net, and
  # are no children to move a register to.
  set children {}
  foreach other [$net getITerms] {
    if {[$other isInputSignal] && [regexp {__clkbuf_\d+$} [[[$other getInst] getMaster] getName]]
        && [[[$other getInst] findITerm X] getNet] ne "NULL"} {
      lappend children [$other getInst]
    }
  }
  if {[llength $children]} {
    foreach miss $net_misses {
      lassign $miss iterm - slew
      if {![regexp {__s?df} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      set nearest ""
      set best 1e18
      foreach child $children {
        lassign [$child getLocation] child_x child_y
        set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $child
        }
      }
      set target_net [[$nearest findITerm X] getNet]
      $iterm disconnect
      $iterm connect $target_net
      puts $slew_report [format "%-60s %7.3f  moved to %s" "[[$iterm getInst] getName]/CLK" $slew [$target_net getName]]
    }
    continue
  }
  # A leaf of registers alone is cut in two, the far half behind a copy of
  # its buffer on the same input net, so that both halves keep the latency.
  set sinks [register_sinks $net]
  if {[llength $sinks] < 2 || [$driver findITerm A] eq "NULL"
      || ![regexp {__clkbuf_16$} [[$driver getMaster] getName]]} {
    puts $slew_report [format "%-60s %7.3f  no edit" $name $slew]
    continue
  }
  lassign [split_groups $sinks 1e9 [expr {([llength $sinks] + 1) / 2}]] near far
  set copy [odb::dbInst_create $block [$driver getMaster] "clock_split_$split_count"]
  place_on_grid $copy {*}[group_centre $far]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set copy_net [odb::dbNet_create $block "clock_split_${split_count}_clock"]
  $copy_net setSigType CLOCK
  [$copy findITerm X] connect $copy_net
  foreach sink $far {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $copy_net
  }
  incr split_count
  puts $slew_report [format "%-60s %7.3f  %d of %d registers to a copy of %s" $name $slew \
    [llength $far] [llength $sinks] [$driver getName]]
}
estimate_parasitics -placement
set misses [clock_slew_misses]
puts $slew_report "after edits: [llength $misses]"
foreach miss $misses {
  lassign $miss iterm net slew
  puts $slew_report [format "%-60s %7.3f  %s" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $slew [$net getName]]
}
close $slew_report

# constraints again
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# repair
# Slew and capacitance first: the placed design still had nets over the slew
# limit, and the timing repair below works on the slews that this leaves.
design_repair -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length

repair_timing -setup -setup_margin $setup_margin -verbose
hold_repair $hold_margin

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
write_db $build_dir/5_cts.odb
write_verilog $build_dir/5_cts.v

report_clock_skew -setup -scenes slow -digits 3 > $report_dir/5_cts_skew.rpt
report_clock_skew -hold -scenes fast -digits 3 >> $report_dir/5_cts_skew.rpt
report_clock_latency -scenes slow -digits 3 >> $report_dir/5_cts_skew.rpt
report_clock_latency -scenes fast -digits 3 >> $report_dir/5_cts_skew.rpt

set handle [open $report_dir/5_cts_memory_clocks.rpt w]
puts $handle [format "%-52s %-34s %8s %9s %9s" pin net "wire um" "slow ns" "fast ns"]
set means [dict create]
foreach scene {slow fast} {
  dict set means $scene [mean_clock_arrival core_clk $scene]
}
puts $handle [format "%-52s %-34s %8s %9.3f %9.3f" "register mean" core_clk "" \
  [dict get $means slow] [dict get $means fast]]
foreach hookup $hookups {
  lassign $hookup name net distance
  set pin [sta::find_pin $name]
  set latency [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set times {}
  foreach scene {slow fast} {
    lappend times [sta::time_sta_ui [dict get $latency core_clk $scene]]
  }
  puts $handle [format "%-52s %-34s %8.1f %9.3f %9.3f" $name $net $distance {*}$times]
}
close $handle

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $report_dir/5_cts_func.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $report_dir/5_cts_func.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_cts_func.electrical.rpt
set handle [open $report_dir/5_cts_func.summary.rpt w]
puts $handle "stage 5_cts, mode func, placement parasitics"
foreach {scene side check} {slow max setup fast max setup slow min hold fast min hold} {
  puts $handle [format "%-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $check $scene \
    [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
}
close $handle
report_design_area
