.. ===========================================================================
.. power_ratio.rst  Idle to full-load power on the placed netlist
.. ===========================================================================

================================================
Run Record: Idle to Full-Load Power at Placement
================================================

1. Run
======

The ratio was taken on the netlist of ``build/matcher/placed.odb`` with the
command below.

.. code-block:: text

   make power-ratio

The netlist is written from the database by OpenROAD and built with the
testbench by Verilator, with cell models from the TT Liberty and the
project's SRAM and clock gate models. ``tests/power/trace_window.cpp``
replaces Verilator's own main, so that ``--trace-vcd`` on the command line
writes one time window of the run without a change to the testbench. The
``+test=workload`` run is made three times: once untraced for its FIGURE
lines, then once for each window. All three ended with BENCH PASS and the
same figures as on the RTL (pair_cycles 6.92, muon_latency_cycles 34).

The windows are given below.

===========  =============  ===========  ======
Window       Start (ns)     End (ns)     Cycles
===========  =============  ===========  ======
Full load    6238.891       7286.707     1176
Idle         7379.371       7928.227     616
===========  =============  ===========  ======

``tests/power/power_ratio.tcl`` reads each VCD with ``read_vcd -scope
TOP/matcher_tb/dut`` and runs ``report_power`` at TT (0.7 V, 25 C), as
sign-off does. All 266,224 pins were annotated from the VCD in both
windows. Parasitics are estimated from placement, and the clocks are ideal
because no clock tree exists yet. The SRAMs are left out. Standard-cell
power is the sum of the sequential, combinational and clock groups of the
report, plus the switching power of the two clock nets that the clock ports
drive directly.

2. Result
=========

The check fails. The idle window draws 15.71% of the full-load power,
against the specification's limit of 15%. The figures are given below in
mW.

==================================  =========  ========
Group                               Full load  Idle
==================================  =========  ========
Sequential                          6.5251     2.4549
Combinational                       17.4017    0.6413
Clock (the eight clock gates)       0.3134     0.0034
Clock nets driven by ports          0.8413     0.8413
Standard cells                      25.0816    3.9409
SRAMs (left out)                    37.3035    37.2864
==================================  =========  ========

.. code-block:: text

   clock net     core_clk    1518.3 fF    0.8350 mW
   clock net     ring_clk     322.6 fF    0.0063 mW
   ratio without clock nets   12.79 %
   idle / full                15.71 % (limit 15 %)
   POWER RATIO FAIL

3. Clock Nets
=============

Before clock tree synthesis the core_clk port drives 1,689 pins directly,
the free-branch flops, the clock gates and the SRAM clock pins.
``report_power`` charges the switching of that net to no cell, because its
driver is a port. The script adds it, at C x V^2 x f with the net's pin
capacitance and a Steiner wire estimate, to both windows, because the
tree's buffers will carry that load once the tree is built. The table below
shows the ratio with and without the term, on this database and on an
earlier placed database of the same block (``build/flow_records``).

===============================  ==============  ===============
Database                         report_power    With clock nets
===============================  ==============  ===============
Earlier placed database          12.83%          15.78%
``build/matcher/placed.odb``     12.79%          15.71%
===============================  ==============  ===============

The term is a lower bound for the tree, because it leaves out the buffers'
internal power and the upper levels of the tree. The ratio is therefore
expected to rise after clock tree synthesis, not fall.

4. Idle Power by Unit
=====================

A ``report_power -instances`` over all cells, summed by top-level unit,
shows where the idle power goes. The free branch carries most of it. The
largest units are given below in mW.

===============================  ======  =========
Unit                             Idle    Full load
===============================  ======  =========
u_track_input                    0.7451  0.6978
u_refit/u_coefficient_store      0.4932  1.0880
u_muon_queue                     0.3936  0.4959
u_config_registers               0.2491  0.2491
u_refit/u_pair_sequencer         0.2392  0.3454
u_refit/u_operand_network        0.2281  2.6148
u_refit/u_result_select          0.2212  0.3342
u_refit/g_lane (12 lanes)        0.1531  12.5442
===============================  ======  =========

Note that u_config_registers draws the same power in both windows, and
that u_operand_network draws 0.23 mW in the idle window although its
branch is gated. No design change was made here.

5. Not Checked
==============

For the placed netlist no clock tree, hold buffer or routing existed, so
its figure rests on estimated parasitics and ideal clocks, and the gated
clock nets have no wire capacitance. In one trial session the clock nets were given their wire
estimate before the same VCDs were read, and the ratio came out at 13.21%
without and 16.21% with the port-driven nets, so the verdict does not
depend on that choice. Section 6 gives the routed netlist. Only TT was run. The SRAM figures rest
on the typical-only views and are estimates, and they are not part of the
ratio.

6. Routed Netlist
=================

``make power-ratio`` was run again on the first routed database
(``build/matcher/final.odb``), with parasitics extracted from its wires and
the clock tree in place. The workload passed on that netlist as before. The
powers at TT are given below (standard cells, mW).

===========  ============  ==========  =========  ========
Window       Sequential    Combin.     Clock      Total
===========  ============  ==========  =========  ========
Full load    10.33         14.82       9.20       34.36
Idle         2.39          0.64        2.81       5.84
===========  ============  ==========  =========  ========

The ratio is 17.0%, above the 15% limit and above the 15.7% of the placed
netlist, because the clock tree of the free branch and the gate drivers
now draw power in the idle window too. The ratio must be met by gating
more of the free branch in the RTL.

7. Parasitics Not Read
======================

The script of section 6 called ``extract_parasitics`` and then read power
without reading the extraction back as SPEF. OpenSTA sees OpenRCX's result
only through ``read_spef``, so the figures of section 6 carry pin
capacitance but no wire capacitance. This was found when the same call in
the skew script gave a clock net 0 fF of wire, and 5.5 fF once the SPEF was
written and read back. Both scripts now write and read the SPEF. The 17.0%
of section 6 is therefore not a measurement on extracted parasitics, and
the routed netlist of that run was not measured again.

8. Second Pass
==============

After the gating change of commit 6aa18a6, ``make power-ratio`` was run on
the final database of the second pass (``runs/second_pass.rst``, commit
09d52bf), with the extraction read back as SPEF and the clock tree in
place. The workload passed on that netlist with the RTL's figures
(pair_cycles 6.92, muon_latency_cycles 34). The powers at TT are given
below (standard cells, mW).

===========  ============  ==========  =========  ========
Window       Sequential    Combin.     Clock      Total
===========  ============  ==========  =========  ========
Full load    10.38         17.78       10.26      38.42
Idle         1.47          0.78        2.12       4.37
===========  ============  ==========  =========  ========

.. code-block:: text

   idle / full                11.36 % (limit 15 %)
   POWER RATIO PASS

The check passes with 3.6 points to spare. Against section 6, the idle
sequential power fell from 2.39 to 1.47 mW and the idle clock power from
2.81 to 2.12 mW, although section 6 lacked wire capacitance and this run
has it. Only TT was run, and the SRAMs are left out as before.
