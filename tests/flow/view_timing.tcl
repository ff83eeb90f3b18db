# ============================================================================
# view_timing.tcl  Hand-off timing views against flat port timing
# ============================================================================

set side      $::env(VIEW_SIDE)
set corner    $::env(VIEW_CORNER)
set view_dir  $::env(VIEW_DIR)
set work_dir  $::env(VIEW_WORK)
set root      $::env(PROJECT_DIR)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set limit     [expr {[info exists ::env(VIEW_GAP_PS)] ? $::env(VIEW_GAP_PS) : 5.0}]

proc fail {message} {
  puts "view_timing: FAIL $message"
  exit 1
}

set tags [dict create slow SS fast FF]
if {![dict exists $tags $corner]} {
  fail "unknown VIEW_CORNER '$corner'"
}
set tag   [dict get $tags $corner]
set check [dict get {slow setup fast hold} $corner]
set path_delay [dict get {slow max fast min} $corner]
file mkdir $work_dir
set flat_file $work_dir/flat_$tag.tcl

# Port groups and the direction of their paths
set groups {
  trk      input  trk_*
  mu       input  mu_*
  ring_in  input  ring_in_*
  res      output res_*
  ring_out output ring_out_*
}

# ----------------------------------------------------------------------------
# Cell libraries
# ----------------------------------------------------------------------------

foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2\[12\]*.lib*]
    if {[llength $files] != 1} {
      fail "expected one $group ${vt}VT $tag library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}

# Worst slack of each port, infinite where no path is timed. A port that
# reaches nothing still returns the worst path of the design, so each path's
# own start or end is compared with the port.
proc port_slacks {pattern direction path_delay} {
  set through [dict get {input -from output -to} $direction]
  set end     [dict get {input startpoint output endpoint} $direction]
  set slacks {}
  foreach port [get_ports $pattern] {
    set slack inf
    foreach path [find_timing_paths $through $port -path_delay $path_delay -group_path_count 1] {
      if {[get_full_name [get_property $path $end]] ne [get_full_name $port]} {
        continue
      }
      set value [get_property $path slack]
      if {[string is double -strict $value] && abs($value) < 1e6 && ($slack eq "inf" || $value < $slack)} {
        set slack $value
      }
    }
    dict set slacks [get_full_name $port] $slack
  }
  return $slacks
}

if {$side eq "flat"} {

  # --------------------------------------------------------------------------
  # Flat block timing
  # --------------------------------------------------------------------------

  set database $::env(VIEW_DB)
  set spef     $::env(VIEW_SPEF_DIR)/$tag.spef
  foreach file [list $database $spef $root/constraints/func.sdc] {
    if {![file exists $file]} {
      fail "$file does not exist"
    }
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
  read_db $database
  source $root/flow/matcher/rc.tcl
  read_spef $spef

  # Read as the views are written, with the tree built and no driving cell
  set ::clock_tree_built 1
  set ::timing_view 1
  read_sdc $root/constraints/func.sdc
  set_clock_latency -source 0 [all_clocks]

  # The port delays count from a reference register's clock pin. Its
  # arrival, early and late, carries them to the ports for the view.
  set results [dict create]
  foreach clock {core_clk ring_clk} outside {core_outside ring_outside} {
    set index [lsearch [set ::$outside] -reference_pin]
    if {$index < 0} {
      fail "$clock port delays have no reference pin"
    }
    set pin [lindex [set ::$outside] [expr {$index + 1}]]
    foreach side_name {min max} {
      set arrival [get_property $pin arrival_${side_name}_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "reference pin [get_full_name $pin] of $clock has no clock arrival"
      }
      dict set results reference $clock $side_name $arrival
    }
    dict set results reference $clock pin [get_full_name $pin]
  }

  foreach {name direction pattern} $groups {
    dict set results slack $name [port_slacks $pattern $direction $path_delay]
  }
  set channel [open $flat_file w]
  puts $channel [list set flat $results]
  close $channel
  puts "view_timing: flat $check slacks at $tag written to $flat_file"
  exit
}

if {$side ne "view"} {
  fail "unknown VIEW_SIDE '$side'"
}

# ----------------------------------------------------------------------------
# Block view in a one-instance wrapper
# ----------------------------------------------------------------------------

set view_lib $view_dir/matcher_[string tolower $tag].lib
foreach file [list $view_lib $view_dir/matcher.lef $view_dir/matcher_func.sdc \
                $flat_file $root/rtl/matcher.sv] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
source $flat_file
read_liberty $view_lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $view_dir/matcher.lef

# The wrapper repeats the block's port list from its RTL
set channel [open $root/rtl/matcher.sv]
set source  [read $channel]
close $channel
set declarations {}
set names {}
foreach {line direction range name} [regexp -all -inline -line \
    {^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)} $source] {
  lappend declarations "  $direction $range $name"
  lappend names ".$name\($name\)"
}
if {[llength $names] < 10} {
  fail "found only [llength $names] ports in rtl/matcher.sv"
}
set wrapper $work_dir/wrapper_$tag.v
set channel [open $wrapper w]
puts $channel "module matcher_top (\n[join $declarations ",\n"]\n);"
puts $channel "  matcher u_matcher (\n    [join $names ",\n    "]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design matcher_top

# Clocks at the wrapper ports, with no tree above the block. They are
# propagated all the same, because with ideal clocks the same views gave
# port slacks 64 to 340 ps away from the flat block.
create_clock -name core_clk -period 891 [get_ports core_clk]
create_clock -name ring_clk -period 24950 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]

