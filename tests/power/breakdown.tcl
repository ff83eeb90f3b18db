# ============================================================================
# breakdown.tcl  Per-instance power of one corner and its windows
# ============================================================================

set scope      [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "TOP/matcher_tb/dut"}]
set report_dir $::env(POWER_OUT)
set windows    [expr {[info exists ::env(POWER_WINDOWS)] ? $::env(POWER_WINDOWS) : "full idle"}]
set vcd_dir    $::env(POWER_VCD_DIR)

source tests/power/session.tcl
set suffix [string tolower $corner]

# ----------------------------------------------------------------------------
# Classes by name
# ----------------------------------------------------------------------------

# Cells that the flow inserts are named by their stage, whatever unit they
# serve. The clock tree builder names its buffers clkbuf_* and its dummy
# loads clkload*, the project's tree scripts use clock_*, hold repair uses
# hold*, and design and timing repair use the rest of the list.
set name_classes {
  clkbuf_*     clock_tree
  clkload*     clock_tree
  clock_*      clock_tree
  hold*        hold
  place*       repair
  rebuffer*    repair
  split*       repair
  wire*        repair
  load_slew*   repair
  max_cap*     repair
  max_length*  repair
  clone*       repair
  input*       port_buffer
  output*      port_buffer
}

source flow/matcher/units.tcl

# The clock tree names carry the clock's net name with its slash (for
# example clkbuf_leaf_4_u_refit/coefficient_clk), so they are matched on the
# whole name before the last level is taken.
proc name_class {name classes} {
  set leaf [lindex [split $name /] end]
  dict for {pattern class} $classes {
    if {$class eq "clock_tree" || $class eq "port_buffer"} {
      if {[string match $pattern $name]} {
        return $class
      }
    } elseif {[string match $pattern $leaf]} {
      return $class
    }
  }
  return ""
}

# First level of the hierarchy, and the second one inside u_refit
proc module_of {name} {
  set parts [split $name /]
  if {[llength $parts] < 2} {
    return top
  }
  set module [lindex $parts 0]
  if {$module eq "u_refit" && [llength $parts] > 2} {
    regsub {\[\d+\]\..*$} [lindex $parts 1] {} inner
    append module / $inner
  }
  return $module
}

# ----------------------------------------------------------------------------
# Cell groups as report_power forms them
# ----------------------------------------------------------------------------

# report_power puts a cell in its clock group when every output is in the
# clock network, then in its sequential group when it has a register or
# latch. The sums are compared with its own group lines in breakdown.py.
proc power_group {inst} {
  set cell [get_property $inst ref_name]
  if {[string match fake* $cell]} {
    return Macro
  }
  set outputs 0
  set clocked 0
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      incr outputs
      if {[sta::is_clock $pin]} {
        incr clocked
      }
    }
  }
  if {$outputs == $clocked} {
    return Clock
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell]} {
    return Sequential
  }
  return Combinational
}

proc threshold_of {cell} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavor]} {
    return [dict get {R RVT L LVT SL SLVT} $flavor]
  }
  return none
}

proc function_of {group class cell} {
  if {$group eq "Macro"} {
    return sram
  }
  if {$class eq "hold"} {
    return hold_buffer
  }
  if {$group eq "Clock" || $class eq "clock_tree" || [string match ICG* $cell]} {
    return clock_buffer_gate
  }
  if {$group eq "Sequential"} {
    return flop
  }
  if {$class eq "repair" || $class eq "port_buffer"} {
    return repair_port_buffer
  }
  return logic
}

# Instances with a Liberty cell, and their fixed columns
set scene [sta::cmd_scene]
set rows {}
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq ""} {
    continue
  }
  set name      [get_full_name $inst]
  set cell      [get_property $inst ref_name]
  set group     [power_group $inst]
  set class     [name_class $name $name_classes]
  set threshold [threshold_of $cell]
  set function  [function_of $group $class $cell]
  if {$class ne ""} {
    set unit   $class
    set module $class
  } else {
    set unit   [unit_of $name $unit_patterns]
    set module [module_of $name]
  }

  # Fillers, decaps and taps have no output, so report_power counts them in
  # its clock group. They are kept apart here.
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    set unit      physical
    set module    physical
    set threshold physical
    set function  physical
  }
  if {$group eq "Macro"} {
    set unit   sram
    set module sram
  }
  lappend rows $inst [list $name $cell $threshold $group $function $unit $module]
}

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------

foreach window $windows {
  set vcd $vcd_dir/$window.vcd
  if {![file exists $vcd]} {
    utl::error FLW 968 "breakdown: $vcd not found"
  }
  set annotation $report_dir/${window}_$suffix.annotation.rpt
  set unannotated [read_activity $vcd $scope $annotation]
  if {$unannotated > 0} {
    utl::error FLW 966 "breakdown: $unannotated pins have no activity from $vcd (listed in $annotation)"
  }
  report_power -digits 6 > $report_dir/${window}_$suffix.power.rpt

  set file [open $report_dir/instances_${window}_$suffix.csv w]
  puts $file "# generated by tests/power/breakdown.tcl"
  puts $file "# database $database, corner $corner ($supply V, $temperature C), activity $vcd"
  puts $file "instance,cell,threshold,group,function,unit,module,internal_w,switching_w,leakage_w,total_w"
  foreach {inst fields} $rows {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set quoted [lmap field $fields {expr {[string match {*[,\"]*} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}}]
    puts $file "[join $quoted ,],$internal,$switching,$leakage,$total"
  }
  close $file
  puts "breakdown: $window at $corner, [expr {[llength $rows] / 2}] instances in $report_dir/instances_${window}_$suffix.csv"
}
