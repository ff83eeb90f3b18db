# ============================================================================
# global_route.tcl  Threshold voltage mix and timing after global routing
# ============================================================================

source $::env(BLOCK_DIR)/vt_swap.tcl

# Repair at this stage may size cells up to SLVT again. A swap keeps the
# footprint and the pins, so the global routes stay valid.
swap_slvt_by_slack 40.0 0.23

set report $::env(REPORTS_DIR)/matcher_global_route_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
utl::info FLW 990 "global_route: timing report in $report"
