# ============================================================================
# write_netlist.tcl  Logical netlist from a placed or final database
# ============================================================================

set source_db $::env(NETLIST_DB)
set netlist   $::env(NETLIST_OUT)
if {![file exists $source_db]} {
  utl::error FLW 964 "write_netlist: database $source_db not found"
}
read_db $source_db
set block [ord::get_db_block]

# Physical-only cells
# Taps, fill and decaps have no signal pin and no simulation model, so they
# are removed from this session's copy of the block before the netlist is
# written. The database file is not written back.
set removed 0
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

write_verilog $netlist
utl::info FLW 965 "write_netlist: $netlist from $source_db, $removed physical-only cells left out"
