# ============================================================================
# io.tcl  Pin edges by port prefix
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    utl::error FLW 940 "io: no port matches $pattern"
  }
  return $names
}

# The track buffer stacks fill the north-west corner, and pins on M4 or M5
# cannot leave through them. Pins keep 5 um clear of their extent.
set stack_bottom $die_height
set stack_right  0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    set stack_bottom [expr {min($stack_bottom, [$box yMin] / double($dbu))}]
    set stack_right  [expr {max($stack_right,  [$box xMax] / double($dbu))}]
  }
}

# ----------------------------------------------------------------------------
# Data flow edges
# ----------------------------------------------------------------------------

set west_top [expr {$stack_bottom - 5.0}]
set_io_pin_constraint -pin_names [ports_matching trk_*] -region [format "left:5-%.2f" $west_top]
set_io_pin_constraint -pin_names [ports_matching mu_*]  -region right:*
set_io_pin_constraint -pin_names [ports_matching res_*] -region bottom:*

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# core_clk enters at the middle of the north edge, above the central tap.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names core_clk \
  -region [format "top:%.2f-%.2f" [expr {$middle - 2.0}] [expr {$middle + 2.0}]]

set north_ports [concat ring_clk core_rst_n ring_rst_n [ports_matching ring_*] \
  [ports_matching scan_*]]
set north_ports [lsort -unique $north_ports]
set_io_pin_constraint -pin_names $north_ports \
  -region [format "top:%.2f-%.2f" [expr {$stack_right + 5.0}] [expr {$die_width - 5.0}]]
