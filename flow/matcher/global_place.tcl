# ============================================================================
# global_place.tcl  Checks and timing after global placement
# ============================================================================

set ::place_stage global_place
source $::env(BLOCK_DIR)/place_check.tcl
