# ============================================================================
# cut_points.tcl  Cut points of the duplicate rule, found by query
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set project_dir  $::env(PROJECT_DIR)
set corner       $::env(CUT_CORNER)
set report_file  $::env(CUT_REPORT)

# ----------------------------------------------------------------------------
# Libraries, database and timing
# ----------------------------------------------------------------------------

foreach flavor {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

read_db $::env(CUT_DB)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
source $project_dir/flow/matcher/rc.tcl
read_spef $::env(CUT_SPEF_DIR)/$corner.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $report_file w]

# ----------------------------------------------------------------------------
# Registers and their logic cones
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
    error "cut_points: [llength $found] registers match $pattern"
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

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [format "%.1f %.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc slack_text {pin} {
  set sta_pin [get_pins $pin]
  return [format "setup %.1f hold %.1f" [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
}

# ----------------------------------------------------------------------------
# QUALITY_MIN registers
# ----------------------------------------------------------------------------

set minimum_registers [list]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend minimum_registers [find_register "u_config_registers/quality_min\\\[$bit\\\]*"]
}
set minimum_names [lmap inst $minimum_registers {$inst getName}]

# The register outputs are QN. Quality 0 and QUALITY_MIN 255 give the value
# that each cut net takes when the track fails the quality minimum, which is
# the value that a duplicate must force there.
proc failing_values {pins quality_registers minimum_registers} {
  foreach inst $quality_registers {
    set_case_analysis 1 [get_pins "[$inst getName]/QN"]
  }
  foreach inst $minimum_registers {
    set_case_analysis 0 [get_pins "[$inst getName]/QN"]
  }
  set values [lmap pin $pins {sta::pin_sim_logic_value [get_pins $pin]}]
  foreach inst [concat $quality_registers $minimum_registers] {
    unset_case_analysis [get_pins "[$inst getName]/QN"]
  }
  return $values
}

# ----------------------------------------------------------------------------
# Cut points by compare slot
# ----------------------------------------------------------------------------

set merges(and) 0
set merges(or)  0
for {set slot 0} {$slot < 4} {incr slot} {
  set candidate [find_register "u_seed_match/candidate\\\[$slot\\\]*"]
  set d_pin     [$candidate findITerm D]
  set d_net     [$d_pin getNet]
  set driver    [driver_of $d_net]

  set quality_registers [list]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend quality_registers [find_register "u_seed_match/g_compare\\\[$slot\\\].quality\\\[$bit\\\]*"]
  }
  puts $out "slot $slot"
  puts $out "  candidate   [$candidate getName] ([[$candidate getMaster] getName]) at [location $candidate]"
  puts $out "  D net       [$d_net getName], driven by [pin_name $driver] ([[[$driver getInst] getMaster] getName]), [slack_text [pin_name $d_pin]]"
  foreach inst $quality_registers {
    set qn [[$inst findITerm QN] getNet]
    puts $out "  quality     [$inst getName] at [location $inst], QN net [$qn getName]"
  }

  array unset visited
  set allowed [concat [lmap inst $quality_registers {$inst getName}] $minimum_names]
  set cuts    [boundary_pins $d_net $allowed]
  set slacks  [lmap iterm $cuts {slack_text [pin_name $iterm]}]
  set values  [failing_values [lmap iterm $cuts {pin_name $iterm}] $quality_registers $minimum_registers]
  foreach iterm $cuts value $values slack $slacks {
    set net [$iterm getNet]
    if {$value eq "0"} {
      set merge "and with keep"
      incr merges(and)
    } elseif {$value eq "1"} {
      set merge "or with duplicate"
      incr merges(or)
    } else {
      error "cut_points: [pin_name $iterm] takes no constant value when the quality fails"
    }
    set gate [$iterm getInst]
    puts $out "  cut         [pin_name $iterm] ([[$gate getMaster] getName]) at [location $gate], net [$net getName],\
               [llength [support_of $net]] registers, failing value $value, $merge, $slack"
  }

  # A gate whose cut inputs fix its output can take one merge at the output
  set gates [lsort -unique [lmap iterm $cuts {[$iterm getInst] getName}]]
  foreach name $gates {
    set pins [lsearch -all -inline -exact [lmap iterm $cuts {[$iterm getInst] getName}] $name]
    if {[llength $pins] < 2} {
      continue
    }
    set gate   [$block findInst $name]
    set output ""
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    foreach iterm $cuts value $values {
      if {[[$iterm getInst] getName] eq $name} {
        set_case_analysis $value [get_pins [pin_name $iterm]]
      }
    }
    set fixed [sta::pin_sim_logic_value [get_pins [pin_name $output]]]
    foreach iterm $cuts {
      if {[[$iterm getInst] getName] eq $name} {
        unset_case_analysis [get_pins [pin_name $iterm]]
      }
    }
    if {$fixed in {0 1}} {
      puts $out "  output      [pin_name $output], net [[$output getNet] getName], fixed at $fixed by its [llength $pins] cut inputs,\
                 [slack_text [pin_name $output]]"
    }
  }
}
puts $out "merges: $merges(and) and with keep, $merges(or) or with duplicate"
close $out
