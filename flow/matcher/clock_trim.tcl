# ============================================================================
# clock_trim.tcl  SRAM clock buffers off a shared tree net
# ============================================================================

# All eight regfile clock buffers of the track buffer hang on nets of the
# free branch, which then clocked their own flops up to 75 ps after the
# branch mean. Buffers that share a net with more than two others move to
# a driver of their own on the net above it. That driver stands beside the
# driver of the net above, so that net keeps the load that the tree builder
# balanced: hung on the net above directly, the eight long branches made it
# 15 ps slower at its other sinks, whose track port registers then lay
# 51 ps after the mean arrival on sign-off's extraction of the 1.2 layout
# (bound 44.55 ps).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set shared [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clock_sram_[0-9]+$} [$inst getName]]} {
    dict lappend shared [[[$inst findITerm A] getNet] getName] $inst
  }
}

set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set roots [dict create]
dict for {net_name buffers} $shared {
  if {[llength $buffers] <= 3} {
    continue
  }
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set upper [[[$iterm getInst] findITerm A] getNet]
    }
  }
  foreach iterm [$upper getITerms] {
    if {[$iterm isOutputSignal]} {
      set upper_driver [$iterm getInst]
    }
  }
  set upper_name [$upper getName]
  if {![dict exists $roots $upper_name]} {
    set index [dict size $roots]
    set root_net [odb::dbNet_create $block "clock_regfile_net_$index"]
    $root_net setSigType CLOCK
    set root [odb::dbInst_create $block $root_master "clock_regfile_root_$index"]
    lassign [$upper_driver getLocation] x y
    $root setLocation [expr {$x + round(1.5 * $dbu)}] $y
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $upper
    [$root findITerm Y] connect $root_net
    dict set roots $upper_name $root_net
    utl::info FLW 912 "clock_trim: clock_regfile_root_$index on $upper_name beside [$upper_driver getName]"
  }
  set root_net [dict get $roots $upper_name]
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $root_net
  }
  utl::info FLW 985 "clock_trim: [llength $buffers] SRAM clock buffers from $net_name to [$root_net getName]"
}

# The new drivers are legalized beside the tree buffers that feed them.
if {[dict size $roots] > 0} {
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match clock_regfile_root_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      utl::info FLW 913 [format "clock_trim: %s at %.3f %.3f um" [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
