# ============================================================================
# picture.tcl  Cell, macro, pin and strap boxes by unit
# ============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_line {group box} {
  return [format "%s %.3f %.3f %.3f %.3f" $group [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# Units are grouped as in the floorplan regions of the specification.
source flow/matcher/units.tcl
set groups $unit_patterns

set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out [box_line die $die]

# Cells and macros
set clusters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set group other
  if {[regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] x0 y0 x1 y1
      dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    continue
  }
  if {[$master isBlock]} {
    set group sram
  } else {
    dict for {pattern name} $groups {
      if {[string match $pattern [$inst getName]]} {
        set group $name
        break
      }
    }
  }
  puts $out [box_line $group [$inst getBBox]]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    regsub {^u_(track|coef)(\d)$} [lindex [split [$inst getName] /] end-1] {\1\2} label
    set label [string map {track T coef C} $label]
    puts $out [format "label %s %.3f %.3f" $label \
      [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}

# Spare clusters, drawn 1.5 um larger than their cells so that they show
dict for {cluster box} $clusters {
  lassign $box x0 y0 x1 y1
  puts $out [format "spare %.3f %.3f %.3f %.3f" [expr {[microns $x0] - 1.5}] [expr {[microns $y0] - 1.5}] \
    [expr {[microns $x1] + 1.5}] [expr {[microns $y1] + 1.5}]]
}

# Supply pins on M9
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        puts $out [box_line [string tolower $name] $shape]
      }
    }
  }
}

# Signal pins by port group
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set group pin_other
  foreach prefix {trk mu res ring} {
    if {[string match ${prefix}_* [$port getName]]} {
      set group pin_$prefix
    }
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [box_line $group $box]
    }
  }
}
close $out
