# ============================================================================
# eco_restore.tcl  Setup floor of the repair stage after its route
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set project_dir  $::env(PROJECT_DIR)
set report_dir   $::env(ECO_REPORTS)

source $project_dir/flow/matcher/eco_session.tcl
source $project_dir/flow/matcher/vt_recover.tcl

read_db $::env(ECO_DB_OUT)
source $project_dir/flow/matcher/rc.tcl

# The extraction of the routed database, from eco_finish.tcl. A change of
# flavor moves no wire, so it stays valid. The constraints follow it, as in
# eco.tcl.
read_spef $report_dir/after.spef
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
read_spef $report_dir/after.spef
timing_summary routed

# Routing the changed nets again cost the recovered paths up to 10 ps in
# the first run of this stage (19.7 to 9.3 ps at SS).
if {[vt_restore $::env(ECO_SETUP_FLOOR) 5] > 0} {
  write_db $::env(ECO_DB_OUT)
}
timing_summary restored
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $report_dir/restored_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $report_dir/restored_hold.rpt
