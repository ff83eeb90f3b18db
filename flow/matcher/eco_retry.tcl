# ============================================================================
# eco_retry.tcl  A further routing attempt of the repair stage in a session
#                of its own
# ============================================================================

# eco.tcl, or an earlier retry, wrote route_retry.odb with the nets of the
# cell of a pin named by DRT-1231 taken out, and exited with status 3.

set platform_dir $::env(PLATFORM_DIR)
set project_dir  $::env(PROJECT_DIR)
set report_dir   $::env(ECO_REPORTS)

source $project_dir/flow/matcher/eco_session.tcl

read_db $report_dir/route_retry.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
source $project_dir/flow/matcher/rc.tcl
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  set parasitics "sign-off SPEF"
} else {
  set parasitics "extracted here"
}

route_attempt $::env(ECO_ROUTE_ATTEMPT)
source $project_dir/flow/matcher/eco_finish.tcl
