.. ===========================================================================
.. closure.rst  Grid, register check, outline, hold margin and mutant
.. ===========================================================================

==========================================
Run Record: Closure of the Sector Matcher
==========================================

1. Static IR Drop
=================

1.1 Finding
-----------

The whole sign-off run on the second-pass database (commit 09d52bf) held
the drop above the 3% limit on both rails at the west regfile
``u_track_buffer/u_track2``:

.. code-block:: text

   fail drop/VSS: 3.5057 % (at most 3), 24.5 mV at u_track_buffer/u_track2/u_ram (18.004, 159.12)
   fail drop/VDD: 3.4061 % (at most 3), 23.8 mV at u_track_buffer/u_track2/u_ram (18.004, 159.504)

The sign-off command counts each macro at its Liberty's own power plus
the locked 2 mW. In that run a regfile was 8.17 mW (6.17 plus 2) and an
SRAM 5.15 mW (3.15 plus 2), read from the power figures that the IR step
was given. An earlier note gave 12.3 mW a regfile, which was wrong. Both
counts lie above the 2 mW a macro of the requirements, so a drop met under
the sign-off count is met under the requirements' count.

1.2 Cause
---------

The currents of ``ir/VSS.current.csv`` were summed by via layer over the
outline of ``u_track2`` (x 13.8 to 22.2 um, y 142.5 to 176.2 um). The
regfile's 11.7 mA entered the grid through 44 M4 to M5 vias of a single
M5 strap, at up to 0.64 mA a cut, and left M5 through 7 vias to M6 at up
to 2.3 mA each:

.. code-block:: text

   M4-M5 vias   44  sum 11.67 mA  max 0.644 mA
   M5-M6 vias    7  sum 11.70 mA  max 2.318 mA
   M6-M7 vias    7  sum  6.38 mA  max 1.749 mA
   M7-M8 vias   12  sum  5.22 mA  max 1.079 mA

The core M5 straps had a 5.4 um pitch, so each 8.36 um regfile was
crossed by one strap of each net. The regfile's 45 M4 power stripes span
its whole width, so more straps could take the current. Above M7 the M8
mesh had a 21.6 um pitch, and its last strap lay 17 um below the core's
top edge, where the upper regfiles and the clock buffers beside them
stand. The next worst cells after the regfiles were those buffers.

1.3 Fix
-------

The grid was changed at both places (``flow/matcher/pdn.tcl``). Each
macro gets a grid of its own with M5 straps at 1.728 um, four VDD and VSS
pairs over a regfile and nine over an SRAM, kept at least 1.2 um from the
signal pin edge. The core M6 straps still run across the macros and join
them to M7. M8 and M9 carry no signals, so both went to a 10.8 um pitch.
Three grids were tried on the second-pass database with its grid replaced
(cells, routing and power unchanged), each judged by
``signoff run --only ir`` on its own output folder:

===========================================  ==========  ==========  ==================
Grid                                         VSS drop    VDD drop    Worst instance
===========================================  ==========  ==========  ==================
Second pass (one M5 pair, M8/M9 21.6 um)     3.51%       3.41%       u_track2
A: macro M5 straps, core M6 across macros    2.76%       2.74%       u_track0
B: as A, with macro M6 cutting the core M6   3.52%       3.04%       u_track2
C: as A, with M8 and M9 at 10.8 um           1.37%       1.38%       u_track0
===========================================  ==========  ==========  ==================

Grid B cut the core M6 straps at each macro, so the regfile's current
reached the grid through one M7 strap, which was worse. Grid C was taken.
Its via currents over ``u_track2`` are given below:

.. code-block:: text

   M4-M5 vias  168  sum 11.67 mA  max 0.169 mA
   M5-M6 vias   24  sum 11.67 mA  max 0.851 mA
   M6-M7 vias    7  sum 10.13 mA  max 2.068 mA
   M7-M8 vias   36  sum 10.61 mA  max 1.232 mA
   M8-M9 vias   89  sum 10.54 mA  max 0.482 mA

The M6 to M7 vias at the regfile now carry the most current a cut. M7
carries signals, so its pitch was left at 10.8 um.

2. Register Check
=================

The second pass left ``u_refit.u_pair_sequencer.head_blocked`` unmatched
in the sign-off rtl check. ``open_last_row`` was loaded with
``open_first_row + R - 1`` at every load, so it was redundant and
synthesis removed it. From a random start state the two RTL registers can
disagree, while the netlist cannot, so the check could not prove the next
state of ``head_blocked``. The earlier pending row blamed the check, which
was wrong: the cause was in the RTL.

Commit 0a9c9b9 removes ``open_last_row`` and tests the command's row
offset from ``open_first_row`` (8 bits, wrapping) against R. Bins reach
39, so no range crosses row 255 and the interlock blocks exactly the rows
that it blocked before. The assertion that stood in for the check was
removed with the register. Commits 6239b27 and 198016e moved the row,
segment and Booth constant functions repeated in refit, mac_lane,
reduction and operand_network into ``matcher_pkg``. Both changes are
listed in the specification's RTL Freeze section. On a netlist of the new
RTL taken to the floorplan, ``rtl`` proved 7679 of 7679 registers and
``equiv`` 7418 of 7418. The signing run's figures are in section 6.

