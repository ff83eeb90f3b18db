# ============================================================================
# floorplan.tcl  Scan flops and the fixed block outline
# ============================================================================

# The swap replaces flops that the crossing exceptions name, and OpenSTA
# keeps such exceptions with an empty end, which write_sdc cannot write back.
# Deleting the clocks first takes every exception that names a clock with
# them, and the constraints are then read again onto the scan flops.
delete_clock [all_clocks]
source $::env(BLOCK_DIR)/scan_swap.tcl
read_sdc $::env(BLOCK_SDC)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was derived once from the frozen netlist's area (cells with
# their scan flops and the SRAMs at 46%) and is kept as figures, so that a
# netlist change does not move it. The core is a whole number of 0.432 um in
# width (eight sites, nine M5 tracks) and of 2.16 um in height (eight rows,
# 45 M4 tracks), so that macros can sit on both grids.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_width  173.664
set core_height 174.960
set margin      2.16

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

utl::info FLW 910 [format "floorplan: cells %.1f um2, macros %.1f um2" \
  $cell_area $macro_area]
utl::info FLW 911 [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, resulting utilization %.2f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
