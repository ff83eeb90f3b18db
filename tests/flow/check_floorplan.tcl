# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets of the placed block
# ============================================================================

set target_utilization 46.0
set utilization_tolerance 1.0
set die_size  {177.984 179.280}
set core_box  {2.160 2.160 175.824 177.120}
set top_signal_layer M7
set scan_chains 8
set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL $message"
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set settings [dict create]
set config [open flow/config.mk]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

foreach name {MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} {
    fail "flow/config.mk does not set $name"
  }
}
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if {![regexp {^M([1-9])$} $max_layer -> level] || $level > 7} {
  fail "MAX_ROUTING_LAYER is $max_layer, signals must stay on M1 to $top_signal_layer"
}
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------

foreach name {FLOORPLAN_DB CHECK_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL database $name is missing"
    exit 1
  }
}

proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan_utilization [utilization [[$floorplan_db getChip] getBlock]]
puts [format "utilization at the floorplan %.2f%% (target %.1f%% +- %.1f)" \
  $floorplan_utilization $target_utilization $utilization_tolerance]
if {abs($floorplan_utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization at the floorplan is %.2f%%" $floorplan_utilization]
}

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Outline fixed at RTL freeze
set die_found  [format "%.3f %.3f" [microns [$die dx]] [microns [$die dy]]]
set core_found [format "%.3f %.3f %.3f %.3f" [microns [$core xMin]] [microns [$core yMin]] \
  [microns [$core xMax]] [microns [$core yMax]]]
if {[$die xMin] != 0 || [$die yMin] != 0 || $die_found ne [format "%.3f %.3f" {*}$die_size]} {
  fail "outline: die is $die_found at [microns [$die xMin]] [microns [$die yMin]], fixed at $die_size"
}
if {$core_found ne [format "%.3f %.3f %.3f %.3f" {*}$core_box]} {
  fail "outline: core is $core_found, fixed at $core_box"
}
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
puts [format "database %s, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $::env(CHECK_DB) [microns [$die dx]] [microns [$die dy]] \
  [microns [$core dx]] [microns [$core dy]] [utilization $block]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every SRAM keeps R0 or MY, and faces the centre: the track buffer and the
# west coefficient pair are mirrored, the east pair is not.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  fail "expected 8 SRAMs, found [llength $macros]"
}
foreach inst $macros {
  set name   [$inst getName]
  set orient [$inst getOrient]
  set box    [$inst getBBox]
  set west   [expr {([$box xMin] + [$box xMax]) / 2 < $center_x}]
  if {$orient ni {R0 MY}} {
    fail "$name has orientation $orient, only R0 and MY keep its M4 pins reachable"
  } elseif {$west && $orient ne "MY"} {
    fail "$name lies west of the centre with orientation $orient, its pins face away from the centre"
  } elseif {!$west && $orient ne "R0"} {
    fail "$name lies east of the centre with orientation $orient, its pins face away from the centre"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
}

# No row, and in a legalized database no cell, enters a macro's keep-out.
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  set dx [expr {round($halo_x * [$block getDbUnitsPerMicron]) - 1}]
  set dy [expr {round($halo_y * [$block getDbUnitsPerMicron]) - 1}]
  lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
}
proc overlaps {box keep_out} {
  lassign $keep_out name x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
foreach row [$block getRows] {
  foreach keep_out $keep_outs {
    if {[overlaps [$row getBBox] $keep_out]} {
      fail "row [$row getName] enters the keep-out of [lindex $keep_out 0]"
    }
  }
}

set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [[$row getBBox] yMin] 1
}
set legalized 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $row_origins [[$inst getBBox] yMin]]} {
    set legalized 0
    break
  }
}
if {$legalized} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach keep_out $keep_outs {
      if {[overlaps [$inst getBBox] $keep_out]} {
        fail "cell [$inst getName] lies in the keep-out of [lindex $keep_out 0]"
      }
    }
  }
} else {
  puts "note: cells are not legalized yet, only rows are held to the keep-outs"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set sides {
  trk_*       west
  mu_*        east
  res_*       south
  ring_*      north
  scan_*      north
  core_clk    north
  core_rst_n  north
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne "M9"} {
      fail "supply pin $name lies on [lsort -unique $layers], not on M9"
    }
    continue
  }
  set side ""
  dict for {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  if {$side eq ""} {
    fail "port $name has no edge in the floorplan"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getRoutingLevel]
  if {$layer > 7} {
    fail "port $name lies above $top_signal_layer"
  }
  set found [expr {
    [$box xMin] <= [$die xMin] ? "west" :
    [$box xMax] >= [$die xMax] ? "east" :
    [$box yMin] <= [$die yMin] ? "south" :
    [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  if {$found ne $side} {
    fail "port $name lies on the $found edge, it belongs on the $side edge"
  }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every flop is a scan flop except the two flops of each input reset
# synchronizer: the first stage has an asynchronous reset and no scan twin,
# and the output register stays with it. Spare flops stay off the chains.
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    if {!([string match DFFASRHQN* $master] || [string match DFFHQN* $master])
        || ![string match u_*_reset_sync* [$inst getName]]} {
      fail "flop [$inst getName] ($master) is not a scan flop"
    }
  }
}
if {![dict size $scan_flops]} {
  fail "the database holds no scan flop"
}

# Each chain runs from scan_in[n] through SI and QN to scan_out[n]. Placement
# and hold repair may have put buffers, up to long hold chains, on any net
# of it, and a QN net also feeds logic.
proc next_stage {net scan_out depth} {
  if {[$scan_out getNet] eq $net} {
    return $scan_out
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth == 0} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      set found [next_stage [[[$iterm getInst] findITerm Y] getNet] $scan_out [expr {$depth - 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return "NULL"
}

set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "port scan_in\[$chain\] or scan_out\[$chain\] is missing"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set reached 0
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set next [next_stage $net $scan_out 32]
    if {$next eq "NULL"} {
      break
    }
    if {$next eq $scan_out} {
      set reached 1
      break
    }
    set inst [$next getInst]
    if {[dict exists $scan_flops [$inst getName]]} {
      dict incr scan_flops [$inst getName]
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$reached} {
    fail "chain $chain does not reach scan_out\[$chain\] (stopped after $length flops)"
  } else {
    puts "chain $chain: $length flops"
    incr chained $length
  }
}
set unchained 0
dict for {name count} $scan_flops {
  if {$count != 1} {
    incr unchained
  }
}
if {$unchained} {
  fail "$unchained scan flops are not on exactly one chain"
}
puts "scan: [dict size $scan_flops] scan flops, $chained on $scan_chains chains"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check-floorplan: [llength $failures] failures"
  exit 1
}
puts "check-floorplan: all floorplan and scan targets met"
