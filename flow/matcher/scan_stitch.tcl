# ============================================================================
# scan_stitch.tcl  Eight scan chains stitched in placement order
# ============================================================================

# Chains 0 to 6 take the core_clk flops and chain 7 the ring_clk flops, so no
# chain crosses clock domains and none needs a lockup latch. SDFH has only QN,
# so every chain inverts at each stage.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_chains 7

# The clock port behind a net, through clock gates and buffers.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

set domain_of [dict create]
set flops [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    utl::error FLW 950 "scan_stitch: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  dict set domain_of [$inst getName] $port
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain takes a vertical strip of the block. It runs south along the west
# half of its strip and back north along the east half, so that both of its
# ends lie near the scan pins on the north edge.
proc strip_order {members} {
  set by_x [lsort -real -index 1 $members]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up   [lsort -real -increasing -index 2 [lrange $by_x $half end]]
  return [concat $down $up]
}

set chains {}
set core_flops [lsort -real -index 1 [dict get $flops core_clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [strip_order [lrange $core_flops $first $last]]
}
lappend chains [strip_order [dict get $flops ring_clk]]

# A chain must not end on a synchronizer's first stage, whose D comes from the
# other clock domain. Such a flop is moved to the start of its chain.
# A sync_2ff first stage is known by its name, including the reset passages,
# whose D comes from an unscanned reset synchronizer. Otherwise the D input is
# followed back through buffers and inverters to the launching flop.
proc from_other_domain {inst domain_of} {
  set name [$inst getName]
  if {[string match "*_sync*meta*" $name] || [string match "*_reset_to_*meta*" $name]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set driver_name [$driver getName]
    if {[dict exists $domain_of $driver_name]} {
      return [expr {[dict get $domain_of $driver_name] ne [dict get $domain_of [$inst getName]]}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set tie_nets {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  if {![llength $members]} {
    utl::error FLW 951 "scan_stitch: chain $chain has no flops"
  }
  while {[from_other_domain [lindex $members end 0] $domain_of]} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach member $members {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out was tied low until now
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old_net ne "NULL"} {
    lappend tie_nets $old_net
  }
  utl::info FLW 952 "scan_stitch: chain $chain, [llength $members] flops, [dict get $domain_of [[lindex $members 0 0] getName]]"
}

# Remove tie cells left without a load, in the order of the net names.
# The handles are SWIG strings of memory addresses, so a sort on them gave
# another destroy order, and other free object ids, from run to run.
set tie_by_name [dict create]
foreach net $tie_nets {
  dict set tie_by_name [$net getName] $net
}
foreach name [lsort [dict keys $tie_by_name]] {
  set net [dict get $tie_by_name $name]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}
