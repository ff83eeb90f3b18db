# ============================================================================
# views.tcl  Hand-off timing model, abstract, netlist and SDC
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set project_dir  $::env(PROJECT_DIR)
set corner       $::env(VIEW_CORNER)
set mode         $::env(VIEW_MODE)
set out_dir      $::env(VIEW_OUT)
set suffix       [dict get {slow SS fast FF} $corner]
set view_name    [string tolower $suffix]
file mkdir $out_dir

# One corner a session, because with several loaded every view got the
# slow clock-to-output.
foreach flavor {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${suffix}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

read_db $::env(VIEW_DB)
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $project_dir/constraints/$mode.sdc

# The constraints of each mode with every value resolved. write_sdc lists
# the derates of library cells in an order that changes from run to run, so
# those lines are sorted, and the same database gives the same file. The
# derates name different cells, so their order has no meaning.
write_sdc -no_timestamp $out_dir/matcher_$mode.sdc
set sdc_file [open $out_dir/matcher_$mode.sdc]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
set derate_positions {}
set derate_lines {}
set position 0
foreach line $sdc_lines {
  if {[string match "set_timing_derate *get_lib_cells*" $line]} {
    lappend derate_positions $position
    lappend derate_lines $line
  }
  incr position
}
foreach position $derate_positions line [lsort $derate_lines] {
  lset sdc_lines $position $line
}
set sdc_file [open $out_dir/matcher_$mode.sdc w]
puts -nonewline $sdc_file [join $sdc_lines "\n"]
close $sdc_file
if {$mode ne "func"} {
  exit
}

# Parasitics
source $project_dir/flow/matcher/rc.tcl
read_spef $::env(VIEW_SPEF_DIR)/$suffix.spef

# The model counts the insertion delay, not the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name matcher_$view_name -cell_name matcher $out_dir/matcher_$view_name.lib

# ----------------------------------------------------------------------------
# Port timing for the OCV adders
# ----------------------------------------------------------------------------

# write_timing_model leaves the derates out of the setup and hold arcs of the
# inputs, and a derate set at chip level never reaches a check arc. Each
# input's flat slack with and without the derates gives the adder that
# view_derate.py puts into that port's check tables.
proc worst_of_port {port direction path_delay property} {
  set through [dict get {input -from output -to} $direction]
  set end     [dict get {input startpoint output endpoint} $direction]
  set worst   {- -}
  foreach path [find_timing_paths $through $port -path_delay $path_delay -group_path_count 1] {
    if {[get_full_name [get_property $path $end]] ne [get_full_name $port]} {
      continue
    }
    if {$property eq "arrival"} {
      set value [get_property [lindex [get_property $path points] end] arrival]
    } else {
      set value [get_property $path $property]
    }
    if {[string is double -strict $value] && abs($value) < 1e6 &&
        ([lindex $worst 0] eq "-" || $value < [lindex $worst 0])} {
      set clock [get_property $path startpoint_clock]
      set worst [list $value [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]]
    }
  }
  return $worst
}

# The port delays count from a reference register's clock pin, whose arrival
# also moves with the derates. That shift is recorded apart, because the chip
# times its own clock to the ports.
proc reference_arrivals {path_delay} {
  set arrivals [dict create]
  foreach clock {core_clk ring_clk} outside {core_outside ring_outside} {
    set index [lsearch [set ::$outside] -reference_pin]
    if {$index < 0} {
      puts "views: FAIL $clock port delays have no reference pin"
      exit 1
    }
    set arrival [get_property [lindex [set ::$outside] [expr {$index + 1}]] arrival_${path_delay}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "views: FAIL reference pin of $clock has no clock arrival"
      exit 1
    }
    dict set arrivals $clock $arrival
  }
  return $arrivals
}

set path_delay [dict get {slow max fast min} $corner]
set inputs     [all_inputs -no_clocks]
set derated    [dict create]
foreach port $inputs {
  dict set derated [get_full_name $port] [worst_of_port $port input $path_delay slack]
}
set derated_reference [reference_arrivals $path_delay]

unset_timing_derate
set nominal_reference [reference_arrivals $path_delay]

set port_file [open $::env(VIEW_PORTS) w]
puts $port_file [list corner $suffix check [dict get {slow setup fast hold} $corner]]
foreach port $inputs {
  set name [get_full_name $port]
  lassign [dict get $derated $name] derated_slack clock
  set nominal_slack [lindex [worst_of_port $port input $path_delay slack] 0]
  set shift 0.0
  if {[dict exists $derated_reference $clock]} {
    set shift [expr {[dict get $derated_reference $clock] - [dict get $nominal_reference $clock]}]
    if {$corner eq "fast"} {
      set shift [expr {-$shift}]
    }
  }
  puts $port_file [list input $name $derated_slack $nominal_slack $shift]
}

# The FF view is used for hold, which takes the early clock-to-output, but
# the tables that write_timing_model gives it lie above that path. Each
# output's nominal early arrival is recorded so that its tables can be
# lowered to it.
if {$corner eq "fast"} {
  foreach port [all_outputs] {
    puts $port_file [list output [get_full_name $port] [lindex [worst_of_port $port output min arrival] 0]]
  }
}
close $port_file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/matcher.lef
  write_verilog $out_dir/matcher.v
}
