# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set project_dir  $::env(PROJECT_DIR)
set report_dir   $::env(ECO_REPORTS)
file mkdir $report_dir

source $project_dir/flow/matcher/eco_session.tcl
source $project_dir/flow/matcher/vt_recover.tcl

read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]

source $project_dir/flow/matcher/rc.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's own extraction of this database, one file a corner, when it is
# given. Otherwise the flow's extraction rules serve both corners.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
  set parasitics "sign-off SPEF"
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report_dir/before.spef
  read_spef $report_dir/before.spef
  set parasitics "extracted here"
}

# The flow's own constraints, scan_en free, with the tree built. They come
# after the parasitics, because the port budgets take as reference the
# register nearest the mean clock arrival when the SDC is read. Read first,
# they took one whose extracted arrival lay 11 ps after the right one at
# FF, so the repair saw the mu_* input hold 11 ps better than sign-off.
# The SPEF is read again after them, because OpenSTA leaves a port load set
# after the parasitics out of the net until then.
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
if {$parasitics eq "sign-off SPEF"} {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
} else {
  read_spef $report_dir/before.spef
}

timing_summary before
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $report_dir/before_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $report_dir/before_hold.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells as they stand, so that only new and resized cells move later. A
# change of threshold flavor alone keeps the footprint and the pins.
proc footprint {inst} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [footprint $inst] [$inst getPlacementStatus]]
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
remove_fillers

# Layers as the flow's global route had them
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

# Slew and capacitance with room. The routing of this stage changes the
# wires of nets beside the changed cells: after the signing run's repair,
# a BUFx10 with 97 loads in u_linearize drove a 327 ps slew at FF against
# the 320 ps limit. Nets within the margin of a limit get a stronger driver
# or a buffer now, before they are routed again. It runs ahead of the clock
# pin moves below: on the 1.2 database, where 59 port registers move,
# repair_design after the moves stopped with RSZ-0074 (a global route read
# back with a route to 2 of 6 pins) on net after net.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# ----------------------------------------------------------------------------
# SRAM clock pads
# ----------------------------------------------------------------------------

# Each SRAM clock pin has a buffer of its own (clock_sram_N), hung from the
# net above the nearest leaf. On the signing run's routed database the
# coefficient SRAM u_coef0 was clocked at 270.4 ps at SS, 23 ps before the
# earliest register (293.5 ps), which alone took the core_clk skew over all
# sinks from 71.5 to 93.8 ps against the 80 ps limit. An SRAM clock pin more
# than ECO_SRAM_EARLY before the earliest register clock pin gets pads
# (BUFx2, about 18 ps each at SS) between its buffer and the net above, as
# many as fit the gap.
proc clock_arrival {iterm} {
  return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
    arrival_max_rise]
}

set register_pins [all_registers -clock core_clk -clock_pins]
set register_min ""
foreach pin $register_pins {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$register_min eq "" || $arrival < $register_min} {
    set register_min $arrival
  }
}
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set pad_delay  18.0
set sram_pads  0
foreach buffer [$block getInsts] {
  if {![regexp {^clock_sram_([0-9]+)$} [$buffer getName] -> index]} {
    continue
  }
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set gap [expr {$register_min - [clock_arrival $iterm]}]
      if {$gap <= $::env(ECO_SRAM_EARLY)} {
        continue
      }
      set count [expr {int($gap / $pad_delay)}]
      set input [$buffer findITerm A]
      set upper [$input getNet]
      lassign [$buffer getLocation] buffer_x buffer_y
      for {set pad 0} {$pad < $count} {incr pad} {
        set name "clock_sram_pad_${index}_$pad"
        set pad_net  [odb::dbNet_create $block "${name}_net"]
        $pad_net setSigType CLOCK
        set pad_inst [odb::dbInst_create $block $pad_master $name]
        $pad_inst setLocation $buffer_x $buffer_y
        $pad_inst setPlacementStatus PLACED
        [$pad_inst findITerm A] connect $upper
        [$pad_inst findITerm Y] connect $pad_net
        $input disconnect
        $input connect $pad_net
        set upper $pad_net
        incr sram_pads
      }
      utl::info FLW 986 [format "eco: %s/%s %.1f ps before the earliest register (%.1f ps), %d pads before clock_sram_%s" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $gap $register_min $count $index]
    }
  }
}
utl::info FLW 987 "eco: $sram_pads SRAM clock pads"

# ----------------------------------------------------------------------------
# Port register clocks
# ----------------------------------------------------------------------------

# Sign-off holds each port register within 44.6 ps of the mean clock arrival
# at the core_clk registers. The leaves at the block's edges arrive late, so
# a port register more than ECO_PORT_SKEW from the mean moves to the leaf of
# the free branch within 45 um whose registers arrive closest to the mean.
# A moved register gets a new clock wire that this session does not see, so
# the bound is kept just under sign-off's.
proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

