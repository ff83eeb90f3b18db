# ============================================================================
# picture.tcl  Cell boxes of the placed block by unit
# ============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Units are grouped as in the floorplan regions of the specification.
set groups {
  u_track_*            track
  u_muon_queue*        muon
  u_seed_match*        seeding
  u_linearize*         seeding
  u_refit/u_operand_*  operands
  u_refit/g_lane*      lanes
  u_refit/u_reduction* reduction
  u_refit/u_result_*   reduction
  u_ring_*             ring
  u_config_*           ring
  u_refit/*            control
}

set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set group other
  if {[[$inst getMaster] isBlock]} {
    set group sram
  } else {
    dict for {pattern name} $groups {
      if {[string match $pattern [$inst getName]]} {
        set group $name
        break
      }
    }
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $group [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
