# ============================================================================
# cut_points.tcl  Cut points of the duplicate rule, found by query
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set project_dir  $::env(PROJECT_DIR)
set corner       $::env(CUT_CORNER)
set report_file  $::env(CUT_REPORT)

# ----------------------------------------------------------------------------
# Libraries, database and timing
# ----------------------------------------------------------------------------

foreach flavor {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

read_db $::env(CUT_DB)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
source $project_dir/flow/matcher/rc.tcl
read_spef $::env(CUT_SPEF_DIR)/$corner.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $report_file w]

source $project_dir/eco/cut_search.tcl

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [format "%.1f %.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc slack_text {pin} {
  return [format "setup %.1f hold %.1f" [slack_ps $pin max] [slack_ps $pin min]]
}

set minimum_registers [minimum_registers]

# ----------------------------------------------------------------------------
# Cut points by compare slot
# ----------------------------------------------------------------------------

set merges(and) 0
set merges(or)  0
for {set slot 0} {$slot < 4} {incr slot} {
  set found     [slot_cuts $slot $minimum_registers]
  set candidate [dict get $found candidate]
  set d_pin     [$candidate findITerm D]
  set d_net     [$d_pin getNet]
  set driver    [driver_of $d_net]

  puts $out "slot $slot"
  puts $out "  candidate   [$candidate getName] ([[$candidate getMaster] getName]) at [location $candidate]"
  puts $out "  D net       [$d_net getName], driven by [pin_name $driver] ([[[$driver getInst] getMaster] getName]), [slack_text [pin_name $d_pin]]"
  foreach inst [dict get $found quality] {
    set qn [[$inst findITerm QN] getNet]
    puts $out "  quality     [$inst getName] at [location $inst], QN net [$qn getName]"
  }

  foreach cut [dict get $found cuts] {
    lassign $cut iterm value
    set net [$iterm getNet]
    if {$value eq "0"} {
      set merge "and with keep"
      incr merges(and)
    } else {
      set merge "or with duplicate"
      incr merges(or)
    }
    set gate [$iterm getInst]
    puts $out "  cut         [pin_name $iterm] ([[$gate getMaster] getName]) at [location $gate], net [$net getName],\
               [llength [support_of $net]] registers, failing value $value, $merge, [slack_text [pin_name $iterm]]"
  }

  foreach entry [dict get $found outputs] {
    lassign $entry gate output fixed pins
    puts $out "  output      [pin_name $output], net [[$output getNet] getName], fixed at $fixed by its [llength $pins] cut inputs,\
               [slack_text [pin_name $output]]"
  }
}
puts $out "merges: $merges(and) and with keep, $merges(or) or with duplicate"
close $out
