# ============================================================================
# detail_place.tcl  Checks and timing after detailed placement
# ============================================================================

set ::place_stage detail_place
source $::env(BLOCK_DIR)/place_check.tcl
