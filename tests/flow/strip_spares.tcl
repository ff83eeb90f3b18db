# ============================================================================
# strip_spares.tcl  Fault copy with spare NAND2 cells taken out
# ============================================================================

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Every second cluster loses its NAND2 cells
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_nand2x1_} [$inst getName] -> cluster]} {
    continue
  }
  if {[scan $cluster %d] % 2 == 0} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {!$removed} {
  puts "strip_spares: no spare NAND2 cell in $::env(SOURCE_DB)"
  exit 1
}
puts "strip_spares: $removed cells removed"
write_db $::env(FAULT_DB)
