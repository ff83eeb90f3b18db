# ============================================================================
# delay_clock_sink.tcl  Fault database with one core_clk sink delayed
# ============================================================================

read_db $::env(SOURCE_DB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# The first scan flop on the free branch gets eight buffers ahead of its
# clock pin, about 120 ps at the slow corner.
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]
      && [string match *core_clk_free* [[[$inst findITerm CLK] getNet] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  puts "delay_clock_sink: no scan flop on the free branch"
  exit 1
}

set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
lassign [$flop getLocation] x y
for {set i 0} {$i < 8} {incr i} {
  set buffer [odb::dbInst_create $block $master "fault_delay_$i"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set next [odb::dbNet_create $block "fault_delay_net_$i"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  set net $next
}
$clock_pin disconnect
$clock_pin connect $net

puts "delay_clock_sink: [$flop getName]/CLK behind eight buffers"
write_db $::env(FAULT_DB)
