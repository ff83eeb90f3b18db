# ============================================================================
# cts_repair.tcl  SRAM clocks, subtree padding and repair after CTS
# ============================================================================

source $::env(BLOCK_DIR)/vt_swap.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# The tree builder leaves dummy loads, inverters with no output net
proc is_dummy_load {inst} {
  return [expr {[is_clock_buffer $inst] && [[$inst findITerm Y] getNet] eq "NULL"}]
}

# Sink pins below a clock net, through the buffers of its tree
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_dummy_load $inst]} {
      continue
    }
    if {[is_clock_buffer $inst]} {
      set sinks [concat $sinks [tree_sinks [[$inst findITerm Y] getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Buffers of a tree that drive sinks directly
proc tree_leaves {net} {
  set leaves {}
  set drives_sink 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_dummy_load $inst]} {
      continue
    }
    if {[is_clock_buffer $inst]} {
      set leaves [concat $leaves [tree_leaves [[$inst findITerm Y] getNet]]]
    } else {
      set drives_sink 1
    }
  }
  if {$drives_sink} {
    lappend leaves [net_driver_inst $net]
  }
  return $leaves
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc mean_arrival {sinks} {
  set sum 0.0
  foreach iterm $sinks {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# The SRAM clock pins were left open before the tree was built. Hung on a
# leaf, four regfile pins of 25 fF and their wire gave that leaf 115 fF and
# a 130 ps slew at the pins, and one buffer for both pins of a regfile still
# clocked it 60 ps after its flops. Each SRAM clock pin therefore gets a
# buffer of its own beside the pin edge, driven from the net above the
# nearest leaf of the free branch, so that it is clocked at the level of
# the flops around it.
set free_net [$block findNet core_clk_free]
set leaves   [tree_leaves $free_net]
set sram_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 1e30
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    set parent_net [[$nearest findITerm A] getNet]
    set sram_net [odb::dbNet_create $block "clock_sram_net_$sram_pins"]
    $sram_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $sram_master "clock_sram_$sram_pins"]
    set box [$inst getBBox]
    if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
      set buffer_x [expr {[$box xMax] + 3 * $dbu}]
    } else {
      set buffer_x [expr {[$box xMin] - 4 * $dbu}]
    }
    $buffer setLocation [expr {round($buffer_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    utl::info FLW 982 [format "cts_repair: %s/%s on clock_sram_%d from %s" \
      [$inst getName] [[$iterm getMTerm] getName] $sram_pins [$parent_net getName]]
    incr sram_pins
  }
}
if {$sram_pins != 12} {
  utl::error FLW 979 "cts_repair: expected 12 open SRAM clock pins, found $sram_pins"
}

# ----------------------------------------------------------------------------
# Branch drivers and padding
# ----------------------------------------------------------------------------

# A cell inserted after a root output drives the old net from there.
proc insert_after {root master name} {
  set block [ord::get_db_block]
  set net   [$root getNet]
  set inner [odb::dbNet_create $block "${name}_net"]
  $inner setSigType CLOCK
  set inst [odb::dbInst_create $block $master $name]
  lassign [[$root getInst] getLocation] x y
  $inst setLocation $x [expr {$y + 270}]
  $inst setPlacementStatus PLACED
  $root disconnect
  $root connect $inner
  [$inst findITerm A] connect $inner
  [$inst findITerm Y] connect $net
}

# The roots are the free branch buffer at the tap and the clock gates.
set roots [list [[$block findInst clock_free_root] findITerm Y]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend roots [$inst findITerm GCLK]
  }
}

# An ICGx1 is too weak for the wire to its branch, which lies up to 60 um
# from the tap. Every root first gets a strong driver beside it, so that
# padding added between root and driver only adds its own delay.
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set pad_master    [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach root $roots {
  insert_after $root $driver_master "clock_branch_driver_$index"
  incr index
}

proc branch_means {roots} {
  estimate_parasitics -placement
  set means {}
  foreach root $roots {
    lappend means [mean_arrival [tree_sinks [$root getNet]]]
  }
  return $means
}

# Branches are compared by the mean clock arrival at their sinks at the
# slow corner. Each branch short of the longest gets as many whole pads as
# its gap holds, and the delay of a pad is taken again from each round.
# Rounding the count up instead made a padded branch the new longest, and
# the others then chased it round after round.
set pad_delay 18.0
set pads 0
set means [branch_means $roots]
for {set round 0} {$round < 4} {incr round} {
  set longest [tcl::mathfunc::max {*}$means]
  set added {}
  foreach root $roots mean $means {
    set gap   [expr {$longest - $mean}]
    set count [expr {int(floor($gap / $pad_delay))}]
    utl::info FLW 983 [format "cts_repair: round %d, %-44s mean arrival %6.1f ps, %5.1f ps short, %d pads" \
      $round [[$root getInst] getName] $mean $gap $count]
    for {set i 0} {$i < $count} {incr i} {
      insert_after $root $pad_master "clock_pad_$pads"
      incr pads
    }
    lappend added $count
  }
  if {[tcl::mathfunc::max {*}$added] == 0} {
    break
  }
  set new_means [branch_means $roots]
  set gained 0.0
  set count  0
  foreach old $means new $new_means number $added {
    if {$number > 0} {
      set gained [expr {$gained + ($new - $old) / $number}]
      incr count
    }
  }
  set pad_delay [expr {max(5.0, $gained / $count)}]
  set means $new_means
}
set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
global_connect
utl::info FLW 977 [format "cts_repair: %d pads, branch means within %.1f ps, %.1f ps a pad" \
  $pads $spread $pad_delay]
if {$spread > 40.0} {
  utl::error FLW 984 [format "cts_repair: branch means %.1f ps apart, over 40 ps" $spread]
}

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# Port delays now count from the mean arrival at the registers, which the
# constraints compute once the clocks are propagated.
set ::clock_tree_built 1
delete_clock [all_clocks]
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------

swap_slvt_by_slack 40.0 0.23

check_placement -verbose
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/matcher_cts_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
utl::info FLW 978 "cts_repair: timing report in $report"
