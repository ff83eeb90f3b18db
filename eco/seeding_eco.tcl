# ============================================================================
# seeding_eco.tcl  Duplicate rule on spare cells of the routed block
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set project_dir  $::env(PROJECT_DIR)
set report_dir   $::env(ECO_REPORTS)
file mkdir $report_dir

source $project_dir/flow/matcher/eco_session.tcl
source $project_dir/eco/cut_search.tcl

# ----------------------------------------------------------------------------
# Database, constraints and sign-off parasitics
# ----------------------------------------------------------------------------

read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
source $project_dir/flow/matcher/rc.tcl
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef

proc corner_summary {label} {
  utl::info FLW 761 [format "seeding: %-7s setup SS %7.2f ps, FF %7.2f ps, hold SS %7.2f ps, FF %7.2f ps" $label \
    [worst_slack -max -corner slow] [worst_slack -max -corner fast] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}
corner_summary before

# ----------------------------------------------------------------------------
# Cut points
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A merge at a gate's output replaces the merges at its cut inputs where
# the output net keeps this much setup slack at SS (ps). The duplicate
# reaches a merge three tree levels after the QN pins, so a merge late in
# the compare needs far more slack than one at its first gate. On the
# second 1.2 trial layout an output merge at 86.7 ps left the slot's D pin
# at -53 ps.
set output_slack $::env(ECO_OUTPUT_SLACK)

set minimum_registers [minimum_registers]
set merges [list]
set slots  [dict create]

# The searches come first, because every change of case analysis makes the
# next timing query update the whole block
set searches [dict create]
for {set slot 0} {$slot < 4} {incr slot} {
  dict set searches $slot [slot_cuts $slot $minimum_registers]
}
if {$::env(ECO_CUTS) eq "reduced"} {
  set slacks [dict create]
  dict for {slot found} $searches {
    dict set slacks $slot [cut_slacks $found]
  }
}
dict for {slot found} $searches {
  if {![llength [dict get $found cuts]]} {
    utl::error FLW 762 "seeding: compare slot $slot has no cut pin"
  }
  if {$::env(ECO_CUTS) eq "reduced"} {
    set reduced [reduced_cuts $found [dict get $slacks $slot]]
    set pins [lmap cut $reduced {lindex $cut 0}]
    set outputs [list]
    foreach entry [dict get $found outputs] {
      set inside 1
      foreach pin [lindex $entry 3] {
        if {$pin ni $pins} {
          set inside 0
        }
      }
      if {$inside} {
        lappend outputs $entry
      }
    }
    utl::info FLW 774 "seeding: slot $slot forced at [llength $reduced] pins in place of [llength [dict get $found cuts]]:\
      [join [lmap cut $reduced {format "%s to %s" [pin_name [lindex $cut 0]] [lindex $cut 1]}] ", "]"
    dict set searches $slot cuts $reduced
    dict set searches $slot outputs $outputs
  }
}
dict for {slot found} $searches {
  set candidate [[dict get $found candidate] getName]

  # Output merges first, then the cut pins that they leave
  set taken [list]
  foreach entry [dict get $found outputs] {
    lassign $entry gate output fixed pins
    set pin [pin_name $output]
    set slack [slack_ps $pin max]
    set loads [loads_of [$output getNet]]
    set reach [lsort -unique [concat {*}[lmap load $loads {reached_registers $load}]]]
    if {$slack < $output_slack || $reach ne [list $candidate]} {
      utl::info FLW 763 [format "seeding: slot %d output %s kept as input merges (setup %.1f ps, reaches %d registers)" \
        $slot $pin $slack [llength $reach]]
      continue
    }
    lappend taken {*}$pins
    lappend merges [dict create slot $slot kind [expr {$fixed ? "or" : "and"}] net [$output getNet] \
      loads $loads anchor $gate slack $slack place $pin]
  }
  foreach cut [dict get $found cuts] {
    lassign $cut iterm value
    if {$iterm in $taken} {
      continue
    }
    set reach [reached_registers $iterm]
    if {$reach ne [list $candidate]} {
      utl::error FLW 764 "seeding: cut pin [pin_name $iterm] reaches [llength $reach] registers besides the candidate register"
    }
    set loads [expr {[$iterm isOutputSignal] ? [loads_of [$iterm getNet]] : [list $iterm]}]
    lappend merges [dict create slot $slot kind [expr {$value ? "or" : "and"}] net [$iterm getNet] \
      loads $loads anchor [$iterm getInst] slack [slack_ps [pin_name $iterm] max] place [pin_name $iterm]]
  }
  set quality [dict get $found quality]
  dict set slots $slot [dict create quality $quality \
    centre [mean_point [lmap inst $quality {centre $inst}]] \
    needs_keep 0 needs_duplicate 0]
}
foreach merge $merges {
  dict set slots [dict get $merge slot] [expr {[dict get $merge kind] eq "and" ? "needs_keep" : "needs_duplicate"}] 1
  utl::info FLW 765 [format "seeding: slot %d %s merge at %s, net %s, setup %.1f ps" [dict get $merge slot] \
    [string toupper [dict get $merge kind]] [dict get $merge place] [[dict get $merge net] getName] [dict get $merge slack]]
}

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

# A spare is free while every input sits on a tie net and its output is open
proc is_tie_net {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match "TIE*" [[[$driver getInst] getMaster] getName]]}]
}

