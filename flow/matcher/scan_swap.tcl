# ============================================================================
# scan_swap.tcl  Swap plain flops for their scan twins
# ============================================================================

# DFFHQNx1..3 become SDFHx1..3 of the same threshold voltage. SE joins
# scan_en, and SI takes the D net until the chains are stitched, so that the
# flop behaves the same in either mode. The flops of the two input reset
# synchronizers stay as they are: the first stage has an asynchronous reset
# and no scan twin, and the output register, a plain flop, stays with it out
# of the chains.

set block     [ord::get_db_block]
set db        [ord::get_db]
set scan_net  [$block findNet scan_en]
if {$scan_net eq "NULL"} {
  utl::error FLW 901 "scan_swap: net scan_en not found"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[string match "u_*_reset_sync*" $name]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $scan_net
  incr swapped
}

utl::info FLW 902 "scan_swap: $swapped flops swapped to SDFH"