set free_leaves [dict create]
set free_nets [list [$block findNet core_clk_free]]
while {[llength $free_nets]} {
  set net [lindex $free_nets 0]
  set free_nets [lrange $free_nets 1 end]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[is_clock_buffer $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend free_nets [$output getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks]} {
    set sum 0.0
    set x 0
    set y 0
    foreach iterm $sinks {
      set sum [expr {$sum + [clock_arrival $iterm]}]
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $sinks]
    dict set free_leaves [$net getName] [list $net [expr {$sum / $count}] \
      [expr {$x / $count}] [expr {$y / $count}]]
  }
}

set register_pins [all_registers -clock core_clk -clock_pins]
set sum 0.0
foreach pin $register_pins {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set core_mean [expr {$sum / [llength $register_pins]}]

set port_cells [concat \
  [get_fanout -from [get_ports {trk_* mu_*}] -endpoints_only -only_cells -flat] \
  [get_fanin -to [get_ports res_*] -startpoints_only -only_cells -flat]]
set radius [expr {45 * [$block getDbUnitsPerMicron]}]
set moved_nets {}
foreach cell $port_cells {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  if {![dict exists $free_leaves [$old_net getName]]} {
    continue
  }
  set offset [expr {[clock_arrival $clock_pin] - $core_mean}]
  if {abs($offset) <= $::env(ECO_PORT_SKEW)} {
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  set best_net ""
  set best_gap [expr {abs($offset)}]
  dict for {name leaf} $free_leaves {
    lassign $leaf net mean leaf_x leaf_y
    if {abs($leaf_x - $inst_x) + abs($leaf_y - $inst_y) > $radius} {
      continue
    }
    set gap [expr {abs($mean - $core_mean)}]
    if {$gap < $best_gap - 10.0} {
      set best_net $net
      set best_gap $gap
    }
  }
  if {$best_net eq ""} {
    utl::warn FLW 995 [format "eco: port register %s %.1f ps from the mean, no better leaf" \
      [$inst getName] $offset]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best_net
  lappend moved_nets $old_net $best_net
  utl::info FLW 996 [format "eco: port register %s %.1f ps from the mean, from %s to %s (leaf mean %.1f ps off)" \
    [$inst getName] $offset [$old_net getName] [$best_net getName] $best_gap]
}
utl::info FLW 997 [format "eco: mean core_clk arrival %.1f ps, %d port registers moved" \
  $core_mean [expr {[llength $moved_nets] / 2}]]

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer"


# ----------------------------------------------------------------------------
# Threshold recovery
# ----------------------------------------------------------------------------

# Every cell off the clock tree that keeps ECO_RECOVER_MARGIN of setup at SS
# goes from SLVT to LVT, and then from LVT to RVT. At SS a step slows a cell
# by about 20% (SLVT to LVT) and 27% (LVT to RVT), and cuts its leakage by
# about 6 and 7 times. The slower cells add hold slack, so recovery comes
# before the hold repair.
set period [get_property [get_clocks core_clk] period]
vt_recover SL L $::env(ECO_RECOVER_MARGIN) 0.20 $period 4
timing_summary to_lvt
vt_recover L R $::env(ECO_RECOVER_MARGIN) 0.27 $period 4
timing_summary to_rvt

# Hold buffers in RVT give the most delay for the least leakage
set_dont_use {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
timing_summary repaired

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [footprint $inst]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
utl::info FLW 992 "eco: [llength $changed] new or resized cells"

detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
check_placement

# Every net on a changed cell is routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net $moved_nets {
  dict set nets [$net getName] $net
}

# A legalized cell can cover the access points of a neighbour's pin with
# the neighbour's old wires, and the router then stops with DRT-1231. The
# nets of every cell within 1 um of a changed cell are routed again too,
# clock nets aside, so that the tree keeps its wires.
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round(1.0 * $dbu)}]
set bin   [expr {round(5.0 * $dbu)}]
set near_bins [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  for {set x [expr {([$box xMin] - $reach) / $bin}]} {$x <= ([$box xMax] + $reach) / $bin} {incr x} {
    for {set y [expr {([$box yMin] - $reach) / $bin}]} {$y <= ([$box yMax] + $reach) / $bin} {incr y} {
      dict lappend near_bins "$x,$y" [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  set candidates {}
  foreach x [list [expr {[$box xMin] / $bin}] [expr {[$box xMax] / $bin}]] {
    foreach y [list [expr {[$box yMin] / $bin}] [expr {[$box yMax] / $bin}]] {
      if {[dict exists $near_bins "$x,$y"]} {
        lappend candidates {*}[dict get $near_bins "$x,$y"]
      }
    }
  }
  foreach near $candidates {
    lassign $near x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 993 "eco: [dict size $nets] nets to route again, $neighbours cells beside the changed ones"

global_route -end_incremental

# The database as the router gets it, for a look at a routing failure
write_db $report_dir/pre_route.odb

# The first routing attempt runs in this session. route_attempt and the
# results are shared with the retry session (eco_session.tcl,
# eco_retry.tcl, eco_finish.tcl).
route_attempt 1
source $project_dir/flow/matcher/eco_finish.tcl
