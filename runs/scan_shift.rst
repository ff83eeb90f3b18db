.. ===========================================================================
.. scan_shift.rst  Scan shift simulation on the placed netlist
.. ===========================================================================

============================================
Run Record: Scan Shift on the Placed Netlist
============================================

1. Run
======

The netlist was written from ``build/matcher/placed.odb`` of ``make place``
and simulated in shift mode with Verilator. The commands were as follows.

.. code-block:: text

   make scan-sim
   make scan-sim-fault

``tests/scan/write_netlist.tcl`` writes the netlist with OpenROAD
``write_verilog`` after removing the 4,225 tap cells, which have no signal
pin. The standard cells are modelled from the TT Liberty of all three
threshold voltages by Yosys ``read_liberty``, because the kit's Verilog
models use UDPs. The clock gate is the hand-written model in
``tests/models``, and the SRAMs use the project's own models. The netlist
is compiled at ``-O0``, which took 1 min 50 s on two threads, and the shift
itself ran in under a second.

``tests/scan/trace_chains.py`` traces each chain from ``scan_out[i]`` back
through the QN to SI links, buffers and inverters to ``scan_in[i]``. It
fails if a chain does not reach its scan input, if a scan flop lies on no
chain or on two, if a chain mixes clocks or has the wrong one, or if the
core_clk chains differ by more than one flop. The bench
``tests/scan/scan_shift_tb.sv`` holds ``scan_en`` high, runs both clocks at
10 ns and drives a separate pseudo-random sequence into each chain for the
longest chain plus 256 cycles. At each scan output it compares every bit
after the chain has filled against the bit sent one chain length earlier,
inverted when the traced chain holds an odd number of inversions.

2. Result
=========

Every chain carried the pattern with its traced length and polarity. The
results are given below.

=====  ========  =====  =========  =============  ======  ======
Chain  Clock     Flops  Polarity   Bits compared  Errors  Result
=====  ========  =====  =========  =============  ======  ======
0      core_clk  987    inverted   257            0       pass
1      core_clk  987    inverted   257            0       pass
2      core_clk  988    true       256            0       pass
3      core_clk  987    inverted   257            0       pass
4      core_clk  988    true       256            0       pass
5      core_clk  987    inverted   257            0       pass
6      core_clk  988    true       256            0       pass
7      ring_clk  475    inverted   769            0       pass
=====  ========  =====  =========  =============  ======  ======

All 7,387 scan flops lie on exactly one chain, and no chain holds a buffer
or an inverter between its flops at this stage. The lengths agree with
those that the stitch hook printed during placement (``FLW-0952``).

3. Broken Chain
===============

``tests/scan/cut_chain.py`` copied the netlist and tied the SI pin of the
middle flop of chain 3 low.

.. code-block:: text

   cut_chain: chain 3 cut at u_refit/g_lane[5].u_mac_lane/carry_save[74]$_DFF_P_, flop 493 of 987

The trace rejected the copy.

.. code-block:: text

   trace_chains: ERROR chain 3 broken after 494 flops from scan_out: u_refit/g_lane[5].u_mac_lane/carry_save[74]$_DFF_P_ has a constant or unconnected input on the chain
   trace_chains: ERROR 493 scan flops lie on no chain, first u_config_registers/eta_threshold[108]$_SDFFE_PP0P_
   trace_chains: ERROR core chain lengths 494 to 988 differ by more than one
   TRACE FAIL

The copy was then simulated with the chain lengths of the intact netlist,
so that the shift itself had to find the fault. Chain 3 failed and the
other seven passed.

.. code-block:: text

   chain 3   987 flops  inverted  257 bits compared  127 errors
   ERROR chain 3: the pattern never arrives at scan_out[3]
   SCAN FAIL

The results on both netlists are compared below.

===================  ==================  ==================
Check                Intact netlist      Chain 3 cut
===================  ==================  ==================
Trace                pass                fail (chain 3)
Shift, chain 3       0 errors            127 of 257 bits
Shift, other chains  0 errors            0 errors
===================  ==================  ==================

4. Not Checked
==============

The runs above used the placed netlist, and section 5 the final one. The
simulation has no delays and
two logic states, so it shows the connectivity and polarity of the chains
and not the timing of the shift paths, which sign-off times in the shift
mode. Capture with ``scan_en`` low was not simulated. A swap of two chain
links was not tried, only the cut above.

5. Final Netlist
================

``make scan-sim`` was run again on the netlist of the first routed database
(``build/matcher/final.odb``). The trace and the shift passed on all eight
chains with the same lengths and polarities as on the placed netlist, and
no bit was wrong.

6. Second Pass and the Gate Fault
=================================

``make scan-sim`` was run on the final database of the second pass (commit
09d52bf). All eight chains passed with no wrong bit. The chains are given
below.

=====  =====  =========  ==============
Chain  Flops  Polarity   Bits compared
=====  =====  =========  ==============
0      991    inverted   257
1      992    true       256
2      991    inverted   257
3      992    true       256
4      991    inverted   257
5      992    true       256
6      992    true       256
7      475    inverted   773
=====  =====  =========  ==============

``make scan-sim-fault`` now also runs ``tests/scan/fault_gate.sh``, which
ties the SE pin of ``u_queue_gate/u_icg`` low in a copy of the netlist. The
gate then follows its enable flop, which holds whatever bit the chain
shifts through it, and the shift fails on the four chains that pass the
queue branch.

.. code-block:: text

   ERROR chain 1: the pattern never arrives at scan_out[1]
   ERROR chain 2: the pattern never arrives at scan_out[2]
   ERROR chain 3: the pattern never arrives at scan_out[3]
   ERROR chain 4: the pattern never arrives at scan_out[4]
   scan_fault: the shift rejected the netlist with the test enable of u_queue_gate/u_icg low

This is the netlist-level counterpart of the one mutant that the testbench
does not catch (a gate's test enable inverted), which changes no port value
in functional operation.
