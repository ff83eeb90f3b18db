# ============================================================================
# eco_session.tcl  Libraries, timing summary and routing attempts of the
#                  repair stage, shared by eco.tcl and eco_retry.tcl
# ============================================================================

# ----------------------------------------------------------------------------
# Corners and libraries
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE INVBUF SEQ} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${suffix}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_128x64.lib
}

proc timing_summary {label} {
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set tns   [sta::total_negative_slack_cmd max]
  utl::info FLW 991 [format "eco: %-8s setup %8.2f ps, TNS %9.2f ps, hold %8.2f ps" \
    $label [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
}

# ----------------------------------------------------------------------------
# Routing attempts
# ----------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin of a net that the stage did not
# touch. In the repair of a database of the rebuild's kind, the pin's cell,
# its net and every cell within 1 um were unchanged, the net kept its wire,
# and a standalone pin access of the same database gave the pin its
# preferred access point; the router stopped in its second iteration, once
# it had ripped that net up beside nets that it was routing again. Which
# kept nets it rips up is not known before it runs. The stage then takes the
# named pin's cell's signal nets out too, writes the database, and routes it
# again in a new session (eco_retry.tcl, exit status 3 to make). A second
# detailed route in the session that had stopped ended there with 1,547
# violations after 64 iterations. After ECO_ROUTE_RETRIES retries, every
# signal wire but the clock tree's is taken out and the block is routed again
# on the global route's guides. That is an error path: the layout then
# departs from an incremental repair, and `make check-eco-route` fails on it.
proc retry_nets {text} {
  set block [ord::get_db_block]
  if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    return {}
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return {}
  }
  set failing [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set retry {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && $iterm ne $failing} {
      continue
    }
    lappend retry $net
  }
  return [list $pin_name $retry]
}

proc route_attempt {attempt} {
  global report_dir
  set block [ord::get_db_block]
  # The error's text names the pin; the Tcl result holds only its id.
  utl::teeFileBegin $report_dir/route_attempt_$attempt.log
  set failed [catch {detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1} message]
  utl::teeFileEnd
  set route_log [open $report_dir/route_attempts.txt a]
  if {!$failed} {
    puts $route_log "attempt $attempt: routed"
    close $route_log
    return
  }
  puts $route_log "attempt $attempt: stopped ($message)"
  set attempt_file [open $report_dir/route_attempt_$attempt.log]
  set retry [retry_nets [read $attempt_file]]
  close $attempt_file
  if {$attempt <= $::env(ECO_ROUTE_RETRIES) && [llength $retry]} {
    lassign $retry pin_name retry_nets
    set names {}
    foreach net $retry_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend names [$net getName]
    }
    utl::warn FLW 981 "eco: detailed route stopped on $pin_name (attempt $attempt), routing its cell's nets again too, in a new session: $names"
    puts $route_log "  routed again too: $names"
    close $route_log
    write_db $report_dir/route_retry.odb
    exit 3
  }
  close $route_log
  utl::warn FLW 998 "eco: detailed route stopped ($message), routing every signal net but the clock nets again"
  set fallback [open $report_dir/route_fallback.txt w]
  puts $fallback "detailed route stopped: $message"
  close $fallback
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
}
