# ============================================================================
# shift.sdc  Scan shift mode constraints of the sector matcher
# ============================================================================

# Times in ps, capacitance in fF (ASAP7 library units)

set core_period  891
set shift_period 10000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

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

# scan_en is high through the shift, which selects SI at every scan flop and
# opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

# Every port takes 40% of the shift period, as the ring ports do in func.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set port_budget  [expr {0.4 * $shift_period}]

set core_inputs  [get_ports {trk_* mu_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {res_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max $port_budget $core_inputs
set_input_delay  {*}$core_outside -min 0            $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0            $core_outputs

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_* scan_in[7]}]
set ring_outputs [get_ports {ring_out_* scan_out[7]}]
set_input_delay  {*}$ring_outside -max $port_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_inputs
set_output_delay {*}$ring_outside -max $port_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0            $ring_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs and clock domain crossings
# ----------------------------------------------------------------------------

# The crossings keep their functional bound of one core_clk period in
# shift. Hold has no meaning between the two asynchronous clocks, and no
# scan chain crosses between them.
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
