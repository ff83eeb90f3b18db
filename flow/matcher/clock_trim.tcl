# ============================================================================
# clock_trim.tcl  SRAM clock buffers off a shared tree net
# ============================================================================

# All eight regfile clock buffers of the track buffer hang on one net of
# the free branch, which then clocked its own flops up to 75 ps after the
# branch mean. Buffers that share a net with more than two others move to
# the net above it.
set block [ord::get_db_block]
set shared [dict create]
foreach inst [$block getInsts] {
  if {[string match clock_sram_* [$inst getName]]} {
    dict lappend shared [[[$inst findITerm A] getNet] getName] $inst
  }
}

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
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $upper
  }
  utl::info FLW 985 "clock_trim: [llength $buffers] SRAM clock buffers from $net_name to [$upper getName]"
}
