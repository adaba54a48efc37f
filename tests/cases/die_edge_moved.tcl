# Database copy whose die reaches one site further east, as a regrown outline
# would, so the floorplan check must fail on the die.
#
#   CASE_DATABASE=IN CASE_OUTPUT=OUT openroad -exit tests/cases/die_edge_moved.tcl
read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]

set die [$block getDieArea]
set east [$die xMax]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {$east + 460}] [$die yMax]]
puts "die east edge moved from $east to [expr {$east + 460}] dbu"

write_db $::env(CASE_OUTPUT)
