#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched database
#
#   scripts/scan_shift.sh [DATABASE] [BUILD_DIR]
set -euo pipefail

database=${1:-build/flow/4_place.odb}
work=${2:-build/checks/scan}
period_ns=50
skew_pct=25
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for tool in openroad iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$database" $cells/primitives.v $cells/sky130_fd_sc_hd.v "$sram"; do
  [[ -s $file ]] || fail "missing $file"
done
mkdir -p "$work"
rm -f "$work"/{netlist.v,chains.txt,chains.log,aligned.log,skewed.log}
start=$(date +%s)

# netlist and chains
# Each chain is followed from scan_in through buffers, scan flops (SCD to Q),
# plain retiming flops (D to Q) and lockup latches to scan_out. Every other
# flop is a scan flop, so a plain flop's D is on a chain. The shift delay in
# cycles is counted on a grid of half periods, since a falling-edge flop or a
# latch between rising-edge flops adds no cycle.
cat > "$work/chains.tcl" << 'EOF'
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

set buffer_pattern {__(buf|bufbuf|clkbuf|dlygate[0-9a-z]*|dlymetal[0-9a-z]*|clkdlybuf[0-9a-z]*)_[0-9]+$}
set inverter_pattern {__(inv|clkinv|clkinvlp)_[0-9]+$}
set latch_pattern {__dlx[a-z]*_[0-9]+$}
set plain_flop_pattern {__df[a-z]*_[0-9]+$}
set flop_pattern {__s?df[a-z]*_[0-9]+$}

proc master_of {inst} { return [[$inst getMaster] getName] }

# Bit-blasted ports keep Verilog's escapes in their names (scan_in\[0\]).
proc plain {name} { return [string map {\\ ""} $name] }
proc find_port {name} {
  foreach bterm [$::block getBTerms] {
    if {[plain [$bterm getName]] eq $name} { return $bterm }
  }
  return NULL
}

# clock port and edge of a flop or latch
proc clock_of {inst} {
  set inverted 0
  foreach pin {CLK CLK_N GATE GATE_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      set inverted [string match *_N $pin]
      break
    }
  }
  lassign [clock_of_net [$iterm getNet]] port flipped
  return [list $port [expr {$inverted ^ $flipped}]]
}

proc clock_of_net {net} {
  if {$net eq "NULL"} { return {"" 0} }
  set id [$net getId]
  if {[info exists ::clock_cache($id)]} { return $::clock_cache($id) }
  set result {"" 0}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set result [list [$bterm getName] 0] }
  }
  if {[lindex $result 0] eq ""} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver ne ""} {
      set master [master_of $driver]
      if {[regexp $::buffer_pattern $master]} {
        set result [clock_of_net [[$driver findITerm A] getNet]]
      } elseif {[regexp $::inverter_pattern $master]} {
        lassign [clock_of_net [[$driver findITerm A] getNet]] port flipped
        set result [list $port [expr {!$flipped}]]
      } elseif {[regexp {__s?dlclkp_[0-9]+$} $master]} {
        set result [clock_of_net [[$driver findITerm CLK] getNet]]
      }
    }
  }
  set ::clock_cache($id) $result
  return $result
}

