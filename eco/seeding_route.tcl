# ============================================================================
# seeding_route.tcl  Detailed route and timing of the seeding ECO
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set project_dir  $::env(PROJECT_DIR)
set report_dir   $::env(ECO_REPORTS)

source $project_dir/flow/matcher/eco_session.tcl

read_db $report_dir/pre_route.odb
set block [ord::get_db_block]

set changed [dict create]
foreach name [split [string trim [read [open $report_dir/changed_nets.txt]]] "\n"] {
  dict set changed $name 1
}

# ----------------------------------------------------------------------------
# Wire geometry
# ----------------------------------------------------------------------------

# Segments and vias of a net's wire, sorted, so that a wire that the router
# writes back in another order still compares equal. One decoder serves
# every net.
set decoder [odb::dbWireDecoder]
proc wire_geometry {net} {
  global decoder
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  $decoder begin $wire
  set items [list]
  set layer ""
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        lappend items [list $layer {*}[lsort [list $last $point]]]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [list [[$decoder getTechVia] getName] {*}$last]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend items [list [[$decoder getVia] getName] {*}$last]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend items [list $layer rect {*}$last]
    }
  }
  return [lsort $items]
}

set wires_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
    dict set wires_before [$net getName] [wire_geometry $net]
  }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
if {[catch {detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1} message]} {
  utl::error FLW 769 "seeding: detailed route stopped: $message"
}
write_db $::env(ECO_DB_OUT)

# Nets outside the change whose wires the router changed
set moved [list]
dict for {name geometry} $wires_before {
  if {$geometry ne [wire_geometry [$block findNet $name]]} {
    lappend moved $name
  }
}
set moved_list [open $report_dir/moved_nets.txt w]
foreach name $moved {
  puts $moved_list $name
}
close $moved_list
utl::info FLW 770 "seeding: [llength $moved] of [dict size $wires_before] routed nets outside the change rerouted by the detailed router"

# Layers and vias of the changed nets
set layers [dict create]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::warn FLW 771 "seeding: $name has no wire after routing"
    continue
  }
  foreach item [wire_geometry $net] {
    dict incr layers [lindex $item 0]
  }
}
utl::info FLW 772 "seeding: layers and vias of the changed nets:\
  [join [lmap {layer count} [lsort -stride 2 $layers] {format "%s %d" $layer $count}] ", "]"

# ----------------------------------------------------------------------------
# Timing after the route
# ----------------------------------------------------------------------------

# The flow's own extraction, for a first look. Sign-off's extraction of the
# written database gives the figures that count (make eco-layout-timing).
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
source $project_dir/flow/matcher/rc.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/after.spef
read_spef -corner slow $report_dir/after.spef
read_spef -corner fast $report_dir/after.spef
utl::info FLW 776 [format "seeding: %-7s setup SS %7.2f ps, FF %7.2f ps, hold SS %7.2f ps, FF %7.2f ps" after \
  [worst_slack -max -corner slow] [worst_slack -max -corner fast] \
  [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

foreach line [split [string trim [read [open $report_dir/merges.txt]]] "\n"] {
  lassign $line slot pin before
  set sta_pin [get_pins $pin]
  utl::info FLW 773 [format "seeding: slot %d merge at %s, setup %.1f ps (%.1f before), hold %.1f ps" \
    $slot $pin [get_property $sta_pin slack_max] $before [get_property $sta_pin slack_min]]
}
