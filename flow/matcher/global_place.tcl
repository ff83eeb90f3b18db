# ============================================================================
# global_place.tcl  Spare cells, checks and timing after global placement
# ============================================================================

source $::env(BLOCK_DIR)/spares.tcl

set ::place_stage global_place
source $::env(BLOCK_DIR)/place_check.tcl
