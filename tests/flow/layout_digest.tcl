# ============================================================================
# layout_digest.tcl  Canonical dump of stage databases
# ============================================================================

# Every object is written by name and each group is sorted, so that object
# ids and Tcl handles (addresses, which change from run to run) never reach
# the dump.
proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc name_or_dash {object} {
  if {$object eq "NULL" || $object eq ""} {
    return "-"
  }
  return [$object getName]
}

proc term_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Routed wire as sorted shapes
# Paths are decoded into segments, vias and patches at their coordinates, so
# that two encodings of the same wire (another path order or junction
# numbering) give the same lines.
proc wire_lines {wire} {
  global decoder
  $decoder begin $wire
  set lines {}
  set junctions [dict create]
  set layer ""
  set type ""
  set rule "-"
  set x ""
  set y ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set type  [$decoder getWireType]
        set rule  "-"
        set x ""
        set y ""
      } \
      $odb::dbWireDecoder_JUNCTION {
        set layer [[$decoder getLayer] getName]
        set type  [$decoder getWireType]
        set rule  "-"
        lassign [dict get $junctions [$decoder getJunctionValue]] x y
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] next_x next_y
        } else {
          lassign [$decoder getPoint_ext] next_x next_y extension
          lappend lines "    ext $layer $next_x $next_y $extension"
        }
        if {$x ne "" && ($x != $next_x || $y != $next_y)} {
          if {$x < $next_x || ($x == $next_x && $y < $next_y)} {
            lappend lines "    seg $layer $x $y $next_x $next_y $type $rule"
          } else {
            lappend lines "    seg $layer $next_x $next_y $x $y $type $rule"
          }
        }
        set x $next_x
        set y $next_y
        dict set junctions [$decoder getJunctionId] [list $x $y]
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $odb::dbWireDecoder_VIA} {
          set via [[$decoder getVia] getName]
        } else {
          set via [[$decoder getTechVia] getName]
        }
        lappend lines "    via $via $x $y $type"
        set layer [[$decoder getLayer] getName]
        dict set junctions [$decoder getJunctionId] [list $x $y]
      } \
      $odb::dbWireDecoder_RECT {
        # getRect returns nothing through SWIG, so the four offsets are read
        # from the wire's data at the opcode's index
        set index [$decoder getJunctionId]
        set offsets {}
        for {set next $index} {$next < $index + 4} {incr next} {
          lappend offsets [$wire getData $next]
        }
        lassign $offsets left bottom right top
        lappend lines "    patch $layer [expr {$x + $left}] [expr {$y + $bottom}]\
          [expr {$x + $right}] [expr {$y + $top}]"
      } \
      $odb::dbWireDecoder_ITERM {
        lappend lines "    reaches [term_name [$decoder getITerm]] $x $y"
      } \
      $odb::dbWireDecoder_BTERM {
        lappend lines "    reaches PIN/[[$decoder getBTerm] getName] $x $y"
      } \
      $odb::dbWireDecoder_RULE {
        set rule [[$decoder getRule] getName]
      } \
      default {
        error "layout_digest: unknown wire opcode $opcode"
      }
  }
  return [lsort $lines]
}

# Deleting a decoder from Tcl corrupted the heap, so one serves every wire
set decoder [odb::dbWireDecoder]

proc dump_block {block out} {
  set dbu [$block getDbUnitsPerMicron]
  puts $out "block [$block getName] dbu $dbu die [box_text [$block getDieArea]]\
    core [box_text [$block getCoreArea]]"

  # Rows and tracks
  set lines {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend lines "row [$row getName] [[$row getSite] getName] $x $y [$row getOrient]\
      [$row getDirection] [$row getSiteCount] [$row getSpacing]"
  }
  foreach line [lsort $lines] {
    puts $out $line
  }
  set lines {}
  foreach grid [$block getTrackGrids] {
    set patterns {}
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
      lappend patterns "x [$grid getGridPatternX $index]"
    }
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
      lappend patterns "y [$grid getGridPatternY $index]"
    }
    lappend lines "tracks [[$grid getTechLayer] getName] [join $patterns { , }]"
  }
  foreach line [lsort $lines] {
    puts $out $line
  }

  # Blockages
  set lines {}
  foreach blockage [$block getBlockages] {
    lappend lines "blockage [box_text [$blockage getBBox]] [$blockage isSoft]\
      [$blockage getMaxDensity] [name_or_dash [$blockage getInstance]]"
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend lines "obstruction [name_or_dash [$box getTechLayer]] [box_text $box]"
  }
  foreach line [lsort $lines] {
    puts $out $line
  }

  # Instances
  set lines {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines "inst [$inst getName] [[$inst getMaster] getName] $x $y\
      [$inst getOrient] [$inst getPlacementStatus]"
  }
  foreach line [lsort $lines] {
    puts $out $line
  }

  # Block pins
  set lines {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes "[$bpin getPlacementStatus] [[$box getTechLayer] getName] [box_text $box]"
      }
    }
    lappend lines "pin [$bterm getName] [name_or_dash [$bterm getNet]] [$bterm getIoType]\
      [$bterm getSigType] [join [lsort $shapes] { , }]"
  }
  foreach line [lsort $lines] {
    puts $out $line
  }

  # Nets with their pins, guides, wires and special wires
  set nets {}
  foreach net [$block getNets] {
    lappend nets [list [$net getName] $net]
  }
  foreach pair [lsort -index 0 $nets] {
    set net [lindex $pair 1]
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [term_name $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend terms "PIN/[$bterm getName]"
    }
    puts $out "net [$net getName] [$net getSigType] [$net isSpecial]\
      [name_or_dash [$net getNonDefaultRule]] [join [lsort $terms]]"

    set lines {}
    foreach guide [$net getGuides] {
      lappend lines "    guide [[$guide getLayer] getName] [box_text [$guide getBox]]\
        [name_or_dash [$guide getViaLayer]] [$guide isCongested] [$guide isJumper]\
        [$guide isConnectedToTerm]"
    }
    foreach line [lsort $lines] {
      puts $out $line
    }

    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach line [wire_lines $wire] {
        puts $out $line
      }
    }

    set lines {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          lappend lines "    svia [$via getName] $x $y [$swire getWireType]\
            [$sbox getWireShapeType]"
        } else {
          lappend lines "    sbox [[$sbox getTechLayer] getName] [box_text $sbox]\
            [$swire getWireType] [$sbox getWireShapeType]"
        }
      }
    }
    foreach line [lsort $lines] {
      puts $out $line
    }
  }
}

# Read and dump
set start [clock milliseconds]
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "layout_digest: FAIL $::env(LAYOUT_DB) has no block"
  exit 1
}

# The reader of the dump takes it as whole only with the closing line
set out [open $::env(LAYOUT_DUMP) w]
dump_block $block $out
puts $out "end of dump"
close $out
puts "layout_digest: dump written in [expr {([clock milliseconds] - $start) / 1000.0}] s"
