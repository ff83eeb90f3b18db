# ============================================================================
# changed_boxes.tcl  Wires and cells of the seeding change as boxes
# ============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_line {group box} {
  return [format "%s %.3f %.3f %.3f %.3f" $group [expr {[$box xMin] / double($::dbu)}] \
    [expr {[$box yMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

set names [split [string trim [read [open $::env(PICTURE_NETS)]]] "\n"]
set out [open $::env(PICTURE_BOXES) w]

# Wires of the changed nets, tie nets aside, as segments of the layer's
# width between the points of each path
set decoder [odb::dbWireDecoder]
set cells [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [string match spare_c* $name]} {
    continue
  }
  $decoder begin [$net getWire]
  set layer ""
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        lassign $last x0 y0
        set half [expr {[$layer getWidth] / 2}]
        puts $out [format "%s %.3f %.3f %.3f %.3f" [$layer getName] \
          [expr {(min($x0, $x) - $half) / double($dbu)}] [expr {(min($y0, $y) - $half) / double($dbu)}] \
          [expr {(max($x0, $x) + $half) / double($dbu)}] [expr {(max($y0, $y) + $half) / double($dbu)}]]
      }
      set last [list $x $y]
    }
  }
  foreach iterm [$net getITerms] {
    dict set cells [[$iterm getInst] getName] [$iterm getInst]
  }
}

# Spares that carry the change, and the other cells on its nets
dict for {name inst} $cells {
  puts $out [box_line [expr {[string match spare_* $name] ? "spare" : "cell"}] [$inst getBBox]]
}
close $out
