# ============================================================================
# supply_check.tcl  Stop on a supply pin off the grid
# ============================================================================

set block [ord::get_db_block]
global_connect

# Every supply pin of every instance must sit on its supply net.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      utl::warn FLW 930 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr loose
    }
  }
}
if {$loose > 0} {
  utl::error FLW 931 "supply check: $loose supply pins are not connected"
}

# Each supply net must reach its M9 pins through the grid, macros included.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
utl::info FLW 932 "supply check: every supply pin is connected and the grid is whole"
