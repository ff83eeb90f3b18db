# ============================================================================
# macros.tcl  SRAM placement from the data flow
# ============================================================================

# Positions are taken on a 0.432 um grid in x and 2.16 um in y from the core
# origin (sites, rows, M4 and M5 tracks all line up there). Where a macro
# cannot sit flush with an edge, it stays within one grid step of it, which
# the row halo covers, so no sliver rows are left beside it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set cx [expr {($x0 + $x1) / 2}]
set cy [expr {($y0 + $y1) / 2}]

proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

# Each SRAM is found by its master and by the wrapper instance above it.
proc find_sram {master_name wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name
        && [regexp "(^|\[/.\])${wrapper}(\[/.\]|$)" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "macros: expected one $master_name under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Track buffer
# ----------------------------------------------------------------------------

# Two stacks of two regfiles in the north-west corner, mirrored so that their
# pins face east. The 3 um channel between the stacks carries the outer
# stack's pins and holds no rows.
set regfile_width  8.36
set regfile_height 33.6

set outer_x [snap $x0 $x0 0.432 down]
set inner_x [snap [expr {$outer_x + $regfile_width + 3.0}] $x0 0.432 up]
set upper_y [snap [expr {$y1 - $regfile_height}] $y0 2.16 down]
set lower_y [snap [expr {$upper_y - $regfile_height}] $y0 2.16 down]

set track_places [dict create \
  u_track0 [list $outer_x $upper_y] \
  u_track1 [list $outer_x $lower_y] \
  u_track2 [list $inner_x $upper_y] \
  u_track3 [list $inner_x $lower_y]]

dict for {wrapper place} $track_places {
  place_macro -macro_name [find_sram fakeregfile_128x64 $wrapper] \
    -location $place -orientation MY
}

# ----------------------------------------------------------------------------
# Coefficient store
# ----------------------------------------------------------------------------

# Two columns of two beside the lane array, pins facing the centre, with a
# channel at the height of the operand network. The west column keeps at
# least 15 um from the track buffer for the track input logic.
set coef_width   16.72
set coef_height  42.0
set channel      12.96

set west_x [snap [expr {$cx - 0.22 * ($x1 - $x0) - $coef_width}] $x0 0.432 down]
set west_x [expr {max($west_x, [snap [expr {$inner_x + $regfile_width + 15.0}] $x0 0.432 up])}]
set east_x [snap [expr {2 * $cx - $west_x - $coef_width}] $x0 0.432 up]
set upper_coef_y [snap [expr {$cy + $channel / 2}] $y0 2.16 up]
set lower_coef_y [snap [expr {$cy - $channel / 2 - $coef_height}] $y0 2.16 down]

place_macro -macro_name [find_sram fakeram_256x64 u_coef0] \
  -location [list $west_x $upper_coef_y] -orientation MY
place_macro -macro_name [find_sram fakeram_256x64 u_coef1] \
  -location [list $west_x $lower_coef_y] -orientation MY
place_macro -macro_name [find_sram fakeram_256x64 u_coef2] \
  -location [list $east_x $upper_coef_y] -orientation R0
place_macro -macro_name [find_sram fakeram_256x64 u_coef3] \
  -location [list $east_x $lower_coef_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    utl::info FLW 921 [format "macros: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}

# Tie cells that repair_tie_fanout placed beside the SRAM pins before the
# SRAMs moved are left behind off the rows. They are released for placement.
foreach inst [$block getInsts] {
  if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
