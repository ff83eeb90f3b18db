# ============================================================================
# func.sdc  Functional mode constraints of the sector matcher
# ============================================================================

# Times in ps, capacitance in fF (ASAP7 library units)

set core_period 891
set ring_period 24950

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only (0.7 V, 25 C) while the kit's cells slow by
# about 1.33 from TT to SS, so their arcs get 35% late and 10% early in place
# of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.35 $sram_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is low in functional operation. The implementation flow sets
# FLOW_SCAN_EN_FREE and leaves it free, because repair skips a net under case
# analysis. Its 7,400 scan enable pins then get a buffer tree, and the shift
# paths get hold repair.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

# The hand-off timing views are written with no driving cell, because
# write_timing_model would count the driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Track stream
set_input_delay {*}$core_outside -max 400 [get_ports trk_*]
set_input_delay {*}$core_outside -min 0   [get_ports trk_*]

# Muon stream
set_input_delay {*}$core_outside -max 360 [get_ports mu_*]
set_input_delay {*}$core_outside -min 0   [get_ports mu_*]

# Result stream
set_output_delay {*}$core_outside -max 445 [get_ports res_*]
set_output_delay {*}$core_outside -min 0   [get_ports res_*]

# Scan chains 0 to 6. The specification gives scan ports no budget, so they
# take 40% of their chain's clock period, as the ring ports do.
set scan_budget   [expr {0.4 * $core_period}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0            $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0            $core_scan_out

# Where the implementation flow leaves scan_en free, it is bounded only so
# that its buffer tree is repaired with the scan enable pins constrained.
# It is static in functional operation and has 10 ns in shift, so it gets
# no outside delay. Its paths to the ring_clk flops of chain 7 are cut,
# because a core_clk input delay against ring_clk has no common period.
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_input_delay {*}$core_outside 0 [get_ports scan_en]
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------

set ring_budget [expr {0.4 * $ring_period}]

# Register ring
set_input_delay  {*}$ring_outside -max $ring_budget [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0            [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0            [get_ports ring_out_*]

# Scan chain 7
set_input_delay  {*}$ring_outside -max $ring_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0            [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0            [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and clock domain crossings
# ----------------------------------------------------------------------------

# Crossing paths are bounded to one core period, so that Gray pointer bits
# and FIFO words arrive within one cycle of the receiving clock. Hold has no
# meaning between the two asynchronous clocks.
set reset_ports   [get_ports {core_rst_n ring_rst_n}]
set reset_sources [get_cells -hierarchical {*u_core_reset_sync/reset_out* *u_ring_reset_sync/reset_out*}]
set reset_bridges [get_cells -hierarchical {*u_core_reset_to_ring/meta* *u_ring_reset_to_core/meta*}]
set fifo_words    [get_cells -hierarchical *u_ring_fifo*entry*]
set core_side     [get_cells -hierarchical {*u_write_pointer_sync*meta* *u_drop_sync*meta*}]
set ring_side     [get_cells -hierarchical *u_read_pointer_sync*meta*]

# Reset inputs are asynchronous and reach only the reset synchronizers
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# Reset inputs have no hold requirement
set_false_path -hold -from $reset_ports

# Each synchronized reset enters a two-flop synchronizer of the other domain
set_max_delay -ignore_clock_latency $core_period -from $reset_sources -to $reset_bridges
# Reset passage, asynchronous, no hold requirement
set_false_path -hold -from $reset_sources -to $reset_bridges

# FIFO words are read on core_clk only after the Gray write pointer has passed its synchronizer
set_max_delay -ignore_clock_latency $core_period -from $fifo_words -to [get_clocks core_clk]
# FIFO words, asynchronous, no hold requirement
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# Gray write pointer and drop flag into their core_clk synchronizers
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to $core_side
# Core side synchronizer inputs, asynchronous, no hold requirement
set_false_path -hold -from [get_clocks ring_clk] -to $core_side

# Gray read pointer into its ring_clk synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $ring_side
# Ring side synchronizer inputs, asynchronous, no hold requirement
set_false_path -hold -from [get_clocks core_clk] -to $ring_side
