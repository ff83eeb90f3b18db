# ============================================================================
# rotate_macro.tcl  Bad input for the floorplan check
# ============================================================================

# Writes a copy of the placed database with one coefficient SRAM turned
# R180, which puts its pins on the far edge from the lanes.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set rotated ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set rotated $inst
    break
  }
}
if {$rotated eq ""} {
  puts "rotate_macro: no fakeram_256x64 in $::env(SOURCE_DB)"
  exit 1
}

set box [$rotated getBBox]
set x [$box xMin]
set y [$box yMin]
$rotated setPlacementStatus PLACED
$rotated setOrient R180
$rotated setLocation $x $y
$rotated setPlacementStatus FIRM
puts "rotate_macro: [$rotated getName] turned R180"

write_db $::env(FAULT_DB)
