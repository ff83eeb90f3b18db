# ============================================================================
# clock_tree.tcl  core_clk trunk, central tap and gated roots
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set tap_x [expr {([$core xMin] + [$core xMax]) / 2}]
set tap_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [expr {round(0.27 * $dbu)}]

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# ----------------------------------------------------------------------------
# Clock gates and enable flops
# ----------------------------------------------------------------------------

# Each gate is found by its cell, and its enable flop as the driver of its
# enable behind the inverter that the flop's QN needs. They move to the tap
# together, one row per gate.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set core_net [$block findNet core_clk]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != $::env(CLOCK_GATES)} {
  utl::error FLW 942 "clock_tree: expected $::env(CLOCK_GATES) clock gates, found [llength $gates]"
}

set gate_flops {}
set row [expr {-[llength $gates] / 2}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set enable_cells {}
  set driver [net_driver [[$gate findITerm ENA] getNet]]
  while {$driver ne "" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    lappend enable_cells $driver
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver eq "" || [$driver findITerm CLK] eq "NULL"
      || [[[$driver findITerm CLK] getNet] getName] ne "core_clk"} {
    utl::error FLW 943 "clock_tree: no enable flop on core_clk behind [$gate getName]"
  }
  lappend enable_cells $driver
  lappend gate_flops $driver

  set y [expr {$tap_y + $row * 2 * $row_height}]
  set x [expr {$tap_x - 2.4 * $dbu}]
  place_at $gate $x $y
  foreach cell $enable_cells {
    set x [expr {$x + 1.2 * $dbu}]
    place_at $cell $x $y
  }
  incr row
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# before the flops. Their clock pins leave the net here and are hung on the
# leaves of the register tree after the tree is built.
set sram_pins {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
utl::info FLW 944 "clock_tree: [llength $sram_pins] SRAM clock pins taken off core_clk"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The port drives one buffer below the north pin, which drives the tap
# buffer at the centre over M5 and above.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set trunk_net [new_clock_net core_clk_trunk]
set tap_net   [new_clock_net core_clk_tap]
set free_net  [new_clock_net core_clk_free]

set trunk [odb::dbInst_create $block $trunk_master clock_trunk]
place_at $trunk $pin_x [expr {[$core yMax] - 2 * $row_height}]
[$trunk findITerm A] connect $core_net
[$trunk findITerm Y] connect $trunk_net

set tap [odb::dbInst_create $block $trunk_master clock_tap]
place_at $tap [expr {$tap_x - 3.0 * $dbu}] $tap_y
[$tap findITerm A] connect $trunk_net
[$tap findITerm Y] connect $tap_net

set free_root [odb::dbInst_create $block $trunk_master clock_free_root]
place_at $free_root [expr {$tap_x + 2.0 * $dbu}] [expr {$tap_y - 2 * $row_height}]
[$free_root findITerm A] connect $tap_net
[$free_root findITerm Y] connect $free_net

# ----------------------------------------------------------------------------
# Sinks onto the tap and the free branch
# ----------------------------------------------------------------------------

# Only the gates hang on the tap. The enable flops beside them take the free
# branch, because at the tap they would be clocked about 250 ps before the
# registers that compute their enables and miss setup by that much. The
# gate's enable check then gains the same amount.

foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $trunk || [$iterm isOutputSignal]} {
    continue
  }
  $iterm disconnect
  if {$inst in $gates} {
    $iterm connect $tap_net
  } else {
    $iterm connect $free_net
  }
}
global_connect

foreach net [list $core_net $trunk_net $tap_net $free_net] {
  utl::info FLW 945 [format "clock_tree: %-16s %5d loads" [$net getName] \
    [expr {[llength [$net getITerms]] - ([$net getName] ne "core_clk")}]]
}

# Legalize the moved cells and hold the gates, enable flops and trunk in
# place for the rest of the flow.
detailed_placement
foreach inst [concat $gates $gate_flops [list $trunk $tap $free_root]] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Tree roots
# ----------------------------------------------------------------------------

# Every gated net gets its own tree only when it is listed, and the trunk and
# tap nets stay as built here. The list replaces the flow's own arguments.
# The tree gets no non-default rule, because repair after the tree can stop
# on one (ODB-0445).
set roots [list core_clk_free ring_clk]
foreach gate $gates {
  lappend roots [[[$gate findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [list -clk_nets [join $roots " "] -sink_clustering_enable -repair_clock_nets \
  -apply_ndr none]
utl::info FLW 946 "clock_tree: tree roots [join $roots {, }]"
