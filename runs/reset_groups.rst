.. ===========================================================================
.. reset_groups.rst  Reset falls against registers read together
.. ===========================================================================

==================================================
Run Record: Reset Falls Against Register Groups
==================================================

1. Cause
========

Up to release 1.2 both reset synchronizers set their output register
without a clock, while every other register takes its reset through its
own logic. A reset that fell shortly before an edge therefore reached
some registers of a group in time for that edge and others not. Where the
group is read by something that the reset does not clear, the mix got
out. Three such groups were found: the coefficient SRAM input registers
(read by the SRAM), the ring output register (read by the next sector)
and the result port register (read by the trigger). The rules broken are
those of "Cooper-MTM Sector Matcher: Interface", sections 9, 10.2 and 12.

2. Fix
======

Commit 5501c33 leaves the first synchronizer stage set without a clock
and makes the output register a plain flop. Each domain's reset then
changes only at a clock edge, and every register sees it at the same edge
on a timed path. The ring and result ports are the register outputs
gated by the synchronized reset, so they are low from the first edge of a
reset. Every delay added below lies on a path from one register to another
of the same domain, so the constraints hold it to the clock period less
the 27 ps setup uncertainty and to nothing more.

3. Test
=======

``tests/reset_groups/run.sh`` synthesizes the RTL into Yosys generic gates
with the recipe of the reset passage sweep (20 ps per gate, flops without
delay) and simulates in Icarus with core_clk at 891 ps and ring_clk at
24.95 ns. A reference trial without a reset finds the named edge and keeps
the ports at every edge. The reset of the swept domain then falls 0 to
300 ps before that edge in 5 ps steps, with 1 ps steps between two steps
that differ, and stays low for 120 ns. The sweeps are given below.

===========  ==================================  ==================================
Sweep        Stimulus and named edge             Check
===========  ==================================  ==================================
coef_write   One muon (loads the row address     No SRAM row but SRAM 3 row 200
             register), a schedule frame, a      changes, and that row is the new
             coefficient frame to SRAM 3 row     word or unchanged. Any SRAM write
             200. Core reset before the edge     with unknown address bits fails.
             that raises the SRAM 3 strobe
             register.
ring_word    Coefficient frame with hop 1 to     From the first edge after the
             SRAM 1 row 100, data words          fall the ring port is the
             0xffff. Ring reset before the       reference word or zero, and zero
             edge that forwards the fourth       from the second edge while the
             data word.                          reset is held. A second sector on
                                                 the ring output may write its
                                                 SRAM 1 row 100 only with all ones.
record_beat  Muon of crossing 255 with two       The result port is the reference
             stations (first beat                beat or zero from the first edge,
             0x00003fc00000ffff), core reset     zero from the second edge while
             before the edge that drives it.     held, and res_data is zero while
             A second set takes a matched        res_valid is low.
             muon and the edge of its second
             beat.
===========  ==================================  ==================================

The added delays are listed below, with the longest unit-delay arrival at
a delayed register that ``add_delays.py`` computes for each netlist.

===========  ======================================  ================  =========
Sweep        Delay                                   Arrival           Limit
                                                     (5501c33 / 1.2)
===========  ======================================  ================  =========
coef_write   200 ps on the reset into the private    420 / 380 ps      864 ps
             reset gate of ``enable_q[3]``, 40 ps
             on the D inputs of ``enable_q`` and
             ``write_q``
ring_word    40 ps on the D input of the ring        80 / 80 ps        24,923 ps
             output valid register
record_beat  40 ps on the D input of the result      120 / 120 ps      864 ps
             valid register
===========  ======================================  ================  =========

The script delays the reset only at gates whose outputs reach nothing but
the named registers. In this netlist that is the gate of ``enable_q[3]``
alone. The gate of ``enable_q[0]`` to ``[2]`` is shared with
``access_active`` of the pair sequencer, and ``write_q`` takes its reset
through the command decode only. The script fails if a named register
matches no flop or several, if no private reset gate is found, or if an
arrival reaches the limit. It was seen to fail for each of the three.

4. Results
==========

The same sweeps ran on the tree of 5501c33 and on a copy with
``tests/faults/reset_groups_async.patch``, which puts back the release 1.2
``reset_sync``, ``ring_node`` and ``result_select``. The release 1.2
netlist was also simulated once without the added delays. The results are
given below.

===================  ===============================  ====================================  ======================
Sweep                Release 1.2, netlist as          Release 1.2, added delays             5501c33, added delays
                     synthesized
===================  ===============================  ====================================  ======================
coef_write           pass                             FAIL at 141 to 199 ps: SRAM 3 row     pass at 61 offsets,
                                                      196 (to 164 ps) or row 5 written      row 200 written
                                                      with 0xfedcba9876543210
ring_word            FAIL at 40 to 59 ps: valid 0     FAIL at 60 to 79 ps: valid 1 with     pass at 61 offsets
                     with data 0xffff                 data 0, and the next sector's
                                                      SRAM 1 row 100 becomes
                                                      0x0000ffffffffffff
record_beat, first   FAIL at 60 to 79 ps: res_valid   FAIL at 80 to 99 ps: res_valid 1      pass at 61 offsets
                     0 with 0x00003fc00000ffff        with res_data 0
record_beat, second  FAIL at 40 to 79 ps: res_valid   FAIL at 60 to 79 ps: second beat      pass at 61 offsets
                     0 with the second beat, mixed    0x0007e998000002cf, reference
                     from 60 ps                       0x003fe998000002cf
===================  ===============================  ====================================  ======================

Some lines of the release 1.2 run with the delays are given below.

.. code-block:: text

   coef_write  offset 165 ps  FAIL  sram 3 row 5 is fedcba9876543210, was 5a0300050f0f3c3c (1 problems)
   record_beat first  offset  80 ps  FAIL  port after core edge 296 is 1 0000000000000000, expected 1 00003fc00000ffff or zero (1 problems)
   SWEEP coef_write FAIL 19 of 69 offsets fail, 141 to 199 ps
   SWEEP ring_word FAIL 8 of 69 offsets fail, 60 to 79 ps
   SWEEP record_beat FAIL first: 8 of 69 offsets fail, 80 to 99 ps; second: 8 of 69 offsets fail, 60 to 79 ps
   RESET GROUPS FAIL

On 5501c33 the ports were zero after the first edge at every offset
above 0 ps. At 0 ps the fall and the edge coincide, the simulator took
the edge first, and the reset asserted one edge later. A run took 4.6 to
6.3 minutes at two processes on this machine.

With the patch of ``make reset-passage-fault`` the reset passage sweep
passed once 5501c33 had landed. The patch restored the old passages, but
each domain's reset now rose only at an edge of its own clock. The patch
now also puts back the release 1.1 ``reset_sync``, and the target again
ends on ``PASSAGE FAIL`` (schedule row 3 written at 60 to 130 ps).

5. Not checked
==============

The flops have no setup, hold or clock-to-output time, so a fall inside
the setup window is not modelled. Only one phase between the two clocks
was tried, and the resets were swept alone, not together or in scan
shift. Other groups that an SRAM reads, such as the track buffer's write
port, were not swept. The first matched record after power-up carries
unknown bits in this four-state netlist, so the second record set sends a
first pair and is checked after its record. The cause of those bits was
not looked into. The routed netlist with extracted delays was not
simulated.
