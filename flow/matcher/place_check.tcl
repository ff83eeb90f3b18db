# ============================================================================
# place_check.tcl  Constraint, macro and supply checks after placement
# ============================================================================

set block [ord::get_db_block]
set stage $::place_stage
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every endpoint is constrained, every register is clocked, and no clock or
# loop is left ambiguous. Unmatched SDC objects already stopped the flow when
# the constraints were read. Spare flops have their clock pins tied, so the
# unclocked list may hold them and nothing else.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock \
        -loops -generated_clocks]} {
  lappend failures "check_setup reports unconstrained logic"
}
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked [sta::redirect_string_end]
foreach line [split $unclocked \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There * unclocked register*" $line]} {
    continue
  }
  if {![regexp {^spare_c\d+_sdfhx1_\d+/CLK$} $line]} {
    lappend failures "unclocked: $line"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# SRAM pins lie on the left M4 edge, so only R0 and MY keep them reachable.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "$name has orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % 54 != [$core xMin] % 54 || [$box yMin] % 270 != [$core yMin] % 270} {
    lappend failures "$name is off the site and row grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Buffers added by placement join the supplies here.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND")
        && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# ----------------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/matcher_${stage}_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format full_clock_expanded >> $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end >> $report
utl::info FLW 960 "place_check: timing report in $report"

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    utl::warn FLW 961 "place_check: $failure"
  }
  utl::error FLW 962 "place_check: [llength $failures] failures after $stage"
}
utl::info FLW 963 "place_check: constraints, macros and supplies are clean after $stage"
