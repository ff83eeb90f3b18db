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

# Wires of the changed nets, tie nets aside
set cells [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [string match spare_c* $name]} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && ![$shape isVia]} {
      puts $out [box_line [$layer getName] $shape]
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