set free [dict create]
set clusters [dict create]
set cluster_points [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} {
    continue
  }
  set kind [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
  if {[string match TIE* $kind]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set open 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![is_tie_net $net])} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free $kind [list $inst [centre $inst] $cluster]
    dict lappend cluster_points $cluster [centre $inst]
    dict set clusters $cluster $kind [expr {[dict exists $clusters $cluster $kind] ? [dict get $clusters $cluster $kind] + 1 : 1}]
  }
}

dict for {cluster points} $cluster_points {
  dict set clusters $cluster centre [mean_point $points]
}

set spare_report [open $report_dir/spares.txt w]
puts $spare_report [format "%-12s %-16s %s" cluster "centre um" "free cells by kind, distance to each slot's quality registers"]
foreach cluster [lsort [dict keys $clusters]] {
  set point  [dict get $clusters $cluster centre]
  set counts [lmap kind [lsort [dict keys [dict get $clusters $cluster]]] {
    if {$kind eq "centre"} continue
    format "%s %d" $kind [dict get $clusters $cluster $kind]
  }]
  set reach [lmap slot [lsort [dict keys $slots]] {format %.1f [distance $point [dict get $slots $slot centre]]}]
  puts $spare_report [format "%-12s %6.1f %6.1f    %s; %s um" $cluster {*}$point [join $counts ", "] [join $reach " "]]
}
close $spare_report

# Cells that can take each logic function, with the input pins that the
# first and the second operand go to. NOR2 and NAND2 can also be built
# from AOI and OAI cells with their inputs tied in pairs, which is slower
# but keeps the trees within the nearest clusters, since a cluster holds
# only three NOR2x1. Such a form costs ECO_TIED_PENALTY um more.
set tied_penalty $::env(ECO_TIED_PENALTY)
set functions [dict create \
  or   [list [list OR2x2   {A B}     {}    0]] \
  and  [list [list AND2x2  {A B}     {}    0]] \
  inv  [list [list INVx1   {A}       {}    0]] \
  nor  [list [list NOR2x1  {A B}     {}    0] \
             [list AOI21x1 {A1 B}    {A2 A1} $tied_penalty] \
             [list AOI22x1 {A1 B1}   {A2 A1 B2 B1} $tied_penalty]] \
  nand [list [list NAND2x1 {A B}     {}    0] \
             [list OAI21x1 {A1 B}    {A2 A1} $tied_penalty] \
             [list OAI22x1 {A1 B1}   {A2 A1 B2 B1} $tied_penalty]]]

# Each entry of gates: spare instance, cell kind, input nets by pin name and
# output net name, with the slot and role for the report.
set gates [list]

# Takes the free spare that can build the function with the lowest cost, a
# sum of distances to the given points, and records its connections
proc place_function {function operands output points slot role} {
  global free functions gates
  set best ""
  set best_cost 1e30
  foreach form [dict get $functions $function] {
    lassign $form kind pins ties penalty
    if {![dict exists $free $kind]} {
      continue
    }
    set index 0
    foreach spare [dict get $free $kind] {
      set cost $penalty
      foreach point $points {
        set cost [expr {$cost + [distance [lindex $spare 1] $point]}]
      }
      if {$cost < $best_cost} {
        set best [list $form $index]
        set best_cost $cost
      }
      incr index
    }
  }
  if {$best eq ""} {
    utl::error FLW 766 "seeding: no free spare left for the $role of slot $slot ($function)"
  }
  lassign $best form index
  lassign $form kind pins ties penalty
  set spare [lindex [dict get $free $kind] $index]
  dict set free $kind [lreplace [dict get $free $kind] $index $index]
  set inputs [dict create]
  foreach pin $pins operand $operands {
    dict set inputs $pin $operand
  }
  foreach {pin source} $ties {
    dict set inputs $pin [dict get $inputs $source]
  }
  lappend gates [dict create inst [lindex $spare 0] kind $kind role $role slot $slot \
    cluster [lindex $spare 2] centre [lindex $spare 1] inputs $inputs output $output]
}

