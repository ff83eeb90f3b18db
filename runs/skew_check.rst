.. ===========================================================================
.. skew_check.rst  core_clk skew script and its fault run
.. ===========================================================================

====================================
Run Record: core_clk Skew Check
====================================

1. Check
========

``make check-skew`` runs ``tests/flow/clock_skew.tcl`` once for each mode
(func, shift) and corner (SS, FF) in a fresh OpenROAD session, because
OpenSTA gives a pin's arrival as the worst over all loaded corners. The
sinks are every clock pin below the core_clk port, found by walking the
netlist through buffers, inverters and clock gates. The 12 SRAM clock pins
must be among them, and a tree builder's dummy load is not a sink. Skew is
the spread of the latest rising arrival over the sinks and must be at most
80 ps (``SKEW_LIMIT_PS``). Parasitics are extracted from the routed wires by
OpenRCX with the kit's rules, or estimated from the placement with
``SKEW_PARASITICS=placement`` on a database from the clock tree stage.

In shift mode ``scan_en`` holds every gate's SE high, and OpenSTA then
passes no rising edge through the gate, so every gated sink would have no
arrival. The script lifts the case on ``scan_en`` in shift mode, which
leaves the clock network as it is in shift. A sink without an arrival
fails the check.

2. Results
==========

The check was run on the final database (``make check-skew``, the four
sessions started side by side with two threads each). The results are given
below.

======  ======  =========  ==========================================  ==============
Mode    Corner  Skew (ps)  Latest sink                                 Earliest sink
======  ======  =========  ==========================================  ==============
func    SS      59.0       u_refit/u_operand_network/operand_q[19]     u_track0 wclk
func    FF      32.0       u_refit/g_lane[1] running[9]                u_track0 wclk
shift   SS      59.0       u_refit/u_operand_network/operand_q[19]     u_track0 wclk
shift   FF      32.0       u_refit/g_lane[1] running[9]                u_track0 wclk
======  ======  =========  ==========================================  ==============

Shift mode gives the same figures as func, because the modes differ in
the period and in ``scan_en`` only, and the case on ``scan_en`` is lifted.
With the extracted parasitics the arrivals at SS lie between 201.2 and
260.2 ps, against 300 to 383 ps with placement parasitics after the clock
tree, and the regfile write clock is now the earliest sink.

3. Fault Run
============

``make check-skew-fault`` writes a copy of the database in which the first
scan flop on the free branch is clocked through eight BUFx2 cells, and
expects the check to fail on it. It was run on the clock tree database of
run 5 with the SRAM clock trim applied, with placement parasitics.

.. code-block:: text

   make check-skew-fault THREADS=1 SKEW_DB=<run 5 with trim> SKEW_PARASITICS=placement

   delay_clock_sink: u_config_registers/cot_window\[0\]$_SDFFE_PP0P_/CLK behind eight buffers
   clock_skew: func  slow skew  194.3 ps, latest   494.8 ps u_config_registers/cot_window\[0\]$_SDFFE_PP0P_/CLK, earliest   300.5 ps u_track_buffer/u_track3/u_ram/wclk
   clock_skew: FAIL core_clk skew exceeds 80 ps in func at slow (194.3 ps)
   check-skew rejected the delayed sink

The same database without the fault gave 74.9 ps at SS and 66.7 ps at FF
in func mode. The fault run was repeated on the final database with
extracted parasitics.

.. code-block:: text

   make check-skew-fault THREADS=2

   clock_skew: func  slow skew  194.5 ps, latest   395.6 ps u_config_registers/cot_window\[0\]$_SDFFE_PP0P_/CLK, earliest   201.2 ps u_track_buffer/u_track0/u_ram/wclk
   clock_skew: FAIL core_clk skew exceeds 80 ps in func at slow (194.5 ps)
   check-skew rejected the delayed sink

4. Not Checked
==============

The skew is the spread of the latest rising arrivals with the 5% OCV
derates applied to every sink alike. Early against late arrivals and the
falling edge are not compared.

5. Correction
=============

The runs of section 2 extracted the parasitics with ``extract_parasitics``
and did not read them back. OpenSTA sees OpenRCX's result only through
``read_spef``, so those figures carry no wire delay. The script now writes
the extraction as SPEF and reads it back, and the same final database was
checked again (``make check-skew SKEW_DB=<first routed database>``). The
corrected figures are given below. The check still passes on that
database, with 2.5 ps to spare at SS.

======  ======  =========  ==========================================  ================
Mode    Corner  Skew (ps)  Latest sink                                 Earliest sink
======  ======  =========  ==========================================  ================
func    SS      77.5       u_track_input/port_data[55]                 u_track3 rclk
func    FF      71.1       u_track_input/port_data[55]                 u_linearize
                                                                       product_sum[98]
shift   SS      77.5       u_track_input/port_data[55]                 u_track3 rclk
shift   FF      71.1       u_track_input/port_data[55]                 u_linearize
                                                                       product_sum[98]
======  ======  =========  ==========================================  ================

The fault runs of section 3 still stand, because a sink behind eight extra
buffers exceeds the limit with or without wire delay, but their figures
also lack wire delay.
