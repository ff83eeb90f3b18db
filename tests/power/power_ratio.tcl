# ============================================================================
# power_ratio.tcl  Idle to full-load standard-cell power from bench activity
# ============================================================================

set scope      $::env(POWER_SCOPE)
set report_dir $::env(POWER_OUT)
set limit_pct  [expr {[info exists ::env(POWER_LIMIT_PCT)] ? $::env(POWER_LIMIT_PCT) : 15.0}]

source tests/power/session.tcl
set suffix [string tolower $corner]

# ----------------------------------------------------------------------------
# Clock nets driven by ports
# ----------------------------------------------------------------------------

# Until the clock tree is built, each clock port drives its free branch
# directly, and report_power charges that net to no cell. Its switching power
# is added to the cells of both windows, because the tree's buffers will carry
# it. Once the tree exists the port drives one buffer and the term is small.
proc port_net_power {clock supply} {
  sta::redirect_string_begin
  report_net -digits 6 $clock
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([-0-9.e+]+)} $report -> capacitance]} {
    utl::error FLW 972 "power_ratio: no capacitance for net $clock"
  }
  # A min-max range gives the larger value
  regexp {Total capacitance: [0-9.e+]+-([0-9.e+]+)} $report -> capacitance
  set farads  [expr {$capacitance * [sta::unit_scale capacitance]}]
  set seconds [expr {[get_property [get_clocks $clock] period] * [sta::unit_scale time]}]
  return [list [expr {$farads * 1e15}] [expr {$farads * $supply * $supply / $seconds}]]
}

# The clock nets get a wire estimate only when the clocks are propagated, and
# that is done after the windows' power has been read.
proc port_nets {routed supply} {
  if {!$routed} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }

  set total 0.0
  set lines {}
  foreach clock {core_clk ring_clk} {
    lassign [port_net_power $clock $supply] capacitance_ff power
    set total [expr {$total + $power}]
    lappend lines [format "clock net     %-9s %8.1f fF  %8.4f mW" $clock $capacitance_ff [expr {1e3 * $power}]]
  }
  return [list $total $lines]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source flow/matcher/units.tcl
set spares {}
foreach inst [get_cells *] {
  if {[unit_of [get_full_name $inst] $unit_patterns] eq "spare"} {
    lappend spares $inst
  }
}

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------

# report_power groups the cells as sequential, combinational, clock, macro
# and pad. The first three are the standard cells.
proc window_power {name vcd scope report_dir spares} {
  set unannotated [read_activity $vcd $scope $report_dir/$name.annotation.rpt]
  report_power -digits 6 > $report_dir/$name.power.rpt

  set groups {}
  set file [open $report_dir/$name.power.rpt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
           $line -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  close $file
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
      utl::error FLW 970 "power_ratio: no $group line in $report_dir/$name.power.rpt"
    }
  }

  dict set groups unannotated $unannotated

  set scene [sta::cmd_scene]
  set leakage 0.0
  foreach inst $spares {
    set leakage [expr {$leakage + [lindex [sta::instance_power $inst $scene] 2]}]
  }
  dict set groups spare_leakage $leakage
  return $groups
}

set full [window_power full_$suffix $::env(FULL_VCD) $scope $report_dir $spares]
set idle [window_power idle_$suffix $::env(IDLE_VCD) $scope $report_dir $spares]
lassign [port_nets $routed $supply] port_nets_power port_net_lines

proc cell_power {groups} {
  return [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
}
set full_reported [cell_power $full]
set idle_reported [cell_power $idle]
set full_cells [expr {$full_reported + $port_nets_power}]
set idle_cells [expr {$idle_reported + $port_nets_power}]
if {$full_reported <= 0.0} {
  utl::error FLW 971 "power_ratio: full-load standard-cell power is $full_reported W"
}
set reported_pct [expr {100.0 * $idle_reported / $full_reported}]
set ratio_pct    [expr {100.0 * $idle_cells / $full_cells}]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

proc mw {watts} {
  return [format "%10.4f" [expr {1e3 * $watts}]]
}

set lines {}
lappend lines "database      $database"
lappend lines "parasitics    $parasitics"
lappend lines "liberty       $corner ($supply V, $temperature C), LVT RVT SLVT cells, SRAMs typical (0.7 V, 25 C) and left out"
lappend lines "activity      $::env(FULL_VCD), $::env(IDLE_VCD) (scope $scope)"
lappend lines "unannotated   [dict get $full unannotated] pins full, [dict get $idle unannotated] pins idle"
lappend lines [format "spare cells   %d, leakage %.6f mW full, %.6f mW idle" [llength $spares] \
  [expr {1e3 * [dict get $full spare_leakage]}] [expr {1e3 * [dict get $idle spare_leakage]}]]
lappend lines {*}$port_net_lines
lappend lines ""
lappend lines [format "%-6s %10s %10s %10s %10s %10s %10s %10s" \
  window sequent. combin. clock report. port_net std_cell macros]
foreach {name groups reported cells} [list full $full $full_reported $full_cells idle $idle $idle_reported $idle_cells] {
  lappend lines [format "%-6s %s %s %s %s %s %s %s" $name \
    [mw [dict get $groups Sequential]] [mw [dict get $groups Combinational]] [mw [dict get $groups Clock]] \
    [mw $reported] [mw $port_nets_power] [mw $cells] [mw [dict get $groups Macro]]]
}
lappend lines "(mW; report. is report_power's standard cells, std_cell adds the port-driven clock nets)"
lappend lines ""
lappend lines [format "ratio without clock nets  %6.2f %%" $reported_pct]
lappend lines [format "idle / full               %6.2f %% (limit %g %%)" $ratio_pct $limit_pct]

# A pin without activity from its VCD gets a propagated estimate, so a run
# with one fails whatever its ratio.
set unannotated [expr {[dict get $full unannotated] + [dict get $idle unannotated]}]
set verdict [expr {$ratio_pct > $limit_pct || $unannotated > 0 ? "FAIL" : "PASS"}]
if {$unannotated > 0} {
  lappend lines "POWER RATIO $verdict at $corner, $unannotated pins without activity (see the annotation reports)"
} else {
  lappend lines "POWER RATIO $verdict at $corner"
}

# One line for the summary of run.sh
lappend lines [format "corner %s %.4f %.4f %.2f %g %d %d %.6f %.6f %s" $corner \
  [expr {1e3 * $full_cells}] [expr {1e3 * $idle_cells}] $ratio_pct $limit_pct $unannotated [llength $spares] \
  [expr {1e3 * [dict get $full spare_leakage]}] [expr {1e3 * [dict get $idle spare_leakage]}] $verdict]

set file [open $report_dir/power_ratio_$suffix.rpt w]
puts $file "# generated by tests/power/power_ratio.tcl"
foreach line $lines {
  puts $line
  puts $file $line
}
close $file
if {$verdict ne "PASS"} {
  exit 1
}