proc free_within {kind point reach} {
  global free
  set count 0
  if {[dict exists $free $kind]} {
    foreach spare [dict get $free $kind] {
      if {[distance [lindex $spare 1] $point] <= $reach} {
        incr count
      }
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------

# Merges nearest their cut gates, the tightest first. The cost counts the
# path from the cut net's driver through the merge to the cut gate.
set ordered [lsort -command {apply {{a b} {expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}}}} $merges]
set merge_index 0
set assigned_merges [list]
foreach merge $ordered {
  set slot   [dict get $merge slot]
  set net    [dict get $merge net]
  set other  [expr {[dict get $merge kind] eq "and" ? "seeding_keep_$slot" : "seeding_duplicate_$slot"}]
  set points [list [centre [dict get $merge anchor]]]
  set driver [driver_of $net]
  if {$driver ne ""} {
    lappend points [centre [$driver getInst]]
  }
  set output "seeding_merge_$merge_index"
  place_function [dict get $merge kind] [list [$net getName] $other] $output $points $slot \
    "merge at [dict get $merge place]"
  dict set merge output $output
  lappend assigned_merges $merge
  incr merge_index
}

# Each slot's tree goes into one cluster where one can hold it, the one
# nearest the quality registers and the slot's merges. On the second 1.2
# trial layout, a tree whose nodes lay up to 77 um apart took 415 ps from
# the QN pins to the merge output at SS, with slews up to 170 ps, and put
# a slot's D pin at -53 ps. The duplicate node is placed first, so that it
# gets a NOR2x1 for the wire to the merges. A four-bit group is three
# OR2x2 where they are free within the reach, and otherwise two NOR2 and a
# NAND2 with the same output.
set tree_reach $::env(ECO_TREE_REACH)
proc cluster_holds {cluster function} {
  global free functions
  set count 0
  foreach form [dict get $functions $function] {
    set kind [lindex $form 0]
    if {[dict exists $free $kind]} {
      foreach spare [dict get $free $kind] {
        if {[lindex $spare 2] eq $cluster} {
          incr count
        }
      }
    }
  }
  return $count
}

proc restrict_free {cluster} {
  global free
  set kept [dict create]
  dict for {kind spares} $free {
    dict set kept $kind [lsearch -all -inline -index 2 -exact $spares $cluster]
  }
  return $kept
}

foreach slot [lsort [dict keys $slots]] {
  set quality [dict get $slots $slot quality]
  set outputs [lmap inst $quality {[[$inst findITerm QN] getNet] getName}]
  set points  [lmap inst $quality {centre $inst}]
  set centre  [dict get $slots $slot centre]
  set merge_points [lmap gate $gates {
    if {[dict get $gate slot] != $slot} continue
    dict get $gate centre
  }]
  set needs_duplicate [dict get $slots $slot needs_duplicate]
  set needs_keep [dict get $slots $slot needs_keep]

  set home ""
  set home_cost 1e30
  foreach cluster [dict keys $clusters] {
    set nor_count [expr {4 + $needs_duplicate + ($needs_keep && !$needs_duplicate)}]
    if {[cluster_holds $cluster nor] < $nor_count || [cluster_holds $cluster nand] < 2
        || ($needs_keep && $needs_duplicate && [cluster_holds $cluster inv] + [cluster_holds $cluster or] < 1)} {
      continue
    }
    set point [dict get $clusters $cluster centre]
    set cost [distance $point $centre]
    if {[llength $merge_points]} {
      set cost [expr {$cost + [distance $point [mean_point $merge_points]]}]
    }
    if {$cost < $home_cost} {
      set home $cluster
      set home_cost $cost
    }
  }
  if {$home ne ""} {
    set all_free $free
    set free [restrict_free $home]
    utl::info FLW 775 [format "seeding: slot %d tree in %s" $slot $home]
  }

  set target [list $centre]
  set groups [list seeding_group_${slot}_0 seeding_group_${slot}_1]
  if {$needs_duplicate} {
    place_function nor $groups seeding_duplicate_$slot $target $slot duplicate
  }
  foreach half {0 1} {
    set bits   [lrange $outputs [expr {4 * $half}] [expr {4 * $half + 3}]]
    set near   [lrange $points [expr {4 * $half}] [expr {4 * $half + 3}]]
    set target [list [mean_point $near]]
    set group  "seeding_group_${slot}_$half"
    if {[free_within OR2x2 [lindex $target 0] $tree_reach] >= 3} {
      set pair {or or or}
    } else {
      set pair {nor nor nand}
    }
    place_function [lindex $pair 0] [lrange $bits 0 1] ${group}_low $target $slot "group $half"
    place_function [lindex $pair 1] [lrange $bits 2 3] ${group}_high $target $slot "group $half"
    place_function [lindex $pair 2] [list ${group}_low ${group}_high] $group $target $slot "group $half"
  }
  set target [list $centre]
  if {$needs_keep} {
    if {[free_within OR2x2 [lindex $target 0] $tree_reach] >= 1 || !$needs_duplicate} {
      place_function or $groups seeding_keep_$slot $target $slot keep
    } else {
      place_function inv [list seeding_duplicate_$slot] seeding_keep_$slot $target $slot keep
    }
  }

  # The cells left in the cluster go back to the pool
  if {$home ne ""} {
    set taken [lmap gate $gates {[dict get $gate inst] getName}]
    set free [dict create]
    dict for {kind spares} $all_free {
      dict set free $kind [lmap spare $spares {
        if {[[lindex $spare 0] getName] in $taken} continue
        set spare
      }]
    }
  }
}

set assignment [open $report_dir/assignment.txt w]
puts $assignment [format "%-4s %-40s %-8s %-26s %-12s %s" slot role kind spare "at um" "inputs -> output"]
foreach gate $gates {
  puts $assignment [format "%-4s %-40s %-8s %-26s %5.1f %5.1f  %s -> %s" [dict get $gate slot] [dict get $gate role] \
    [dict get $gate kind] [[dict get $gate inst] getName] {*}[dict get $gate centre] \
    [dict get $gate inputs] [dict get $gate output]]
}
close $assignment
set kinds [dict create]
foreach gate $gates {
  dict incr kinds [dict get $gate kind]
}
utl::info FLW 767 "seeding: [llength $gates] spares used ([join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "])"