3. Outline
==========

The floorplan script derived the outline from the synthesized area in
every run. It now carries the die (177.984 x 179.280 um) and core
(173.664 x 174.960 um at a 2.16 um margin) as figures, derived once in
the specification's Outline section from the frozen netlist's area at
46%. The floorplan check holds the die and core to these figures and the
floorplan utilization to 45% to 47%. On a copy of the placed database
with the die one row taller it failed as below:

.. code-block:: text

   FAIL outline: die is 177.984 179.550 at 0.0 0.0, fixed at 177.984 179.280

The same copy is a fault of the sign-off configuration (``grown_die``).
The new RTL synthesized to 9,932.2 um2 of cells with scan flops, against
9,935.3 um2 before, which gives 45.63% at the floorplan.

4. Hold Margin
==============

Hold at FF was +3.6 ps in the second pass, after a repair at a 10 ps
margin. The repair's own figure was +10.0 ps, and +5.9 ps after the
touched nets were routed and extracted with the flow's rules, so about
6 ps were lost between the repair and sign-off. The margin of the repair
stage was raised to 18 ps (``ECO_HOLD_MARGIN``), so that sign-off keeps at
least 8 ps in both modes.

The first repair round of the signing run stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_seed_match/candidate_track\[116\]$_DFF_P_/D does not have access point

The pin belonged to a cell that the repair had not touched. A legalized
cell beside it left its access points under the old wires of other nets.
The repair stage now routes again the nets of every cell within 1 um of a
changed cell (39,767 nets in that round), and the whole block if a pin
still has no access point. The round then routed clean.

That round moved 59 port registers of ``u_track_input`` to other leaves
of the free branch, because they arrived up to 42 ps after the mean. Its
hold repair read sign-off's parasitics, in which the moved clock nets
still had their old wires, so it did not see the new ones. After routing
the flow's extraction read:

.. code-block:: text

   eco: after    setup    41.67 ps, TNS      0.00 ps, hold   -16.35 ps

The worst path ran from ``port_data[15]`` on its old leaf to the scan input
of ``port_data[19]``, whose new clock wire added 33 ps at its clock pin. Sign-off's run on that database (output ``r1``) failed hold at FF by
18.3 ps on the same path, and its clocks check failed as below, because
the moved registers hung on long new wires of one leaf:

.. code-block:: text

   fail port_skew/func/FF/core_clk: 0.064818 ns (at most 0.04455), u_track_input/port_data[73]$_DFFE_PP_/CLK at 0.2517, mean 0.1868; 41 of 278 port registers over
   fail slew/func/TT: 109.21 ps (at most 60), u_track_input/port_data[73]$_DFFE_PP_/CLK; 41 of 7418 pins over

Before the moves every port register lay within 42.2 ps of the mean by
the repair's own figure, under sign-off's 44.55 ps. The repair now moves a
port register only past 44 ps, and keeps clock nets out of the neighbour
reroute. A second round on sign-off's extraction of the first
(``make eco-again``) was tried and stopped, since it built on the moved
registers. The repair was run again from the base routed database
(``make eco-base``). It moved no port register, inserted 410 hold buffers
(2,780 new or resized cells), and stopped once more on a pin without
access:

.. code-block:: text

   [ERROR DRT-1231] Pin u_refit/g_lane\[10\].u_mac_lane/g_accumulate.running\[33\]$_DFFE_PP_/D does not have access point
   [WARNING FLW-0998] eco: detailed route stopped (DRT-1231), routing every signal net again

The fall-back routed every signal net again on the global route's guides
and finished clean. The flow's extraction then read:

.. code-block:: text

   eco: after    setup    38.24 ps, TNS      0.00 ps, hold    11.84 ps

The neighbour reroute did not prevent DRT-1231 once clock nets were left
out of it, so the cause is probably a clock wire over the pin. That was
not looked into further.

5. Clock Gate Test Enable
=========================

The mutant that inverts a clock gate's test enable survived every bench
run, because in functional operation it only keeps the gate open. The
bench run ``scan_open`` holds scan_en high over the workload and random
cases, and the records must equal the model. A second bench, built with a
watch bound to every ICG cell, checks that each gated clock follows
core_clk at every edge while scan_en is high, and fails if it finds other
than ten gates. It runs as an extra bench of the sign-off configuration,
because a bind into the design is not allowed in the main bench. With the
inverted test enable on a scratch copy, ``u_queue_gate`` was off core_clk
at 52,870 edges and the bench failed. In the sign-off mutant run of that
commit, mutant 3 was caught by ``test=scan_open``. The release run counts
the main bench only, and there the mutant still survives.

``scan_open`` first stood in the main bench list too, and three reset runs
were extended to start from a random state with ``scan_en`` held high
until the core reset had taken two edges. Sign-off's simulation of the
scan netlist of the first repair round failed all four, because there
``scan_en`` shifts every chain:

