# ============================================================================
# views.tcl  Hand-off timing model, abstract, netlist and SDC
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set project_dir  $::env(PROJECT_DIR)
set corner       $::env(VIEW_CORNER)
set mode         $::env(VIEW_MODE)
set out_dir      $::env(VIEW_OUT)
set suffix       [dict get {slow SS fast FF} $corner]
set view_name    [string tolower $suffix]
file mkdir $out_dir

# One corner a session, because with several loaded every view got the
# slow clock-to-output.
foreach flavor {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${suffix}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

read_db $::env(VIEW_DB)
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $project_dir/constraints/$mode.sdc

# The constraints of each mode with every value resolved
write_sdc -no_timestamp $out_dir/matcher_$mode.sdc
if {$mode ne "func"} {
  exit
}

# Parasitics
source $project_dir/flow/matcher/rc.tcl
read_spef $::env(VIEW_SPEF_DIR)/$suffix.spef

# The model counts the insertion delay, not the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name matcher_$view_name -cell_name matcher $out_dir/matcher_$view_name.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/matcher.lef
  write_verilog $out_dir/matcher.v
}