# A planning run stops here, before the database is changed
if {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)} {
  exit 0
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Layers as the flow's global route had them
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

# Spares and tie nets are dont_touch, which odb enforces on connections
set changed [dict create]
proc mark_changed {net} {
  global changed
  dict set changed [$net getName] $net
}
proc net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

foreach gate $gates {
  set inst [dict get $gate inst]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      $net setDoNotTouch 0
      mark_changed $net
      $iterm disconnect
    }
  }
  dict for {pin name} [dict get $gate inputs] {
    set net [net_named $name]
    [$inst findITerm $pin] connect $net
    mark_changed $net
  }
  set output [net_named [dict get $gate output]]
  [output_of $inst] connect $output
  mark_changed $output
}

# The cut pins leave their nets for the merge outputs
foreach merge $assigned_merges {
  set output [net_named [dict get $merge output]]
  foreach load [dict get $merge loads] {
    mark_changed [$load getNet]
    $load disconnect
    $load connect $output
  }
}

# Spares that now carry logic stay dont_touch, as do the tie nets
foreach gate $gates {
  [dict get $gate inst] setDoNotTouch 1
}
foreach net [dict values $changed] {
  if {[is_tie_net $net]} {
    $net setDoNotTouch 1
  }
}

set new_nets 0
foreach net [dict values $changed] {
  if {[string match seeding_* [$net getName]]} {
    incr new_nets
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 768 "seeding: [dict size $changed] nets to route, $new_nets of them new"
set net_list [open $report_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $net_list $name
}
close $net_list

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The merges for the timing report of the route stage
set merge_list [open $report_dir/merges.txt w]
foreach merge $assigned_merges {
  puts $merge_list [list [dict get $merge slot] [dict get $merge place] [dict get $merge slack]]
}
close $merge_list

# The detailed route runs in seeding_route.tcl, from this database
global_route -end_incremental
write_db $report_dir/pre_route.odb
