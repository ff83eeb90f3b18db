# ============================================================================
# cut_search.tcl  Cut search of the duplicate rule by query
# ============================================================================

# Sourced by cut_points.tcl and seeding_eco.tcl once the database, the
# constraints and the parasitics are read.

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# Patterns are matched against the names without their escapes
proc find_register {pattern} {
  set found [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {"\\" ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "cut_search: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "SDF*" $master] || [string match "DFF*" $master] || [string match "fake*" $master]}]
}

proc signal_inputs {inst} {
  set pins [list]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Registers (and ports) that reach a net through logic
proc support_of {net} {
  global support
  set name [$net getName]
  if {[info exists support($name)]} {
    return $support($name)
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set support($name) [list "port:$name"]
  } elseif {[is_register [$driver getInst]]} {
    set support($name) [list [[$driver getInst] getName]]
  } else {
    set result [list]
    foreach iterm [signal_inputs [$driver getInst]] {
      lappend result {*}[support_of [$iterm getNet]]
    }
    set support($name) [lsort -unique $result]
  }
  return $support($name)
}

# Registers that a gate input reaches through logic
proc reached_registers {iterm} {
  set found [list]
  set seen [dict create]
  set pending [list $iterm]
  while {[llength $pending]} {
    set load [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set inst [$load getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
      lappend found [$inst getName]
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    lappend pending {*}[loads_of [$output getNet]]
  }
  return [lsort -unique $found]
}

proc inside {names allowed} {
  foreach name $names {
    if {[lsearch -exact $allowed $name] < 0} {
      return 0
    }
  }
  return [expr {[llength $names] > 0}]
}

# Input pins of the register's cone whose net comes only from the allowed
# registers, while the gate that reads it also reads other logic
proc boundary_pins {net allowed} {
  global visited
  set found [list]
  set driver [driver_of $net]
  if {$driver eq "" || [is_register [$driver getInst]]} {
    return $found
  }
  set gate [$driver getInst]
  if {[info exists visited([$gate getName])]} {
    return $found
  }
  set visited([$gate getName]) 1
  foreach iterm [signal_inputs $gate] {
    set input [$iterm getNet]
    if {[inside [support_of $input] $allowed]} {
      lappend found $iterm
    } else {
      lappend found {*}[boundary_pins $input $allowed]
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Slack in ps, the library's unit; an unconstrained pin reads as 1e6
proc slack_ps {pin min_max} {
  set slack [get_property [get_pins $pin] [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
  return [expr {$slack > 1e6 ? 1e6 : $slack}]
}

# ----------------------------------------------------------------------------
# Failing values
# ----------------------------------------------------------------------------

# The register outputs are QN. Quality 0 and QUALITY_MIN 255 give the value
# that each cut net takes when the track fails the quality minimum, which is
# the value that a duplicate must force there.
proc hold_failing {quality_registers minimum_registers} {
  foreach inst $quality_registers {
    set_case_analysis 1 [get_pins "[$inst getName]/QN"]
  }
  foreach inst $minimum_registers {
    set_case_analysis 0 [get_pins "[$inst getName]/QN"]
  }
}

proc release_failing {quality_registers minimum_registers} {
  foreach inst [concat $quality_registers $minimum_registers] {
    unset_case_analysis [get_pins "[$inst getName]/QN"]
  }
}

proc minimum_registers {} {
  set registers [list]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend registers [find_register "u_config_registers/quality_min\\\[$bit\\\]*"]
  }
  return $registers
}

# ----------------------------------------------------------------------------
# Cut points of one compare slot
# ----------------------------------------------------------------------------

# Returns a dict: candidate, quality (the eight registers, bit 0 first),
# cuts (pairs of pin and failing value) and outputs (gates whose cut inputs
# fix their output: gate, output pin, fixed value and the cut pins).
proc slot_cuts {slot minimum_registers} {
  global visited
  set candidate [find_register "u_seed_match/candidate\\\[$slot\\\]*"]
  set quality_registers [list]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend quality_registers [find_register "u_seed_match/g_compare\\\[$slot\\\].quality\\\[$bit\\\]*"]
  }

  array unset visited
  set allowed [concat [lmap inst $quality_registers {$inst getName}] [lmap inst $minimum_registers {$inst getName}]]
  set d_net [[$candidate findITerm D] getNet]
  set pins  [boundary_pins $d_net $allowed]

  hold_failing $quality_registers $minimum_registers
  set cuts [list]
  foreach iterm $pins {
    set value [sta::pin_sim_logic_value [get_pins [pin_name $iterm]]]
    if {$value ni {0 1}} {
      release_failing $quality_registers $minimum_registers
      error "cut_search: [pin_name $iterm] takes no constant value when the quality fails"
    }
    lappend cuts [list $iterm $value]
  }
  release_failing $quality_registers $minimum_registers

  # A gate whose cut inputs fix its output can take one merge at the output
  set outputs [list]
  set gates [lsort -unique [lmap cut $cuts {[[lindex $cut 0] getInst] getName}]]
  foreach name $gates {
    set gate_cuts [lsearch -all -inline -index 0 -exact \
      [lmap cut $cuts {list [[[lindex $cut 0] getInst] getName] {*}$cut}] $name]
    if {[llength $gate_cuts] < 2} {
      continue
    }
    set gate [[ord::get_db_block] findInst $name]
    set output [output_of $gate]
    foreach entry $gate_cuts {
      set_case_analysis [lindex $entry 2] [get_pins [pin_name [lindex $entry 1]]]
    }
    set fixed [sta::pin_sim_logic_value [get_pins [pin_name $output]]]
    foreach entry $gate_cuts {
      unset_case_analysis [get_pins [pin_name [lindex $entry 1]]]
    }
    if {$fixed in {0 1}} {
      lappend outputs [list $gate $output $fixed [lmap entry $gate_cuts {lindex $entry 1}]]
    }
  }
  return [dict create candidate $candidate quality $quality_registers cuts $cuts outputs $outputs]
}

# ----------------------------------------------------------------------------
# Smaller cut sets
# ----------------------------------------------------------------------------

# Inputs and outputs of the gates behind the cut pins, down to the
# registers. Every one of them depends only on the quality and QUALITY_MIN
# registers. A merge at an output takes every load of its net.
proc inner_pins {cuts} {
  set pins [lmap cut $cuts {lindex $cut 0}]
  set pending [lmap cut $cuts {[lindex $cut 0] getNet}]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [driver_of $net]
    if {$driver eq "" || [is_register [$driver getInst]] || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend pins $driver
    foreach iterm [signal_inputs [$driver getInst]] {
      if {$iterm ni $pins} {
        lappend pins $iterm
      }
      lappend pending [$iterm getNet]
    }
  }
  return $pins
}

proc forced_value {d_pin forced} {
  foreach entry $forced {
    set_case_analysis [lindex $entry 1] [get_pins [pin_name [lindex $entry 0]]]
  }
  set value [sta::pin_sim_logic_value [get_pins [pin_name $d_pin]]]
  foreach entry $forced {
    unset_case_analysis [get_pins [pin_name [lindex $entry 0]]]
  }
  return $value
}

# Slacks of the pins that could take a merge, those inside the cut first.
# They are read before any case analysis, since every change of it makes
# the next timing query update the whole block.
proc cut_slacks {found} {
  set candidate [dict get $found candidate]
  set inner [list]
  foreach iterm [inner_pins [dict get $found cuts]] {
    if {[reached_registers $iterm] eq [list [$candidate getName]]} {
      lappend inner [list $iterm [slack_ps [pin_name $iterm] max]]
    }
  }
  set cuts [lmap cut [dict get $found cuts] {list {*}$cut [slack_ps [pin_name [lindex $cut 0]] max]}]
  return [list $inner $cuts]
}

# The full cut set forces the candidate register's D pin to its failing
# value. A smaller set that still forces it, found by constant propagation,
# needs fewer merges and can avoid the tightest pins. The equivalence check
# of the changed netlist is the proof that it is enough. The set with the
# larger worst slack wins, and then the smaller: one pin or net that forces
# D alone, two inputs of one gate, or the full set less every pin that can
# be dropped, the tightest tried first.
proc reduced_cuts {found slacks} {
  set candidate [dict get $found candidate]
  set d_pin [$candidate findITerm D]
  lassign $slacks inner kept
  set kept [lsort -real -index 2 $kept]

  set failing [forced_value $d_pin [dict get $found cuts]]
  if {$failing ni {0 1}} {
    error "cut_search: the full cut set leaves [pin_name $d_pin] open"
  }

  # The full set less what can be dropped
  foreach entry $kept {
    set trial [lsearch -all -inline -not -exact $kept $entry]
    if {[llength $trial] && [forced_value $d_pin $trial] eq $failing} {
      set kept $trial
    }
  }
  set kept_slack [tcl::mathfunc::min {*}[lmap entry $kept {lindex $entry 2}]]
  set kept [lmap entry $kept {lrange $entry 0 1}]

  # One pin or net alone, tried only where it has more slack
  set single ""
  set single_slack $kept_slack
  foreach entry [lsort -real -decreasing -index 1 $inner] {
    lassign $entry iterm slack
    if {$slack < $kept_slack} {
      break
    }
    foreach value {0 1} {
      if {[forced_value $d_pin [list [list $iterm $value]]] eq $failing} {
        set single [list [list $iterm $value]]
        set single_slack $slack
        break
      }
    }
    if {$single ne ""} {
      break
    }
  }

  # Two inputs of one gate, such as a bit of the quality and the same bit
  # of QUALITY_MIN at the top of a carry chain
  set pair ""
  set pair_slack [expr {max($kept_slack, $single_slack)}]
  set by_gate [dict create]
  foreach entry $inner {
    set iterm [lindex $entry 0]
    if {[$iterm isInputSignal] && [lindex $entry 1] > $pair_slack} {
      dict lappend by_gate [[$iterm getInst] getName] $entry
    }
  }
  dict for {gate entries} $by_gate {
    foreach first $entries {
      foreach second $entries {
        lassign $first first_pin first_slack
        lassign $second second_pin second_slack
        set slack [expr {min($first_slack, $second_slack)}]
        if {[pin_name $first_pin] >= [pin_name $second_pin] || $slack <= $pair_slack} {
          continue
        }
        foreach values {{0 0} {0 1} {1 0} {1 1}} {
          set trial [list [list $first_pin [lindex $values 0]] [list $second_pin [lindex $values 1]]]
          if {[forced_value $d_pin $trial] eq $failing} {
            set pair $trial
            set pair_slack $slack
            break
          }
        }
      }
    }
  }

  set best $kept
  set best_slack $kept_slack
  if {$pair ne "" && ($pair_slack > $best_slack || [llength $best] > 2 && $pair_slack >= $best_slack)} {
    set best $pair
    set best_slack $pair_slack
  }
  if {$single ne "" && ($single_slack > $best_slack || [llength $best] > 1 && $single_slack >= $best_slack)} {
    set best $single
  }
  return $best
}
