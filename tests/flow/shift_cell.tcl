# ============================================================================
# shift_cell.tcl  Bad input for the stage fingerprints
# ============================================================================

# Writes a copy of a placed database with one standard cell one site to the
# east. Nothing else changes, so only this stage's checksum departs.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set shifted ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    set shifted $inst
    break
  }
}
if {$shifted eq ""} {
  puts "shift_cell: no placed standard cell in $::env(SOURCE_DB)"
  exit 1
}
lassign [$shifted getLocation] x y
$shifted setLocation [expr {$x + 54}] $y
write_db $::env(FAULT_DB)
puts "shift_cell: [$shifted getName] moved from $x $y to [expr {$x + 54}] $y"