.. code-block:: text

   fail final/test=scan_open: ... res_data 0006b0084001e961 while res_valid is low at core edge 967
   fail final/test=reset_both,start=together,...: ERROR 30.848 ns  power-up  result port active during core reset

The synthesized netlist, which has no chains yet, passed them. ``scan_open``
now runs only in the extra bench, and the reset runs start from reset
again. The random start is listed as a miss in the specification's
Verification section.

The random start now keeps ``scan_en`` low and switches the RTL's
assertions off with ``$assertoff`` until the core reset has taken two
edges. Without that, the runs from a random state stopped at the first
core edges on 14 of the first 18 seeds of a direct RTL trial:

.. code-block:: text

   [1000] %Error: matcher.sv:102: Assertion failed in matcher_tb.dut: muon queue entry loads behind a closed gate
   [1000] %Error: matcher.sv:129: Assertion failed in matcher_tb.dut: configuration registers load behind a closed gate
   [1000] %Error: refit.sv:165: Assertion failed in matcher_tb.dut.u_refit: coefficient read registers load behind a closed gate

A trial with the core reset left out of the start sequence passed the
``reset_core`` and ``reset_both`` runs, because their first mid-traffic
core reset cleared the core before its records were compared. Unless the
ring reset comes last, the bench now plays ``reset_base`` whole first, and
the same trial then timed out with 0 of 44 records. Each of the three runs
names its own seed, since sign-off gives every run seed 1. On a scratch
copy of the RTL with the reset of the ring FIFO's drop flag removed, the
direct runs with seeds 2 and 3 failed on ``ring_drop`` and the one with
seed 4 passed. With seed 1 none of the three had failed. The runs went
back into the bench list, and sign-off with the current final database
read:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 341 s
   PASS  gatesim      22 of 22 items passed, 577 s
   PASS  mutants      2 of 2 items passed, 649 s

The table below compares the netlist simulation before and after.

=====================================  ====================  ====================
Run                                    Before                After
=====================================  ====================  ====================
Random start, ring then core           Fails on final        Passes on both
Random start, core then ring           Fails on final        Passes on both
Random start, together                 Fails on final        Passes on both
gatesim items                          20 of 24              22 of 22
=====================================  ====================  ====================

The core then ring order still checks only the port rules, and the
power ratio script, which builds the bench with VCD tracing, was not run
on the changed bench.

6. Operand Set Write Mutant
===========================

Control mutant 93 holds the condition of
``if (pair_write) set_info[write_pointer] <= pair_info;`` in
pair_sequencer at 1, so the set at write_pointer takes pair_info in every
cycle. It survived one function run and was set aside in another. It
cannot change a record. A set's record is read only at read_pointer while
the set is full, and a full set at write_pointer is always the set of the
running slot, whose record was copied when the slot started. linearize
writes only with pair_ready and a waiting set starts at the next slot
boundary, so at most one set waits and it is never the one at
write_pointer.

``make formal-sets`` (``tests/formal/operand_sets.sby``, abc pdr) proves
that invariant on pair_sequencer with writes only under pair_ready, and
the same proof without that condition fails, as it must. CI runs it. A
scratch build with the mutant passed all twelve bench runs and the clock
gate watch run. The condition lies inside pair_sequencer and cannot be
seen at the block's ports, so the bench has no assertion for it.

7. Signing Run
==============

``make signoff`` ran on a fresh clone of commit 47afc98 with an empty
build folder. The flow reached the routed database, and its repair stage
stopped on DRT-1231 (section 4). The repair was started again twice on the
same build, the last time with commit 90fe161
(``make signoff SIGNOFF_FLOW=eco-base``), which wrote the final database,
the views and the project's own checks. The views were then committed
(commit e624f84), and ``signoff run signoff/matcher.toml --record`` of
commit 66f4ec5 ran on that final database. The stages are given below
(setup and hold in ps, at SS and FF).

=====================  ==========  ==========  ========  ==========================
Stage                  Setup       Hold        Cells     Source
=====================  ==========  ==========  ========  ==========================
Detailed placement     +18.19                  71,260    flow report
Clock tree, repaired   +13.00      +2.71       74,585    flow report
Global route           +14.06      +8.42       75,069    flow metrics, 0 overflow
Detailed route         +35.71      -0.54       75,069    flow extraction
Repair, before         +35.71      +0.68                 sign-off SPEF
Repair, after route    +38.24      +11.84      77,849    flow extraction
Sign-off               +38.24      +10.72      77,849    sign-off, 66f4ec5
=====================  ==========  ==========  ========  ==========================

Cells count the standard cells without taps and fill. The sign-off run
ended as below:

