# ============================================================================
# units.tcl  Instance name patterns of the block's units
# ============================================================================

# Units by instance name, first match
set unit_patterns {
  spare_*              spare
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

proc unit_of {name patterns} {
  dict for {pattern unit} $patterns {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return other
}
