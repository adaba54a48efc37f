# Database copy without the falling-edge retiming flop of the reg_clk chain, so
# that chain 7 must lose a bit in the shift run with reg_clk late.
#
#   CASE_DATABASE=IN CASE_OUTPUT=OUT openroad -exit tests/cases/scan_retime_removed.tcl
read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match *__dfrtn_* [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {[llength $flops] != 1} { error "expected one retiming flop, found [llength $flops]" }
set flop [lindex $flops 0]
set name [$flop getName]

# its loads move to the net ahead of it
set input [[$flop findITerm D] getNet]
set output [[$flop findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm getInst] eq $flop} continue
  $iterm disconnect
  $iterm connect $input
}
odb::dbInst_destroy $flop
puts "retiming flop $name removed"

write_db $::env(CASE_OUTPUT)
