# ============================================================================
# vt_swap.tcl  SLVT to LVT swap by setup slack
# ============================================================================

# Standard cells that count towards the SLVT share. Taps and fillers do not.
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc instance_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
  }
  return $slack
}

# SLVT cells with the most setup slack go to LVT first. Each swap is kept
# only if the worst path through the cell keeps the margin (ps), and the
# swapping stops at the target share.
proc swap_slvt_by_slack {margin target} {
  set db     [ord::get_db]
  set cells  [logic_cells]
  set total  [llength $cells]
  set slvt   {}
  foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      lappend slvt [list $inst [instance_slack $inst]]
    }
  }
  set start [llength $slvt]
  set excess [expr {$start - int(floor($target * $total))}]

  set swapped 0
  set refused 0
  foreach entry [lsort -real -decreasing -index 1 $slvt] {
    if {$swapped >= $excess} {
      break
    }
    lassign $entry inst slack
    if {$slack < $margin} {
      break
    }
    set slvt_master [$inst getMaster]
    set lvt_master  [$db findMaster [regsub {_SL$} [$slvt_master getName] {_L}]]
    if {$lvt_master eq "NULL"} {
      continue
    }
    $inst swapMaster $lvt_master
    if {[instance_slack $inst] < $margin} {
      $inst swapMaster $slvt_master
      incr refused
    } else {
      incr swapped
    }
  }

  set share [expr {100.0 * ($start - $swapped) / $total}]
  utl::info FLW 980 [format "vt_swap: %d of %d SLVT cells to LVT, %d refused, SLVT share %.2f%% of %d cells" \
    $swapped $start $refused $share $total]
  return $share
}