# The views carry no derates, so the chip's 5% is applied to their arcs as
# it is to the block's cells in the flat run
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05

# Port delays of the block's resolved SDC, carried from the reference
# register to the port by that register's clock arrival
set channel [open $view_dir/matcher_func.sdc]
set constraints [read $channel]
close $channel
set applied 0
foreach {line command value clock side_name port} [regexp -all -inline -line \
    {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} \
    $constraints] {
  set arrival [dict get $flat reference $clock $side_name]
  if {$command eq "set_input_delay"} {
    set delay [expr {$value + $arrival}]
  } else {
    set delay [expr {$value - $arrival}]
  }
  $command $delay -clock $clock -$side_name -add_delay [get_ports $port]
  incr applied
}
if {$applied < 100} {
  fail "read only $applied port delays from $view_dir/matcher_func.sdc"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set failures {}
puts [format "view_timing: %s %s, worst slack by port group (ps)" $tag $check]
puts [format "  %-9s %-7s %6s %9s %9s %7s %10s" group ports timed view flat gap "port gap"]
foreach {name direction pattern} $groups {
  set view_slacks [port_slacks $pattern $direction $path_delay]
  set flat_slacks [dict get $flat slack $name]
  if {[dict size $view_slacks] != [dict size $flat_slacks]} {
    lappend failures "$name has [dict size $view_slacks] ports in the wrapper and [dict size $flat_slacks] in the flat block"
  }
  set view_worst inf
  set flat_worst inf
  set port_gap 0.0
  set timed 0
  dict for {port view_slack} $view_slacks {
    if {![dict exists $flat_slacks $port]} {
      lappend failures "$port is missing in the flat block"
      continue
    }
    set flat_slack [dict get $flat_slacks $port]
    if {($view_slack eq "inf") != ($flat_slack eq "inf")} {
      lappend failures "$port is timed in only one of view ($view_slack) and flat ($flat_slack)"
      continue
    }
    if {$view_slack eq "inf"} {
      continue
    }
    incr timed
    set port_gap [expr {max($port_gap, abs($view_slack - $flat_slack))}]
    if {$view_worst eq "inf" || $view_slack < $view_worst} {
      set view_worst $view_slack
    }
    if {$flat_worst eq "inf" || $flat_slack < $flat_worst} {
      set flat_worst $flat_slack
    }
  }
  if {$timed == 0} {
    lappend failures "$name has no timed path"
    puts [format "  %-9s %-7d %6d %9s %9s %7s %10s" $name [dict size $view_slacks] 0 - - - -]
    continue
  }
  set gap [expr {$view_worst - $flat_worst}]
  puts [format "  %-9s %-7d %6d %9.1f %9.1f %7.1f %10.1f" $name [dict size $view_slacks] \
    $timed $view_worst $flat_worst $gap $port_gap]
  if {abs($gap) > $limit} {
    lappend failures [format "%s worst %s slack differs by %.1f ps" $name $check $gap]
  }
  if {$port_gap > $limit} {
    lappend failures [format "%s has a port whose %s slack differs by %.1f ps" $name $check $port_gap]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "view_timing: FAIL $tag $failure"
  }
  exit 1
}
puts "view_timing: PASS $tag $check slacks of the view within $limit ps of the flat block"
