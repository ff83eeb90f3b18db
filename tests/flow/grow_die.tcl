# ============================================================================
# grow_die.tcl  Bad outline input for the floorplan check
# ============================================================================

# Writes a copy of the placed database whose die is one row taller than the
# outline fixed at RTL freeze.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die [$block getDieArea]
set row [expr {round(0.27 * $dbu)}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row}]]
puts "grow_die: die raised by one row"

write_db $::env(FAULT_DB)
