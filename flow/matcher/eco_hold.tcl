# ============================================================================
# eco_hold.tcl  Hold repair on the extraction of the routed repair
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set project_dir  $::env(PROJECT_DIR)
set report_dir   $::env(ECO_REPORTS)
file mkdir $report_dir

source $project_dir/flow/matcher/eco_session.tcl

read_db $::env(ECO_HOLD_DB_IN)
set block [ord::get_db_block]
source $project_dir/flow/matcher/rc.tcl

# The repair's own route moves wires that its timer had from the extraction
# before the repair, clock wires included, so hold is timed again here on
# sign-off's extraction of the routed result. The constraints follow the
# parasitics, so that the port budgets' reference register is chosen on
# the extracted clock arrivals.
read_spef -corner slow $::env(ECO_HOLD_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_HOLD_SPEF_DIR)/FF.spef
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
read_spef -corner slow $::env(ECO_HOLD_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_HOLD_SPEF_DIR)/FF.spef
set parasitics "sign-off SPEF of the routed repair"
timing_summary extract
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $report_dir/routed_hold.rpt

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

set short [llength [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
  -group_path_count 100000 -endpoint_path_count 1]]
utl::info FLW 905 "eco_hold: $short endpoints under the $::env(ECO_HOLD_MARGIN) ps hold margin"

proc spare_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $state
}
set spares_before [spare_state]

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [$inst getPlacementStatus]
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

# No buffer may take setup below the floor that the restore session keeps
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_FLOOR)
timing_summary held

# repair_timing can leave endpoints under the margin (RSZ-0064). On the 1.2
# database they were port registers on a clock leaf that the first route
# lengthened, 4 ps short after the repair. Each such endpoint gets an RVT
# buffer (about 11 ps at FF and 25 ps at SS) at its data pin, while its
# setup keeps 25 ps over the floor.
set data_buffers 0
for {set round 0} {$round < 4} {incr round} {
  set short [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
    -group_path_count 500 -endpoint_path_count 1]
  if {![llength $short]} {
    break
  }
  # Paths go stale once a buffer is in, so the pins are taken first
  set pins {}
  foreach path $short {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] >= $::env(ECO_SETUP_FLOOR) + 25} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name hold_data_$data_buffers -net_name hold_data_net_$data_buffers
    incr data_buffers
  }
  timing_summary padded
}
utl::info FLW 908 "eco_hold: $data_buffers buffers at data pins under the margin"

# Spare cells are dont_touch in the database, so the repair must leave them
# as they were
set changed_spares 0
foreach before $spares_before after [spare_state] {
  if {$before ne $after} {
    incr changed_spares
  }
}
utl::info FLW 906 "eco_hold: [llength $spares_before] spare cells, $changed_spares of them changed"

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------

set added {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
dict for {name status} $existing {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus $status
  }
}
check_placement

# The nets of the new buffers, and those of every cell within 1 um of one
# but for clock nets, as in the repair stage's own route (DRT-1231)
set nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round(1.0 * $dbu)}]
set bin   [expr {round(5.0 * $dbu)}]
set near_bins [dict create]
foreach inst $added {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      dict lappend near_bins "$x,$y" [list $x0 $y0 $x1 $y1]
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
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 907 "eco_hold: [llength $added] hold buffers, [dict size $nets] nets to route again, $neighbours cells beside them"

global_route -end_incremental
write_db $report_dir/pre_route.odb

route_attempt 1
source $project_dir/flow/matcher/eco_finish.tcl
