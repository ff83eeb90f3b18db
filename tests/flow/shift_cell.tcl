# ============================================================================
# shift_cell.tcl  Bad input for the stage fingerprints
# ============================================================================

# Writes a copy of a placed database with one standard cell (SHIFT_INST, or
# the first placed one) one site to the east.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set shifted ""
if {[info exists ::env(SHIFT_INST)]} {
  set shifted [$block findInst $::env(SHIFT_INST)]
  if {$shifted eq "NULL"} {
    set shifted ""
  }
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
      set shifted $inst
      break
    }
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
puts "shift_cell_name: [$shifted getName]"
