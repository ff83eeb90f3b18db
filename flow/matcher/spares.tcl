# ============================================================================
# spares.tcl  Spare cell clusters after global placement
# ============================================================================

source $::env(BLOCK_DIR)/spare_ties.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Cluster mix
set spare_mix {
  INVx1 2  INVx2 1  NAND2x1 4  NOR2x1 3  AND2x2 2  OR2x2 2  XOR2x1 1  XNOR2x1 1
  AOI21x1 1  OAI21x1 1  AOI22x1 1  OAI22x1 1  BUFx4 1  SDFHx1 2
}
set spare_clusters 40
set spare_reach    20.0
set bin_size       5.0

# Logic density by bin
array set bin_weight {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set cx [expr {($x + [$master getWidth] / 2.0) / $dbu}]
  set cy [expr {($y + [$master getHeight] / 2.0) / $dbu}]
  set key "[expr {int($cx / $bin_size)}],[expr {int($cy / $bin_size)}]"
  if {[info exists bin_weight($key)]} {
    incr bin_weight($key)
  } else {
    set bin_weight($key) 1
  }
  if {[$master isSequential]} {
    lappend registers [list $cx $cy]
  }
}
set bins {}
foreach key [lsort [array names bin_weight]] {
  lassign [split $key ,] i j
  lappend bins [list [expr {($i + 0.5) * $bin_size}] [expr {($j + 0.5) * $bin_size}] $bin_weight($key)]
}

proc nearest {point centers} {
  lassign $point px py
  set best -1
  set best_distance 1e30
  set index 0
  foreach center $centers {
    lassign $center cx cy
    set distance [expr {hypot($px - $cx, $py - $cy)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Weighted Lloyd iterations, so that clusters crowd where the cells are.
# Centres stay on occupied bins, which keeps them off the SRAMs.
proc lloyd {bins centers rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set sums {}
    foreach center $centers {
      lappend sums {0.0 0.0 0.0}
    }
    foreach bin $bins {
      lassign $bin x y weight
      set index [lindex [nearest [list $x $y] $centers] 0]
      lassign [lindex $sums $index] sx sy sw
      lset sums $index [list [expr {$sx + $x * $weight}] [expr {$sy + $y * $weight}] [expr {$sw + $weight}]]
    }
    set moved {}
    foreach center $centers sum $sums {
      lassign $sum sx sy sw
      if {$sw > 0} {
        set mean [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
        set bin [lindex $bins [lindex [nearest $mean $bins] 0]]
        lappend moved [lrange $bin 0 1]
      } else {
        lappend moved $center
      }
    }
    set centers $moved
  }
  return $centers
}

# Farthest-point start from the densest bin
set start [lindex [lsort -integer -decreasing -index 2 $bins] 0]
set centers [list [lrange $start 0 1]]
while {[llength $centers] < $spare_clusters} {
  set far {}
  set far_distance -1
  foreach bin $bins {
    set distance [lindex [nearest $bin $centers] 1]
    if {$distance > $far_distance} {
      set far [lrange $bin 0 1]
      set far_distance $distance
    }
  }
  lappend centers $far
}
set centers [lloyd $bins $centers 12]

# Every register within reach
while 1 {
  set worst {}
  set worst_distance -1
  foreach register $registers {
    set distance [lindex [nearest $register $centers] 1]
    if {$distance > $worst_distance} {
      set worst $register
      set worst_distance $distance
    }
  }
  if {$worst_distance <= $spare_reach} {
    break
  }
  lappend centers [lrange [lindex $bins [lindex [nearest $worst $bins] 0]] 0 1]
  utl::info FLW 801 "spares: register at [format {%.1f %.1f} {*}$worst] is [format %.1f $worst_distance] um from a cluster, cluster added"
}
set centers [lsort -real -index 0 [lsort -real -index 1 $centers]]

# Cells, ties and places. Global connection skips dont_touch cells, so the
# supply pins are connected here.
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set cluster 0
set count 0
foreach center $centers {
  set prefix [format spare_c%02d $cluster]
  set high [odb::dbNet_create $block ${prefix}_high]
  set low  [odb::dbNet_create $block ${prefix}_low]
  set cells {}
  foreach {kind level} {TIEHIx1 high TIELOx1 low} {
    set tie [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_R] ${prefix}_[string tolower $kind]]
    [$tie findITerm [expr {$level eq "high" ? "H" : "L"}]] connect [set $level]
    lappend cells $tie
  }
  foreach {kind number} $spare_mix {
    set master [$db findMaster ${kind}_ASAP7_75t_R]
    set ties [dict get $::spare_ties $kind]
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]_$index]
      dict for {pin level} $ties {
        [$inst findITerm $pin] connect [expr {$level ? $high : $low}]
      }
      lappend cells $inst
    }
  }

  # Four rows around the centre; detailed placement legalizes them
  lassign $center cx cy
  set widths [lmap inst $cells {[$inst getMaster] getWidth}]
  set row_length [expr {([tcl::mathop::+ {*}$widths] + 3) / 4}]
  set x0 [expr {round($cx * $dbu - $row_length / 2)}]
  set y  [expr {round($cy * $dbu) - 2 * $row_height}]
  set x  $x0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {[dict exists $supplies $type]} {
        $iterm connect [dict get $supplies $type]
      }
    }
    if {$x - $x0 >= $row_length} {
      set x $x0
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
    incr count
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  incr cluster
}
utl::info FLW 802 "spares: $count cells in $cluster clusters"