# chain elements reached from a net through buffers and inverters
proc next_elements {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [plain [$bterm getName]]]} { lappend found [list port $bterm $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [master_of $inst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [regexp $::plain_flop_pattern $master])} {
        lappend found [list flop $inst $inverted]
      } elseif {$pin eq "D" && [regexp $::latch_pattern $master]} {
        lappend found [list latch $inst $inverted]
      } elseif {$pin eq "A" && [regexp $::buffer_pattern $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $inverted]
      } elseif {$pin eq "A" && [regexp $::inverter_pattern $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

set all_flops 0
foreach inst [$block getInsts] {
  if {[regexp $flop_pattern [master_of $inst]]} { incr all_flops }
}

set table [open $::env(SCAN_WORK)/chains.txt w]
set problems 0
set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [find_port "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "chain $chain: scan_in\[$chain\] is missing or unconnected"
    incr problems
    continue
  }
  set net [$bterm getNet]
  set elements {}
  set inverted 0
  set ended 0
  while {[llength $elements] < 20000} {
    set found [next_elements $net]
    set flops {}
    set latches {}
    set ports {}
    foreach entry $found {
      switch [lindex $entry 0] {
        flop { lappend flops $entry }
        latch { lappend latches $entry }
        port { lappend ports $entry }
      }
    }
    set last "scan_in\[$chain\]"
    if {[llength $elements]} { set last [[lindex $elements end 1] getName] }
    if {[llength $flops] + [llength $ports] > 1} {
      puts "chain $chain: branches after $last"
      break
    }
    if {[llength $ports] == 1} {
      lassign [lindex $ports 0] kind port step
      if {[plain [$port getName]] ne "scan_out\[$chain\]"} {
        puts "chain $chain: reaches [plain [$port getName]] after $last"
        break
      }
      set inverted [expr {$inverted ^ $step}]
      set ended 1
      break
    }
    if {[llength $flops] == 1} {
      set entry [lindex $flops 0]
    } elseif {[llength $latches] == 1} {
      set entry [lindex $latches 0]
    } else {
      puts "chain $chain: ends after $last"
      break
    }
    lassign $entry kind inst step
    set inverted [expr {$inverted ^ $step}]
    lappend elements [list $kind $inst {*}[clock_of $inst]]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      puts "chain $chain: [$inst getName] has no Q net"
      break
    }
  }
  if {!$ended} {
    incr problems
    continue
  }

  # Rising edges fall on even steps of the half-period grid and falling edges on
  # odd ones. Bit 0 is driven before the falling edge ahead of rising edge 0.
  set time -1.5
  set flops 0
  set domains {}
  foreach element $elements {
    lassign $element kind inst port falling
    if {$port eq ""} {
      puts "chain $chain: cannot trace the clock of [$inst getName]"
      incr problems
    }
    set phase [expr {$falling ? 1 : 0}]
    set step [expr {int(floor($time)) + 1}]
    if {$kind eq "flop"} {
      incr flops
      if {($step - $phase) % 2} { incr step }
      set time [expr {$step + 0.5}]
    } elseif {(int(floor($time)) - $phase) % 2} {
      # A closed latch passes the bit on when it opens.
      set time [expr {floor($time) + 1.5}]
    }
    if {[lindex $domains end 0] ne $port} { lappend domains [list $port 0] }
    lset domains end 1 [expr {[lindex $domains end 1] + 1}]
  }
  set delay [expr {int(floor($time / 2.0)) + 1}]
  incr on_chains $flops
  puts $table "$chain $flops $delay $inverted"
  set segments [join [lmap segment $domains {join $segment " "}] ", "]
  puts "chain $chain: $flops flops, [expr {[llength $elements] - $flops}] latches, shift delay $delay, [expr {$inverted ? "inverted" : "not inverted"}] ($segments)"

  # Crossings between the clock pins, and what holds the bit at each
  for {set index 1} {$index < [llength $elements]} {incr index} {
    lassign [lindex $elements [expr {$index - 1}]] kind_before inst_before port_before falling_before
    lassign [lindex $elements $index] kind inst port falling
    if {$port eq $port_before} continue
    set edge [expr {$falling_before ? "falling-edge" : "rising-edge"}]
    set held [expr {$falling_before || $kind_before eq "latch" ? "the bit is held for half a period" : "no falling-edge flop or lockup latch ends the $port_before segment"}]
    puts "chain $chain: $port_before to $port after [$inst_before getName] ([master_of $inst_before], $edge): $held"
  }
}
close $table
puts "flops: $all_flops, on chains: $on_chains"
if {$on_chains != $all_flops} {
  puts "[expr {$all_flops - $on_chains}] flops are on no chain"
  incr problems
}

# Verilog keeps instances and nets in one name space, so an instance named like
# a net is renamed for the simulation, in this session only.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
if {$renamed} { puts "note: $renamed instances share their names with nets, renamed for simulation" }
write_verilog $::env(SCAN_WORK)/netlist.v
if {$problems} { exit 1 }
EOF
SCAN_DATABASE=$database SCAN_WORK=$work \
  openroad -no_splash -exit -threads 4 "$work/chains.tcl" > "$work/chains.log" 2>&1 \
  || { grep -E '^chain|ERROR|Error' "$work/chains.log" | tail -20; fail "cannot trace the chains of $database"; }
grep -E '^chain|^flops|^note' "$work/chains.log"
[[ $(wc -l < "$work/chains.txt") -eq 8 ]] || fail "traced $(wc -l < "$work/chains.txt") of 8 chains"

# ports of the netlist's top
python3 tests/netlist_ports.py "$work/netlist.v" \
  --declarations "$work/scm_top_ports.svh" --connections "$work/scm_top_pins.svh" \
  || fail "cannot read the ports of the netlist"

# build
# Icarus rejects the SRAM model's use of its memory ahead of the declaration, so
# a run-time copy declares it first. The kit's functional models give every flop
# a 1 ns clock-to-output, so that zero-delay clock buffers cannot race the data.
sed -e '/^reg .* mem \[/d' -e '/^ *reg *csb0_reg;/i\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
  "$sram" > "$work/sram_model.v"
iverilog -g2012 -o "$work/scan.vvp" -s scan_shift_tb -I "$work" \
  -DFUNCTIONAL -DUNIT_DELAY=#1 \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v "$work/sram_model.v" "$work/netlist.v" tests/scan_shift_tb.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the netlist does not build"; }

# run
# One run with both clock pins together, and one with reg_clk a quarter period late.
plusargs=(+period_ns=$period_ns)
while read -r chain flops delay inverted; do
  plusargs+=(+flops$chain=$flops +delay$chain=$delay +invert$chain=$inverted)
done < "$work/chains.txt"
vvp -n "$work/scan.vvp" "${plusargs[@]}" +skew_pct=0 > "$work/aligned.log" 2>&1 &
aligned=$!
vvp -n "$work/scan.vvp" "${plusargs[@]}" +skew_pct=$skew_pct > "$work/skewed.log" 2>&1 &
skewed=$!
wait $aligned $skewed || true

status=0
for run in aligned skewed; do
  echo "$run:"
  grep -E '^(shift|chain|SCAN)' "$work/$run.log" | sed 's/^/  /' || true
  if grep -q "^SCAN FAIL" "$work/$run.log"; then
    status=1
  elif ! grep -q -x "SCAN PASS" "$work/$run.log"; then
    tail -5 "$work/$run.log" | sed 's/^/  /'
    echo "  the $run run ended without a verdict"
    status=1
  fi
done
echo "database $database, $(( $(date +%s) - start )) s"
[[ $status -eq 0 ]] && echo "SCAN PASS" || echo "SCAN FAIL"
exit $status
