# ============================================================================
# session.tcl  Database, corner libraries and parasitics for power
# ============================================================================

set database $::env(POWER_DB)
set corner   [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "TT"}]

read_db $database

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set corners {
  TT {0.7  25}
  SS {0.63 100}
  FF {0.77 0}
}
if {![dict exists $corners $corner]} {
  utl::error FLW 973 "power: unknown POWER_CORNER $corner"
}
lassign [dict get $corners $corner] supply temperature

# The kit ships SIMPLE_RVT_FF under two dates, one a link to the other.
# Links are resolved so that each library is read once.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    set files {}
    foreach file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] {
      while {[file type $file] eq "link"} {
        set file [file join [file dirname $file] [file readlink $file]]
      }
      set file [file normalize $file]
      if {$file ni $files} {
        lappend files $file
      }
    }
    if {[llength $files] != 1} {
      utl::error FLW 974 "power: expected one $group $flavor $corner library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}

# The SRAMs have a typical view only (0.7 V, 25 C), which is read at every
# corner. Their power is reported apart and is not part of the ratio.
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
# The extraction has one rule set, so one SPEF serves every corner. A later
# corner reads the SPEF that the first one wrote (POWER_SPEF).
if {$routed && [info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted from the routed database ($::env(POWER_SPEF))"
} elseif {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

  # The timer sees the extraction only once it is read back as SPEF
  write_spef $::env(POWER_OUT)/extracted.spef
  read_spef $::env(POWER_OUT)/extracted.spef
  set parasitics "extracted from the routed database"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, no routing yet"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Reads one window's VCD and writes the annotation report with the pins that
# it left out. Returns the number of those pins.
# read_vcd keeps the activity of a pin that the new file does not name, so a
# pin missing from the idle VCD would keep its full-load activity and pass as
# annotated. The activity of the earlier window is therefore cleared first.
set activity_read 0
proc read_activity {vcd scope report} {
  if {$::activity_read} {
    set ports {}
    set iterator [[sta::top_instance] pin_iterator]
    while {[$iterator has_next]} {
      lappend ports [$iterator next]
    }
    $iterator finish
    unset_power_activity -pins [concat [get_pins -of_objects [get_cells *]] $ports]
    sta::redirect_string_begin
    report_activity_annotation
    set cleared [sta::redirect_string_end]
    if {![regexp {unannotated\s+\d+} $cleared] || [regexp {vcd\s+[1-9]} $cleared]} {
      utl::error FLW 967 "power: the activity of the earlier window was not cleared"
    }
  }
  set ::activity_read 1
  read_vcd -scope $scope $vcd
  report_activity_annotation -report_unannotated > $report

  set file [open $report]
  set lines [split [string trimright [read $file]] "\n"]
  close $file
  if {![regexp {unannotated\s+(\d+)} [join $lines "\n"] -> count]} {
    utl::error FLW 903 "power: no unannotated count in $report"
  }
  set start [lsearch $lines "Unannotated pins:"]
  if {$start < 0 || [llength [lrange $lines [expr {$start + 1}] end]] != $count} {
    utl::error FLW 904 "power: $report lists other than $count unannotated pins"
  }
  return $count
}
