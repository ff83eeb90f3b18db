# ============================================================================
# clock_latency.tcl  Clock insertion delay at the registers and SRAMs
# ============================================================================

set corner    $::env(LATENCY_CORNER)
set database  $::env(LATENCY_DB)
set report    $::env(LATENCY_REPORT)
set root      $::env(PROJECT_DIR)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM

proc fail {message} {
  puts "clock_latency: FAIL $message"
  exit 1
}

set tags [dict create slow SS fast FF]
if {![dict exists $tags $corner]} {
  fail "unknown LATENCY_CORNER '$corner'"
}
set tag  [dict get $tags $corner]
set spef $::env(LATENCY_SPEF_DIR)/$tag.spef
foreach file [list $database $spef $root/constraints/func.sdc] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# ----------------------------------------------------------------------------
# Libraries, database and parasitics
# ----------------------------------------------------------------------------

foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2\[12\]*.lib*]
    if {[llength $files] != 1} {
      fail "expected one $group ${vt}VT $tag library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $database
source $root/flow/matcher/rc.tcl
read_spef $spef

set ::clock_tree_built 1
set ::timing_view 1
read_sdc $root/constraints/func.sdc
set_clock_latency -source 0 [all_clocks]

# Insertion delay is reported without the SDC's 5% derates, because the
# chip applies its own on-chip variation to the whole path.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0
  set_timing_derate -$side -net_delay 1.0
  set_timing_derate -$side -cell_delay 1.0 $sram_cells
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# SRAM clock pins are found on the macros, since all_registers lists only
# cells with a sequential Liberty model
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
if {[llength $sram_pins] != 12} {
  fail "expected 12 SRAM clock pins, found [llength $sram_pins]"
}

proc arrivals {pins clock} {
  set values {}
  foreach pin $pins {
    foreach side {min max} {
      set arrival [get_property $pin arrival_${side}_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "[get_full_name $pin] has no $clock arrival"
      }
    }
    lappend values [get_property $pin arrival_max_rise]
  }
  return $values
}

set lines {}
lappend lines [format "%-9s %-4s %-9s %6s %8s %8s %8s %8s" clock tag sinks count mean minimum maximum skew]
foreach clock {core_clk ring_clk} {
  set register_pins [all_registers -clock $clock -clock_pins]
  set sets [list registers [arrivals $register_pins $clock]]
  if {$clock eq "core_clk"} {
    lappend sets srams [arrivals $sram_pins $clock]
  }
  foreach {sinks values} $sets {
    if {[llength $values] == 0} {
      fail "$clock has no $sinks"
    }
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%-9s %-4s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock $tag $sinks \
      [llength $values] $mean $minimum $maximum [expr {$maximum - $minimum}]]
  }
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Clock insertion delay at $tag, func mode, rising edge, no derates (ps)"
puts $channel "Database $database, parasitics $spef\n"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "clock_latency: report written to $report"
