# ============================================================================
# slvt_share.tcl  SLVT share of the standard cells
# ============================================================================

set database $::env(SLVT_DB)
set limit    [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25.0}]

if {![file exists $database]} {
  puts "slvt_share: FAIL $database does not exist"
  exit 1
}
read_db $database

# Cells are counted by threshold voltage from the master's suffix. Taps,
# fillers and the SRAMs are left out.
set counts [dict create L 0 R 0 SL 0]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    incr other
  }
}
if {$other > 0} {
  puts "slvt_share: FAIL $other standard cells with no threshold voltage suffix"
  exit 1
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "slvt_share: FAIL no standard cells in $database"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %d cells, LVT %d, RVT %d, SLVT %d (%.2f%%)" $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]

if {$share > $limit} {
  puts [format "slvt_share: FAIL SLVT share %.2f%% exceeds the %.1f%% limit" $share $limit]
  exit 1
}
puts [format "slvt_share: PASS SLVT share %.2f%% within the %.1f%% limit" $share $limit]
