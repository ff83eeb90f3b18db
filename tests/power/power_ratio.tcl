# ============================================================================
# power_ratio.tcl  Idle to full-load standard-cell power from bench activity
# ============================================================================

set database   $::env(POWER_DB)
set scope      $::env(POWER_SCOPE)
set report_dir $::env(POWER_OUT)
set corner     [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "TT"}]

read_db $database

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Sign-off reads power at TT, and the limit is judged there. SS is read for
# the integration notes. The SRAMs have one typical view only.
set corners {TT {0.7 25} SS {0.63 100}}
if {![dict exists $corners $corner]} {
  utl::error FLW 973 "power_ratio: unknown POWER_CORNER $corner"
}
lassign [dict get $corners $corner] supply temperature
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]
    if {[llength $files] != 1} {
      utl::error FLW 974 "power_ratio: expected one $group $flavor $corner library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

source flow/matcher/rc.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Before the clock tree exists the clocks stay ideal, because the slew of an
# unbuffered clock net would inflate the internal power of every flop.
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

  # The timer sees the extraction only once it is read back as SPEF
  write_spef $report_dir/extracted.spef
  read_spef $report_dir/extracted.spef
  set parasitics "extracted from the routed database"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, no routing yet"
}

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
# Power of each window
# ----------------------------------------------------------------------------

# report_power groups the cells as sequential, combinational, clock, macro
# and pad. The first three are the standard cells.
proc window_power {name vcd scope report_dir} {
  read_vcd -scope $scope $vcd
  report_activity_annotation > $report_dir/$name.annotation.rpt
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
  return $groups
}

set full [window_power full $::env(FULL_VCD) $scope $report_dir]
set idle [window_power idle $::env(IDLE_VCD) $scope $report_dir]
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
set limit_pct    15.0

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

proc mw {watts} {
  return [format "%10.4f" [expr {1e3 * $watts}]]
}

set lines {}
lappend lines "database      $database"
lappend lines "parasitics    $parasitics"
lappend lines "liberty       $corner ($supply V, $temperature C), LVT RVT SLVT cells, SRAMs left out"
lappend lines "activity      $::env(FULL_VCD), $::env(IDLE_VCD) (scope $scope)"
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
lappend lines [format "idle / full               %6.2f %% (limit %.0f %%)" $ratio_pct $limit_pct]

if {$corner ne "TT"} {
  set verdict "power ratio at $corner given, judged at TT only"
} elseif {$ratio_pct > $limit_pct} {
  set verdict "POWER RATIO FAIL"
} else {
  set verdict "POWER RATIO PASS"
}
lappend lines $verdict

set file [open $report_dir/power_ratio_[string tolower $corner].rpt w]
puts $file "# generated by tests/power/power_ratio.tcl"
foreach line $lines {
  puts $line
  puts $file $line
}
close $file
if {$corner eq "TT" && $ratio_pct > $limit_pct} {
  exit 1
}