.. code-block:: text

   SIGNOFF OPEN matcher (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, levels, record

Its figures: hold +10.7 ps at FF and +24.4 ps at SS in both modes, setup
+38.2 ps at SS and +253.8 ps in shift mode, static drop 1.37% on VSS and
1.38% on VDD, skew 63.4 ps, port register offset 40.8 ps, clock slew
28.9 ps, DRC and router violations 0, power 63.4 mW (53.3 mW of it in
the macros), die 31,909 um2, line and branch coverage 99.8% and 99.5%,
mutants 30 of 30 and 19 of 20. The rtl and ir checks, open in the second
pass, pass. The open item is the slew at FF on 18 pins in ``u_linearize``,
up to 0.3272 ns against 0.32 ns, which appeared after the full reroute of
the repair stage and is listed in ``signoff/pending``.

The project's own checks on that database gave the results below.

=========================  =====================================================
Check                      Result
=========================  =====================================================
View timing and fault run  Pass, gaps of at most 0.3 ps by group and 1.2 ps by
                           port, the damaged view rejected
Clock latency              core_clk 302.5 ps mean at SS, 192.5 ps at FF
Floorplan and scan         Pass, die and core at their fixed figures, 45.6% at
                           the floorplan, 7,410 scan flops on 8 chains
Skew                       Fail, 93.9 ps at SS in func mode against 80 ps, the
                           port registers of u_track_input latest (367.6 ps);
                           the script stopped there, so FF and shift mode were
                           not measured
SLVT share                 Pass, 22.10%
Reset four-state           Pass
Scan shift and faults      Pass
Power ratio                Not measured: the bench did not build with VCD
                           tracing in the run, and after a bench fix the
                           script stopped reading the VCD (``stoll``)
=========================  =====================================================

The skew miss was later found to come from the routed database before
the repair (section 8), not from the fall-back. The release run (``--release``) on the same database ended SIGNOFF FAIL
with 30 checks passed and electrical failed. What was not done: one ``make signoff`` from a clean checkout ending in SIGNOFF
PASS, which also needs the committed views to equal those that the same
run builds.

8. Skew, Slew and Power Ratio
=============================

8.1 Skew
--------

The skew check was run on the signing run's routed database before the
repair and on its final database, at SS in func mode. Both read the same
skew, so the repair's full reroute was not its cause:

.. code-block:: text

   clock_skew: func  slow skew   93.8 ps, latest   364.2 ps u_track_input/port_data\[49\]$_DFFE_PP_/CLK, earliest   270.4 ps u_refit/u_coefficient_store/u_coef0/u_macro/clk
   clock_skew: func  slow skew   93.9 ps, latest   367.6 ps u_track_input/port_data\[61\]$_DFFE_PP_/CLK, earliest   273.7 ps u_refit/u_coefficient_store/u_coef0/u_macro/clk

The arrivals of all 6,951 sinks on the routed database showed one
outlier. The clock pin of the coefficient SRAM ``u_coef0`` arrived at
270.4 ps, and the next sinks at 292.7 ps (``u_track3``) and 293.5 ps (the
earliest register). Without it the spread was 71.5 ps. At FF the same pin
was 9 ps ahead of the next sink (172.8 against 182.0 ps), for 76.0 ps.
The script also stopped at its first failing corner, so FF and shift mode
had not been measured.

The repair stage now puts pads (BUFx2, about 18 ps each at SS) between an
SRAM's clock buffer and the net above it when the SRAM pin arrives more
than 10 ps before the earliest register, as many as fit the gap. On the
signing run's routed database it added one pad before ``clock_sram_0``
(23.2 ps early). ``make check-skew`` now measures both modes at both
corners before it fails.

8.2 Slew
--------

The 18 pins over the slew limit at FF are loads of one net,
``u_linearize/net5774``, which a BUFx10 (``place5783``) drives to 98
pins. After the signing run's full reroute its slew at FF was 327 ps
against 320 ps. The repair stage now runs ``repair_design`` with a 10%
slew and capacitance margin after the setup repair, so that nets close to
a limit are mended before they are routed again. It found 4 nets over
the margin and buffered them. The fall-back on DRT-1231 now keeps the
clock nets' wires.

8.3 Power Ratio
---------------

The power ratio script stopped in OpenSTA's ``read_vcd`` with ``stoll``,
because the VCD window also holds the bench's real-valued variables
(periods and delays, as ``$var real``), which the reader parses as
integers. The run now removes their declarations and value changes from
both windows and fails if one is left. On the signing run's final
database the ratio then read 11.33% (limit 15%).

8.4 Result
----------

The repair stage of commit 336bfc1 was run on a copy of the signing run's
build from its routed database (``make eco THREADS=8``). It inserted 2,900
hold buffers (2,905 new or resized cells), and detailed routing finished
without DRT-1231 and with 0 violations. Sign-off's timing, clock and
electrical checks (``--only parasitics,corners,slack,clocks,electrical``)
and the project's skew check on that database gave the figures below,
against those of the signing run.

============================  ==============  ==============
Figure                        Signing run     Repair of 336bfc1
============================  ==============  ==============
Setup at SS (ps)              +38.2           +36.7
Hold at FF (ps)               +10.7           +13.4
Hold at SS (ps)               +24.4           +29.6
Sign-off skew (ps)            63.4            62.8
Port register offset (ps)     40.8            40.9
Clock slew (ps)               28.9            27.8
Slew over the limit           18 pins at FF   none
Own skew, SS func (ps)        93.9            71.4
Own skew, FF func (ps)        not measured    65.6
Own skew, shift (ps)          not measured    71.4 SS, 65.6 FF
============================  ==============  ==============

The electrical check then failed only on its pending row, which no longer
matched anything, and the row was removed. The views were written from
that database and committed with the change. The whole sign-off of these
fixes is the clean run of section 9.

9. Clean Run
============

``make signoff THREADS=8`` ran on a fresh clone of commit 336bfc1 with an
empty build folder, from 21:37 on 2026-12-24 to 00:02 on the next day,
as one command. Every stage of the flow up to the filled, routed database wrote
the same database as the signing run (the flow logs' checksums of
``5_3_fillcell`` are equal), and the repair stage wrote a final database
byte-identical to that of the test in section 8.4, so the built LEF and
Liberty equalled the committed ones. The stages are given below (setup
and hold in ps, at SS and FF).

=====================  ==========  ==========  ========  ==========================
Stage                  Setup       Hold        Cells     Source
=====================  ==========  ==========  ========  ==========================
Detailed placement     +18.19                  71,260    flow report
Clock tree, repaired   +13.00      +2.71       74,585    flow report
Global route           +14.06      +8.42       75,069    flow metrics, 0 overflow
Detailed route         +35.71      -0.54       75,069    flow extraction
Repair, before         +35.71      +0.68                 sign-off SPEF
Repair, after route    +36.69      +14.89      77,974    flow extraction
Sign-off               +36.69      +13.37      77,974    sign-off, clean run
=====================  ==========  ==========  ========  ==========================

The sign-off run ended as below:

.. code-block:: text

   SIGNOFF PASS matcher: 30 passed; not applicable: frozen, antenna, levels, record

Its figures: hold +13.4 ps at FF and +29.6 ps at SS in both modes, setup
+36.7 ps at SS and +262.4 ps in shift mode, static drop 1.37% on VSS and
1.38% on VDD, skew 62.8 ps, port register offset 40.9 ps, clock slew
27.8 ps, worst cell slew 0.3055 ns at FF against 0.32 ns, DRC and router
violations 0, power 63.4 mW (53.3 mW of it in the macros), die
31,909 um2, line and branch coverage 99.8% and 99.5%, mutants 30 of 30
and 19 of 20. The project's own checks in the same run gave the results
below.

=========================  =====================================================
Check                      Result
=========================  =====================================================
View timing and fault run  Pass, gaps of at most 0.3 ps by group and 1.1 ps by
                           port, the damaged view rejected
Clock latency              core_clk 298.6 ps mean at SS, 189.4 ps at FF
Floorplan and scan         Pass, 45.57% at the floorplan, 7,410 scan flops on
                           8 chains
Skew                       Pass, 71.4 ps at SS and 65.6 ps at FF in both modes
SLVT share                 Pass, 22.07%
Reset four-state           Pass
Scan shift and faults      Pass, 8 chains traced and shifted without error, the
                           cut chain and the low test enable rejected
Power ratio                Pass, 11.33% at TT (38.42 mW full load, 4.35 mW
                           idle)
=========================  =====================================================


The whole run ended with 14 of 14 steps passed.

10. Release Run
===============

After the clean run, the bench was changed so that the three reset runs
start from a random state (section 5), the power ratio script was given
SS, and the clean run's figures were recorded. ``signoff run
signoff/matcher.toml --release`` of commit 6377390 then ran on the clean
run's final database and ended as below:

.. code-block:: text

   SIGNOFF PASS matcher: 31 passed; not applicable: frozen, antenna, levels

Its ``record`` check found the run's figures within 2% of the clean run's.
At release only the main bench counts, so mutant 3 (the clock gate test
enable, caught by the extra bench) survives there, for 29 of 30 mutants
and 19 of 20 in the control logic, above the bars of 26 and 14. Coverage
was 99.8% of lines and 99.5% of branches.


11. Rebuild Elsewhere
=====================

11.1 The Rebuild
----------------

Release 1.0 was rebuilt from a clean clone of commit 3206c21 on another
machine of the same kind, ``build/`` a link to an empty folder outside the
checkout, with ``make signoff THREADS=8`` as one command (170 minutes).
Every own script passed, and the sign-off run ended SIGNOFF FAIL with 29
passed, on ``rebuilt``:

.. code-block:: text

   fail views/matcher_ss.lib: 427 entries differ from build/handoff/matcher_ss.lib: matcher/mu_valid/timing/rise_constraint/values (63.77853 against 60.93031), ...
   fail views/matcher_ff.lib: 234 entries differ from build/handoff/matcher_ff.lib: matcher/mu_valid/timing/rise_constraint/values (23.51678 against 20.44144), ...

Its figures against the clean run of section 9:

=================================================  ==================  ==================
Stage                                              Clean run           Rebuild
=================================================  ==================  ==================
Detailed placement, setup                          +18.19 ps           +18.19 ps
Global route, setup / hold                         +14.06 / +8.42 ps   +14.06 / +8.42 ps
Detailed route, flow extraction, setup / hold      +35.71 / -0.54 ps   +35.69 / -0.55 ps
Repair, before (sign-off SPEF)                     +35.71 / +0.68 ps   +35.69 / +0.64 ps
Repair, new or resized cells                       2,905               2,912
Repair, detailed route                             no DRT-1231         DRT-1231, fall-back
After repair, flow extraction                      +36.69 / +14.89 ps  +33.22 / +13.26 ps
Sign-off setup SS / hold FF                        +36.7 / +13.4 ps    +33.2 / +14.0 ps
Wire length (sign-off)                             403,651 um          403,188 um
=================================================  ==================  ==================

11.2 Where the Runs Part
------------------------

The flow logs print each stage database's sha1. The clean run's and the
rebuild's are equal through ``2_4_floorplan_pdn`` and differ from
``3_1_place_gp_skip_io`` on (``18192695f3f94c7f4f5c`` against
``969dcaf1b76c03481bfc``), the global placement without pins, whose hook
stitches the scan chains.

On this machine, ``make floorplan`` of commit 3206c21 in a build folder
under another path, then that stage, wrote ``969dcaf1b76c03481bfc``, the
rebuild's checksum. Its log equalled the clean run's line by line but for
the times, every iteration of the global placement included. The stage
run again on copies of the same floorplan in two more folders (one with
the clean run's floorplan SDC, whose derates stand in another order) gave
``18192695f3f94c7f4f5c``, the clean run's.
That build, continued with the scripts of 3206c21, wrote the rebuild's
checksums at ``3_2_place_iop``, ``3_3_place_gp``, ``3_5_place_dp`` and
``4_1_cts``, and its detailed route ended with the rebuild's 402,175 um
of wire and 776,235 vias. So the departure is no property of the other
machine: the stage gives one of two databases from run to run.

A dump of both databases of the stage (each instance's name, master,
place, orientation and status, each net's pins in order, each pin's
shapes) was equal. 40 bytes of the 44.7 MB file differed, in five places,
each an exchange of object ids. The stage's hook removed the tie cells
of the eight ``scan_out`` ports once the chains were stitched, in the
order that ``lsort -unique`` gave their nets' Tcl handles. A handle is a
SWIG string of the object's address, such as
``_0000db4ff8550000_p_odb__dbNet``, and the address changes from run to
run, since the process's memory layout is randomized. Six runs of a
script that sorts the same eight handles gave two orders:

.. code-block:: text

   tie nets 8, destroyed in order: {scan_out[3]} {scan_out[5]} {scan_out[7]} {scan_out[1]} {scan_out[4]} {scan_out[6]} {scan_out[0]} {scan_out[2]}
   tie nets 8, destroyed in order: {scan_out[1]} {scan_out[3]} {scan_out[5]} {scan_out[7]} {scan_out[0]} {scan_out[2]} {scan_out[4]} {scan_out[6]}

The order of removal decides which object ids are free, and the later
stages give those ids to their new buffers, which changes the order in
which placement, the tree builder, the router and the repairs meet the
objects. The hook now removes the tie nets in the order of their names.
Three runs of the stage with that change, each in a folder of its own,
wrote ``b134b071d80d18511b0e``.

The global route stage showed a second, smaller difference. Its database
differed between the signing run and the clean run while every later
stage was equal. Of two such databases, the dumps above and the dumps of
every net's routing guides, every pin's preferred access points, every
instance's access pattern and every module's instances were equal. The
files differ in one list of object ids, 824 entries against 821: the
same ids, three repeated in the longer list, which are ids of the input
pins of hold buffers that the stage's repair inserted. Pin access alone,
run twice on the clock tree database, wrote equal databases. Which
structure holds the list was not found. In the build of the rebuild's
kind the detailed route database also differed in its checksum from the
rebuild's, with equal wire length and vias. The stage fingerprints
(section 11.3) therefore pass checksums that differ alone, where every
figure and the final database are equal, and list them as a note.

11.3 Stage Fingerprints
-----------------------

``runs/fingerprints.csv`` holds the fingerprints of every stage of the
signing run of release 1.0.1: the sha1 of the stage's database (the first
20 digits, as the flow's logs print them), its cells, wire length and
vias, and the worst setup and hold slack at the flow's own parasitics,
where the flow's metrics give them. It is generated by
``tests/flow/fingerprints.py write`` (``make fingerprints``) from the
flow logs and results. ``make signoff`` compares a rebuild with it
(``make check-fingerprints``) and prints the first stage at which the
rebuild departs. The comparison fails where a figure differs or the repair
stage's final database differs; checksums that differ alone, before an
equal final database, are printed as a note (section 11.2).

The fault run (``make check-fingerprints-fault``) links a copy of the
build, moves one cell by a site in every database from the detailed
placement on, and must see the comparison fail and name
``3_5_place_dp``. On the clean run of release 1.0 it printed:

.. code-block:: text

   shift_cell: _01_ moved from 83916 161460 to 83970 161460
   fingerprints: first departure at 3_5_place_dp: odb checksum only (cells, wire, vias and slack equal)
   fingerprints_fault: the comparison named 3_5_place_dp on the changed database

The rule above failed a rebuild of commit 05add03 on another machine of
the same kind, whose layout and views were equal, at 5_1_grt on the
checksum alone. Since release 1.1 a digest of a canonical dump of each
stage database decides, and the checksum is kept beside it as a note.
The varying list is pin access data of the global route database (Run
Record: Stage Fingerprints by Layout Digest).

11.4 Routing of the Repair Stage
--------------------------------

The build of the rebuild's kind (section 11.2) was taken through the
repair stage. It inserted the rebuild's 2,912 new or resized cells, and its
detailed route stopped as the rebuild's had:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 20% with 1547 violations.
   [ERROR DRT-1231] Pin u_refit/g_lane\[10\].u_mac_lane/g_accumulate.running\[33\]$_DFFE_PP_/D does not have access point

The database that the router was given (``pre_route.odb``, now written by
the stage) shows the cell unchanged: the same master at the same place as
in the routed database, every cell within 1 um of it unchanged, and the
pin's net ``_0280_`` with its old wire, since no changed cell lies within
1 um of any of its cells. In the routed database no wire of another net
lies within 60 nm of the pin on M2; three nets pass within it on M3 and two on
M4, and in the router's input only the scan input net's M4 wire of those
was left. No clock wire lies within 60 nm. The pin had its preferred
access point, (315, 153) within the cell, before the repair, in the
router's input and after a standalone ``pin_access`` on that input, which
left no signal pin without one. The router stopped in its second
iteration, on a pin of a net that the stage had kept, so the router had
taken that net up itself. The cause is therefore not a clock wire over
the pin, as section 4 supposed, but the router's handling of a kept net
that it takes up; why it then finds no access point was not found. Which
kept nets it will take up is not known before it runs.

Two ways of going on were tried on that database:

- Routing every net of the pin's cell again as well, in the same session
  after the error: the second detailed route ran 64 iterations and ended
  with 1,547 violations (698 end-of-line keep-out, 385 recheck, 191
  spacing, 167 shorts).
- The same nets taken out, the database written, and the detailed route
  run in a new session: 0 violations.

A rule that also took out every wire that stays within reach of a pin to
be reached on M2 (1,242 nets, 495 of them clock nets) was tried first, and
the router stopped on the same pin.

The repair stage now writes its database before the detailed route. If
the router stops with DRT-1231, the stage takes the signal nets of the
named pin's cell out too, writes the database and exits with status 3, and
``make eco`` routes it again in a new session (``eco_retry.tcl``), up to
three times (``ECO_ROUTE_RETRIES``); each retry is logged as FLW-0981. The
full reroute of every signal net stays only as an error path (FLW-0998 and
``route_fallback.txt``), and ``make check-eco-route`` fails on it, on a
finished route with violations, and on a log without a finished repair.
Its fault run appends the fall-back's warning to a copy of the log. On the
log of the first way above the check failed as below:

.. code-block:: text

   check_eco_route: FAIL the repair's detailed route ended with 1547 violations

The repair stage of commit c4a1d73 (``make eco THREADS=8``) was then run on
the routed database of the rebuild's kind. Its log and the check read:

.. code-block:: text

   [INFO FLW-0992] eco: 2912 new or resized cells
   [INFO FLW-0993] eco: 39809 nets to route again, 33265 cells beside the changed ones
   [ERROR DRT-1231] Pin u_refit/g_lane\[10\].u_mac_lane/g_accumulate.running\[33\]$_DFFE_PP_/D does not have access point
   [WARNING FLW-0981] eco: detailed route stopped on u_refit/g_lane\[10\].u_mac_lane/g_accumulate.running\[33\]$_DFFE_PP_/D (attempt 1), routing its cell's nets again too, in a new session: ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0991] eco: after    setup    34.39 ps, TNS      0.00 ps, hold    13.36 ps
   check_eco_route: incremental, 39809 nets routed again, and the cells of 1 named pins after DRT-1231:

The retry took 19.5 minutes. Against the rebuild, whose fall-back routed
every signal net again, the stage kept the wires of every other net:

====================================  ====================  ====================
Figure                                Rebuild (fall-back)   Repair of c4a1d73
====================================  ====================  ====================
New or resized cells                  2,912                 2,912
Nets routed again                     every signal net      39,811
After repair, setup / hold (ps)       +33.22 / +13.26       +34.39 / +13.36
====================================  ====================  ====================

Sign-off was not run on that database. Its stage fingerprints, compared
with those of release 1.0's clean run (written by the same script from
that run's build), name the stage of section 11.2, and the comparison
fails:

.. code-block:: text

   fingerprints: first departure at 3_1_place_gp_skip_io: odb checksum only (cells, wire, vias and slack equal)

11.5 Views
----------

The GDS carried the time of writing in its library and structure records,
and the SPEF in its ``*DATE`` line, and ``write_sdc`` listed the derates
of library cells in an order that changed from run to run. The flow now
clears the GDS dates (``flow/matcher/gds_clear_dates.py``, 241 records),
writes the SPEF views with an empty ``*DATE``, and sorts those derate lines
of the resolved SDC. On release 1.0's clean run and on the repair test of
section 8.4, whose final databases are byte-identical, the GDS were then
equal, the SPEF equal but for the date line, and the func SDC equal once
its derates were sorted.

11.6 Release 1.0.1
------------------

The signing run took the flow (``make place``, ``cts``, ``grt``,
``route``, ``final``) and the repair stage (``make eco-parasitics`` and
``make eco``) at 8 threads through a fresh clone of commit 0c044a8, whose
flow up to the routed database is that of the release, with the repair
stage of commit c6a1d0e, whose path without a routing error is that of the
release. Its router met no DRT-1231. ``make handoff`` then wrote the views
that ``views/`` holds, and ``tests/flow/fingerprints.py`` its
fingerprints. The stages gave the figures below, against release 1.0's
clean run.

====================================  ==================  ==================
Figure                                1.0 clean run       1.0.1 signing
====================================  ==================  ==================
Detailed placement, setup (ps)        +18.19              +18.19
Global route, setup / hold (ps)       +14.06 / +8.42      +14.06 / +8.42
Detailed route, wire (um) / vias      402,192 / 776,266   402,172 / 776,172
Detailed route, flow RC (ps)          +35.71 / -0.54      +36.92 / -0.25
Repair, new or resized cells          2,905               2,892
After repair, flow RC (ps)            +36.69 / +14.89     +43.84 / +14.63
====================================  ==================  ==================

Slack is given as setup / hold, the worst over both corners of the flow.

The clean run of release 1.0.1 was ``make signoff THREADS=8`` as one
command on a fresh clone of commit c4a1d73 in a folder of a new name, with
an empty build folder and the default HOME and TMPDIR, from 06:25 on
2026-12-25. Every stage's fingerprint equalled the signing run's, the
final database included, and its GDS had the checksum of the committed
views.

A second fresh clone of c4a1d73, in a third folder with HOME and TMPDIR
of its own and at a lower priority, ran ``make signoff-flow THREADS=8``
beside it, to the repaired database and its GDS. Its figures equalled the
signing run's at every stage, and so did its checksums up to the clock
tree. From the global route stage on, the checksums differed, the final
database's included, so its comparison failed:

.. code-block:: text

   fingerprints: first departure at 5_1_grt: odb checksum only (cells, wire, vias and slack equal)
   fingerprints: FAIL the build departs from runs/fingerprints.csv

A dump of both final databases (every instance's master, place,
orientation and status, every net's pins, wire length and wire size) was
equal, and both GDS had the committed checksum
(``8051cbddbc37516e02e7bb9c204ce3f1b8df26131c0130a1109a4703f2cde1d8``).
So the difference of the global route database of section 11.2 can run on
to the final database without a change of layout, and the comparison then
fails where the layout is equal. This is listed as a weakness. Both
clones ran on this machine; another machine was not tried.

The clean run ended after 2 hours and 23 minutes with 18 of 18 steps
passed and its sign-off as below:

.. code-block:: text

   fingerprints: every stage equals runs/fingerprints.csv
   check_eco_route: incremental, 39801 nets routed again, no fall-back
   SIGNOFF PASS matcher: 30 passed; not applicable: frozen, antenna, levels, record

Its nine hand-off views had the checksums of ``views/SHA256SUMS``, which
were written from the signing run's views. Its figures against release
1.0's clean run:

=====================================  ==================  ==================
Figure                                 1.0 clean run       1.0.1 clean run
=====================================  ==================  ==================
Setup at SS, sign-off (ps)             +36.7               +43.8
Hold at FF / SS, sign-off (ps)         +13.4 / +29.6       +13.6 / +30.6
Setup in shift mode at SS (ps)         +262.4              +266.4
Skew, sign-off (ps)                    62.8                61.5
Skew, own check, SS / FF (ps)          71.4 / 65.6         71.1 / 64.1
Port register offset at FF (ps)        40.9                39.4
Clock slew (ps)                        27.8                28.6
Worst cell slew at FF (ns)             0.3055              0.3049
Static drop, VSS / VDD                 1.37% / 1.38%       1.36% / 1.37%
Power (mW)                             63.42               63.42
Cells as placed                        77,974              77,961
SLVT share                             22.07%              22.07%
Idle power ratio, TT / SS              11.33% / 16.66%     11.33% / 16.66%
Wire length (um)                       403,651             403,631
=====================================  ==================  ==================

``signoff run signoff/matcher.toml --release`` on the clean run's
database, in its checkout (commit c4a1d73 with the ``runs/signoff.csv``
that the run had just written), ended as below. The main bench caught 29
of 30 mutants and 19 of 20 in the control logic, since mutant 3 is caught
only by the extra bench (section 5).

.. code-block:: text

   SIGNOFF PASS matcher: 31 passed; not applicable: frozen, antenna, levels

``make ci`` on a clean clone of commit 0b25a20, with an empty HOME and 6
threads, passed 8 of 8 steps in 14.4 minutes while the clean run was
running on the same machine.
