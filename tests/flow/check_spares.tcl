# ============================================================================
# check_spares.tcl  Spare cell count, reach and ties
# ============================================================================

read_db $::env(CHECK_DB)
source $::env(PROJECT_DIR)/flow/matcher/spare_ties.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach_limit [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 25.0}]
set share_limit 1.0
set failures {}

source $::env(PROJECT_DIR)/flow/matcher/units.tcl

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Spares by cluster, registers and logic by unit
set registers {}
set logic {}
set cells 0
array set cluster_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]
      || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$inst getName]
  incr cells
  if {[regexp {^spare_c(\d+)_} $name -> cluster]} {
    lappend cluster_cells($cluster) $inst
    continue
  }
  if {[string match spare* $name]} {
    lappend failures "$name is named as a spare but belongs to no cluster"
    continue
  }
  lappend logic [list {*}[centre $inst] [unit_of $name $unit_patterns]]
  if {[$master isSequential]} {
    lappend registers [list $name {*}[centre $inst]]
  }
}
if {![array size cluster_cells]} {
  utl::error FLW 805 "check_spares: no spare cells in $::env(CHECK_DB)"
}

# Mix, ties and isolation of each cluster
set kinds [dict keys $::spare_ties]
set spares 0
set full {}
foreach cluster [lsort [array names cluster_cells]] {
  set found {}
  foreach inst $cluster_cells($cluster) {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    incr spares
    if {![string match *_ASAP7_75t_R $master]} {
      lappend failures "$name is $master, not RVT"
    }
    if {![$inst isDoNotTouch]} {
      lappend failures "$name is not dont_touch"
    }
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
      lappend failures "$name is not placed"
    }
    regsub {_ASAP7_75t_R$} $master {} kind
    if {$kind in {TIEHIx1 TIELOx1}} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isInputSignal] || ![$iterm isOutputSignal]} {
          continue
        }
        foreach load [$net getITerms] {
          if {![string match spare_c${cluster}_* [[$load getInst] getName]]} {
            lappend failures "[$net getName] of $name reaches [[$load getInst] getName]"
          }
        }
        if {[llength [$net getBTerms]]} {
          lappend failures "[$net getName] of $name reaches a port"
        }
      }
      continue
    }
    if {$kind ni $kinds} {
      lappend failures "$name is $master, which is not in the mix"
      continue
    }
    dict incr found $kind
    set levels [dict get $::spare_ties $kind]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          lappend failures "$name/$pin drives [$net getName]"
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$net eq "NULL"} {
        lappend failures "$name/$pin is open"
        continue
      }
      set driver_kind {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver_kind [[[$other getInst] getMaster] getName]
        }
      }
      set want [expr {[dict get $levels $pin] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      if {$driver_kind ne $want} {
        lappend failures "$name/$pin is on [$net getName], driven by '$driver_kind', not $want"
      }
      if {[$net getSigType] eq "CLOCK"} {
        lappend failures "$name/$pin is on a clock net"
      }
    }
  }
  set complete 1
  foreach kind $kinds {
    if {![dict exists $found $kind]} {
      set complete 0
    }
  }
  if {$complete} {
    lappend full $cluster
  } else {
    set missing {}
    foreach kind $kinds {
      if {![dict exists $found $kind]} {
        lappend missing $kind
      }
    }
    lappend failures "cluster $cluster lacks $missing"
  }
}

# Reach of every register to a full cluster, by the cluster's farthest cell
set shapes {}
foreach cluster $full {
  set points [lmap inst $cluster_cells($cluster) {centre $inst}]
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set radius 0.0
  foreach point $points {
    set radius [expr {max($radius, hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy))}]
  }
  lappend shapes [list $cx $cy $radius $points]
}
set worst_distance 0.0
set worst_register {}
foreach register $registers {
  lassign $register name rx ry
  set best 1e30
  foreach shape $shapes {
    lassign $shape cx cy radius points
    if {hypot($rx - $cx, $ry - $cy) - $radius >= $best} {
      continue
    }
    set far 0.0
    foreach point $points {
      set far [expr {max($far, hypot($rx - [lindex $point 0], $ry - [lindex $point 1]))}]
    }
    set best [expr {min($best, $far)}]
  }
  if {$best > $worst_distance} {
    set worst_distance $best
    set worst_register $name
  }
}
if {$worst_distance > $reach_limit} {
  lappend failures [format "register %s is %.1f um from the nearest full cluster, over %.1f" \
    $worst_register $worst_distance $reach_limit]
}

# Share of the cells
set share [expr {100.0 * $spares / $cells}]
if {$share < $share_limit} {
  lappend failures [format "spares are %.2f%% of the cells, under %.1f%%" $share $share_limit]
}

# Clusters by unit, from the logic within 10 um of each
array set unit_clusters {}
array set unit_spares {}
set report {}
foreach cluster [lsort [array names cluster_cells]] {
  set xs [lmap inst $cluster_cells($cluster) {lindex [centre $inst] 0}]
  set ys [lmap inst $cluster_cells($cluster) {lindex [centre $inst] 1}]
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set votes {}
  foreach cell $logic {
    lassign $cell lx ly unit
    if {abs($lx - $cx) < 10 && abs($ly - $cy) < 10} {
      dict incr votes $unit
    }
  }
  set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  if {$unit eq ""} {
    set unit none
  }
  incr unit_clusters($unit)
  incr unit_spares($unit) [llength $cluster_cells($cluster)]
  lappend report [format "  cluster %s  %-9s  %7.1f %7.1f  %3d cells" $cluster $unit $cx $cy \
    [llength $cluster_cells($cluster)]]
}

puts "check_spares: clusters"
puts [join $report \n]
puts "check_spares: by unit"
foreach unit [lsort [array names unit_clusters]] {
  puts [format "  %-9s  %3d clusters  %4d cells" $unit $unit_clusters($unit) $unit_spares($unit)]
}
puts [format "check_spares: %d spare cells of %d (%.2f%%), %d full clusters of %d" \
  $spares $cells $share [llength $full] [array size cluster_cells]]
puts [format "check_spares: largest register reach %.1f um (%s), limit %.1f um" \
  $worst_distance $worst_register $reach_limit]

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    utl::warn FLW 806 "check_spares: $failure"
  }
  utl::error FLW 807 "check_spares: FAIL [llength $failures] failures"
}
utl::info FLW 808 "check_spares: PASS"
