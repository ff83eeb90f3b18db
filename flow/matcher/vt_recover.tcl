# ============================================================================
# vt_recover.tcl  Threshold recovery by setup slack
# ============================================================================

# A swap between flavors keeps the footprint and every pin shape (only the
# threshold layer of the cell's obstruction differs), so a swapped cell needs
# no new wire. Clock buffers, clock gates and the SRAM clock pads stay as
# they are, so that the tree's arrivals do not move. Spare cells are
# dont_touch and stay RVT.
proc vt_candidates {from} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match "*_ASAP7_75t_$from" [$master getName]]
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set pins {}
    set clock_driver 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
        set clock_driver 1
      }
      lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    if {!$clock_driver} {
      lappend candidates [list $inst $pins]
    }
  }
  return $candidates
}

# Worst setup slack on any pin of the cell (ps), so that a flop's data
# input counts as well as its output
proc vt_slack {pins} {
  set slack 1e30
  foreach pin $pins {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

proc vt_master {inst from to} {
  set name [regsub "_ASAP7_75t_$from\$" [[$inst getMaster] getName] "_ASAP7_75t_$to"]
  return [[ord::get_db] findMaster $name]
}

# Cells at or above the safe slack go over in one step. Safe means that the
# path keeps the margin even if every cell on it is swapped, for a flavor
# step that slows a path by at most the given fraction of its delay. A check
# cell by cell costs about 75 ms of incremental timing here, so the rest go
# in interleaved shares, one share a pass, and the cells of a share that
# fall below the margin go back after the pass.
proc vt_recover {from to margin slowdown period passes} {
  set safe [expr {($margin + $slowdown * $period) / (1.0 + $slowdown)}]
  set scored {}
  foreach candidate [vt_candidates $from] {
    lassign $candidate inst pins
    if {[vt_master $inst $from $to] eq "NULL"} {
      continue
    }
    lappend scored [list $inst $pins [vt_slack $pins]]
  }
  set total [llength $scored]

  set bulk {}
  set rest {}
  foreach entry [lsort -real -decreasing -index 2 $scored] {
    lassign $entry inst pins slack
    if {$slack >= $safe} {
      lappend bulk $entry
    } elseif {$slack >= $margin} {
      lappend rest $entry
    }
  }
  set shares [list $bulk]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set share {}
    for {set index $pass} {$index < [llength $rest]} {incr index $passes} {
      lappend share [lindex $rest $index]
    }
    lappend shares $share
  }

  set swapped 0
  set report {}
  # Slack is read for a whole share before any cell of it changes, since a
  # read after each swap would time the design again every time.
  foreach share $shares {
    set moved {}
    foreach entry $share {
      lassign $entry inst pins
      if {[vt_slack $pins] >= $margin} {
        lappend moved $entry
      }
    }
    foreach entry $moved {
      set inst [lindex $entry 0]
      $inst swapMaster [vt_master $inst $from $to]
    }
    set failing {}
    foreach entry $moved {
      lassign $entry inst pins
      if {[vt_slack $pins] < $margin} {
        lappend failing $inst
      }
    }
    foreach inst $failing {
      $inst swapMaster [vt_master $inst $to $from]
    }
    set undone [llength $failing]
    incr swapped [expr {[llength $moved] - $undone}]
    lappend report "[llength $moved]-$undone"
  }

  utl::info FLW 975 [format "vt_recover: %s to %s, %d of %d cells, safe slack %.1f ps, margin %.1f ps, passes (swapped-undone) %s" \
    $from $to $swapped $total $safe $margin [join $report " "]]
  return $swapped
}

# Every cell off the clock tree on a path below the floor goes one flavor
# faster (RVT to LVT, LVT to SLVT), round by round, until the worst path
# keeps the floor. The wires stay as they are.
proc vt_restore {floor rounds} {
  set block [ord::get_db_block]
  set restored 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {[sta::worst_slack_cmd max] * 1e12 >= $floor} {
      break
    }
    set cells [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 10000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst ne "NULL"} {
          dict set cells [$inst getName] $inst
        }
      }
    }
    set count 0
    foreach candidate [vt_candidates R] {
      set inst [lindex $candidate 0]
      if {[dict exists $cells [$inst getName]]} {
        $inst swapMaster [vt_master $inst R L]
        dict unset cells [$inst getName]
        incr count
      }
    }
    foreach candidate [vt_candidates L] {
      set inst [lindex $candidate 0]
      if {[dict exists $cells [$inst getName]] && [vt_master $inst L SL] ne "NULL"} {
        $inst swapMaster [vt_master $inst L SL]
        incr count
      }
    }
    if {$count == 0} {
      break
    }
    incr restored $count
  }
  utl::info FLW 976 [format "vt_restore: %d cells one flavor faster for the %.1f ps floor" $restored $floor]
  return $restored
}
