# ============================================================================
# seeding_timing.tcl  Slack of one mode at SS and FF
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set project_dir  $::env(PROJECT_DIR)
set mode         $::env(TIMING_MODE)
set report_file  $::env(TIMING_REPORT)

source $project_dir/flow/matcher/eco_session.tcl

read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/$mode.sdc
source $project_dir/flow/matcher/rc.tcl
read_spef -corner slow $::env(TIMING_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(TIMING_SPEF_DIR)/FF.spef

set out [open $report_file w]
puts $out [format "%-6s %-6s %10s %10s" mode corner "setup ps" "hold ps"]
foreach {corner name} {slow SS fast FF} {
  puts $out [format "%-6s %-6s %10.2f %10.2f" $mode $name \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Worst paths through the spares that carry the rule
set spares [get_cells -quiet {spare_*}]
set used [list]
foreach cell $spares {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend used $cell
    }
  }
}
puts $out "spares carrying logic: [llength $used]"
close $out
if {[llength $used]} {
  foreach {corner name} {slow SS fast FF} {
    report_checks -through $used -path_delay max -corner $corner -group_path_count 4 -endpoint_path_count 1 \
      -format full_clock_expanded >> $report_file
    report_checks -through $used -path_delay min -corner $corner -group_path_count 4 -endpoint_path_count 1 \
      -format full_clock_expanded >> $report_file
  }
}
