# ============================================================================
# eco_finish.tcl  Fill, database and timing after the repair stage's route,
#                 shared by eco.tcl and eco_retry.tcl
# ============================================================================

set fill_cells {}
foreach flavor {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(ECO_DB_OUT)

# The extraction drops the router's patches, so the database is written
# first. The timer sees the extraction only once it is read back as SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/after.spef
read_spef $report_dir/after.spef
timing_summary after
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $report_dir/after_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $report_dir/after_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/after_electrical.rpt
utl::info FLW 994 "eco: parasitics before repair $parasitics, after repair extracted here"
