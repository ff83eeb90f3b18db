# ============================================================================
# clock_skew.tcl  core_clk skew over all sinks, both modes and corners
# ============================================================================

set database  $::env(SKEW_DB)
set mode      [expr {[info exists ::env(SKEW_MODE)] ? $::env(SKEW_MODE) : "func"}]
set corner    [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : "slow"}]
set limit     [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set root      $::env(PROJECT_DIR)

proc fail {message} {
  puts "clock_skew: FAIL $message"
  exit 1
}

foreach file [list $database $::env(PLATFORM_DIR)/rcx_patterns.rules \
                $root/constraints/$mode.sdc] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# One mode and corner a session, because OpenSTA reports a pin's arrival as the
# worst over all loaded corners. The flow's Liberty files of three
# threshold voltages and the SRAM views are read for it.
set tags   [dict create slow SS fast FF]
if {![dict exists $tags $corner]} {
  fail "unknown SKEW_CORNER '$corner'"
}
set tag [dict get $tags $corner]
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
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $root/flow/matcher/rc.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extracted from the routed wires by OpenRCX with the kit's rules, one RC set
# for both corners. After the clock tree alone, SKEW_PARASITICS=placement
# estimates them from the placement instead.
set parasitics [expr {[info exists ::env(SKEW_PARASITICS)] ? $::env(SKEW_PARASITICS) : "extracted"}]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "extracted"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    fail "$database has no routed wires to extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

  # The timer sees the extraction only once it is read back as SPEF
  set spef [file join /tmp clock_skew_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  fail "unknown SKEW_PARASITICS '$parasitics'"
}
puts "clock_skew: parasitics $parasitics"

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every clock pin below the core_clk port, through buffers, inverters and
# clock gates. Dummy loads of the tree builder drive nothing and are no
# sinks.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[drives_nothing $inst]} {
      continue
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm Y] getNet]]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm GCLK] getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set sink_pins {}
set sram_pins 0
foreach iterm [clock_sinks [$block findNet core_clk]] {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lappend sink_pins [list $name [sta::find_pin $name]]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    incr sram_pins
  }
}
if {$sram_pins != 12} {
  fail "expected the 12 SRAM clock pins among the core_clk sinks, found $sram_pins"
}
puts "clock_skew: [llength $sink_pins] core_clk sinks, $sram_pins of them SRAM clock pins"

# ----------------------------------------------------------------------------
# Skew by mode and corner
# ----------------------------------------------------------------------------

# Skew is the spread of the latest rising arrivals over the sinks. In shift
# mode scan_en holds every gate's SE high, and OpenSTA then passes no rising
# edge through the gate. The case on scan_en is lifted there, which leaves
# the clock network as it is in shift.
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set latest   ""
set earliest ""
foreach sink $sink_pins {
  lassign $sink name pin
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "$mode $corner: $name has no clock arrival"
  }
  if {$latest eq "" || $arrival > [lindex $latest 1]} {
    set latest [list $name $arrival]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
    set earliest [list $name $arrival]
  }
}
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
puts [format "clock_skew: %-5s %-4s skew %6.1f ps, latest %7.1f ps %s, earliest %7.1f ps %s" \
  $mode $corner $skew [lindex $latest 1] [lindex $latest 0] \
  [lindex $earliest 1] [lindex $earliest 0]]

if {$skew > $limit} {
  fail [format "core_clk skew exceeds %g ps in %s at %s (%.1f ps)" $limit $mode $corner $skew]
}
puts "clock_skew: PASS core_clk skew within $limit ps in $mode at $corner"
