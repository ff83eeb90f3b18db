.. ===========================================================================
.. eco_seeding.rst  Duplicate-seeding ECO on trial layouts of release 1.2
.. ===========================================================================

==================================================
Run Record: Duplicate-Seeding ECO on Trial Layouts
==================================================

1. Runs
=======

The metal-only ECO of release 1.3 (``make eco-layout``, section 6 of
"Cooper-MTM Sector Matcher: Duplicate-Track ECO") was developed on a
first trial layout of release 1.2 and rehearsed on a second. Both are
routed 1.2 layouts with the spare clusters whose own timing is not final.
Neither is release 1.2's signed database, so every figure below must be
taken again on that database. Each start was timed with sign-off's
extraction of it (``make eco-start-parasitics``) in the functional mode.
The two databases are given below.

==============  ===========================================  =========  =========  =========
Trial layout    Use                                          Setup SS   Hold SS    Hold FF
==============  ===========================================  =========  =========  =========
First           Cut search and assignment, two routes        +0.51 ps   -9.54 ps   -93.09 ps
                stopped (section 3)
Second          Rehearsal: ECO, final report, GDS, sign-off  +18.61 ps  +21.99 ps  +14.91 ps
==============  ===========================================  =========  =========  =========

The first trial layout misses hold at FF on the track port registers
(``u_track_input/port_data[76]`` from ``trk_data[76]``) and is 0.51 ps
from a setup miss on the write data of ``u_track2``. Both lie away from
the change and belong to that layout, so no figure of the first trial
layout is used for the timing of the ECO.

The log lines quoted below carry the message ids of the runs. The ECO
scripts' ids have since moved from 961 to 975 to 761 to 775 with the same
last two digits, so that every id of the project's scripts is used once,
and the route stage's FLW 961 is now FLW 776.

2. Cut and Three Attempts
=========================

In release 1.2 the quality compare lies on the critical path of compare
slots 0, 1 and 3. On the second trial layout the full cut set of the
search reads as follows at SS:

.. code-block:: text

   slot 1  cut u_seed_match/_13451_/C (AOI211x1_ASAP7_75t_R) ... failing value 1, or with duplicate, setup 28.9 hold 278.0
   slot 3  cut u_seed_match/_14311_/A (OR4x1_ASAP7_75t_R) ... failing value 1, or with duplicate, setup 31.8 hold 254.4
   slot 0  cut u_seed_match/_12971_/A (AND4x1_ASAP7_75t_L) ... failing value 0, and with keep, setup 37.3 hold 209.8

A spare ``OR2x2`` or ``AND2x2`` takes 35 to 45 ps at SS before any wire,
so the +10 ps goal leaves no room at those pins. Three attempts followed,
each a change of the cut and not of the spares.

1. The full cut set of the release 1.1 plan (eleven merges, three AND and
   eight OR). It was assigned on the first trial layout and not routed,
   since its tightest merges (22.6 ps in slot 1, 28.5 ps in slot 3) are
   below the delay of the merge cell. Its first route also stopped on a
   script error.
2. Smaller forced sets by constant propagation: the full set less what can
   be dropped, or one pin or net inside the cut that forces the candidate
   register's D pin alone. In slots 1 to 3 the two inputs of the bit 7
   compare gate (QN of quality bit 7 and QUALITY_MIN bit 7) are enough,
   and the tight pins drop out. Slot 0, whose compare is a chain of
   ``MAJx2`` cells, kept its one cut pin at 45.7 ps (first trial layout).
3. Two inputs of one gate inside the cut as a third kind of set. In slot 0
   the top cell of the chain (``_12944_``) reads the QN of quality bit 7
   and QUALITY_MIN bit 7, and both at 1 fix its output whatever the carry.
   These two pins have 445.1 and 297.1 ps on the second trial layout.

The chosen sets take six OR merges on the second trial layout (two in
slots 0 and 1, one at an output in slots 2 and 3) and no AND merge, so no
``keep`` node is built. The log of the search reads:

.. code-block:: text

   [INFO FLW-0974] seeding: slot 0 forced at 2 pins in place of 1: u_seed_match/_12944_/A to 1, u_seed_match/_12944_/B to 1
   [INFO FLW-0974] seeding: slot 1 forced at 2 pins in place of 3: u_seed_match/_13430_/A2 to 1, u_seed_match/_13430_/A1 to 1
   [INFO FLW-0974] seeding: slot 2 forced at 2 pins in place of 4: u_seed_match/_13835_/A2 to 1, u_seed_match/_13835_/A1 to 1
   [INFO FLW-0974] seeding: slot 3 forced at 2 pins in place of 3: u_seed_match/_14286_/A2 to 1, u_seed_match/_14286_/A1 to 1
   [INFO FLW-0967] seeding: 34 spares used (6 OR2x2, 13 NOR2x1, 6 NAND2x1, 3 AOI21x1, 4 AOI22x1, 1 OAI21x1, 1 OAI22x1)
   [INFO FLW-0968] seeding: 78 nets to route, 34 of them new

Constant propagation shows only that the forced set is enough for a
duplicate. The equivalence check of sign-off (section 5) is the proof
that the changed netlist equals the resynthesized patched RTL.

3. Faults Found on the Way
==========================

Four script faults stopped runs before the rehearsal. A bracket was
missing in the gate grouping of the output search, so no output merge was
offered. The slacks were scaled by 1e12 although the timer returns ps.
``dbWire::getBBox`` returns a type that Tcl cannot read, which stopped the
first rehearsal after its 25-minute detailed route and before the
database was written. The route stage is now a script of its own
(``eco/seeding_route.tcl``, ``make eco-layout-route``) that starts from
the database written after the global route, and writes the routed
database before it reports. The rehearsal's route ran in that stage from
the first stage's pre-route database. ``detailed_route
-bottom_routing_layer`` is refused by this OpenROAD (DRT-0509), and the
layers come from ``set_routing_layers``.

4. Route
========

The route stage took the wires off the 78 changed nets, finished the
incremental global route and ran the detailed router on the whole block
at four threads: 5 min 47 s of pin access and 10 min 18 s of routing
(peak 13.7 GB). The first iteration left 349 violations, the last none.
The wires of every other routed net were compared before and after by
their segments and vias:

.. code-block:: text

   [INFO FLW-0970] seeding: 3 of 75572 routed nets outside the change rerouted by the detailed router
   [INFO FLW-0972] seeding: layers and vias of the changed nets: M2 680, M3 735, M4 313, M5 106, M6 17, M7 1,
                   VIA12 351, VIA23 893, VIA34 406, VIA45 141, VIA56 32, VIA67 2

The three nets are ``net7921``, ``u_seed_match/_00934_`` and
``u_seed_match/_04195_``. No clock net moved, and nothing was drawn on M8,
M9 or their vias. The router was not held to the other wires: they stayed
because it found no reason to move them.

5. First Rehearsal: Timing and Sign-off
=======================================

The first rehearsal built each tree cell by cell and took output merges
in slots 2 and 3. Sign-off's run of ``signoff/matcher_eco.toml`` from the
patched copy, at four threads, failed on that result:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 580 s
         fail setup/func/SS: -0.053381 ns (at least 0), u_seed_match/g_compare[3].quality[6]$_DFFE_PP_/QN
              to u_seed_match/candidate[3]$_SDFF_PP0_/D; 1 of 15426 endpoints miss, by 0.05338 ns in all
   FAIL  goals        3 of 5 items passed, 0 s
         fail setup_slack_ns: -0.053381 (at least 0.01)
         fail hold_slack_ns: 0.006521 (at least 0.008)
   SIGNOFF FAIL matcher_eco (not signed off): 27 passed; failed: slack, goals, record;
                not applicable: lock, antenna, rebuilt, levels

The setup miss is the ECO's. The slot 3 tree ran from a QN pin through
``spare_c11_nor2x1_2`` (109.9 ps), ``spare_c07_nand2x1_3`` (106.5 ps) and
``spare_c03_aoi22x1_0`` (117.9 ps), about 77 um apart, into the output
merge ``spare_c11_or2x2_1`` (81.3 ps) ahead of ``_14311_``. The output net
had 86.7 ps before the change. The fix (second rehearsal) keeps each tree
in one cluster and takes merges only at the inputs of the bit 7 compare
gates.

The hold goal miss is not the ECO's. Its path runs from the port
``mu_data[151]`` to ``u_muon_queue/port_crossing[7]`` at FF, which the
change does not touch.

6. Second Rehearsal
===================

The second rehearsal (commit 037482a) placed each slot's tree in one
cluster and took every merge at an input of the bit 7 compare gate, with
36 spares in five clusters:

.. code-block:: text

   [INFO FLW-0975] seeding: slot 0 tree in spare_c05
   [INFO FLW-0975] seeding: slot 1 tree in spare_c07
   [INFO FLW-0975] seeding: slot 2 tree in spare_c08
   [INFO FLW-0975] seeding: slot 3 tree in spare_c11
   [INFO FLW-0967] seeding: 36 spares used (8 OR2x2, 12 NOR2x1, 8 NAND2x1, 4 AOI21x1, 4 AOI22x1)
   [INFO FLW-0970] seeding: 4 of 75574 routed nets outside the change rerouted by the detailed router
   [INFO FLW-0972] seeding: layers and vias of the changed nets: M2 670, M3 736, M4 292, M5 57, M6 8,
                   VIA12 351, VIA23 875, VIA34 427, VIA45 87, VIA56 16

The four nets that the router moved are ``entry_tag[125]``,
``u_config_registers/net6671``, ``u_seed_match/_02790_`` and
``u_seed_match/_02837_``. The 78 changed nets are the 36 new ones, the 32
quality QN nets, the QUALITY_MIN bit 7 net and nine tie nets. The slack at
each merge in the route stage's own extraction is given below.

.. code-block:: text

   [INFO FLW-0961] seeding: after   setup SS   18.37 ps, FF  209.59 ps, hold SS   21.99 ps, FF   14.91 ps
   [INFO FLW-0973] seeding: slot 3 merge at u_seed_match/_14286_/A2, setup 76.3 ps (202.2 before), hold 215.5 ps
   [INFO FLW-0973] seeding: slot 2 merge at u_seed_match/_13835_/A2, setup 78.7 ps (207.7 before), hold 237.3 ps
   [INFO FLW-0973] seeding: slot 1 merge at u_seed_match/_13430_/A2, setup 67.6 ps (249.0 before), hold 237.0 ps
   [INFO FLW-0973] seeding: slot 0 merge at u_seed_match/_12944_/B, setup 243.8 ps (297.1 before), hold 143.4 ps
   [INFO FLW-0973] seeding: slot 3 merge at u_seed_match/_14286_/A1, setup 73.5 ps (297.8 before), hold 191.6 ps
   [INFO FLW-0973] seeding: slot 2 merge at u_seed_match/_13835_/A1, setup 69.8 ps (329.5 before), hold 208.2 ps
   [INFO FLW-0973] seeding: slot 1 merge at u_seed_match/_13430_/A1, setup 71.9 ps (341.6 before), hold 202.0 ps
   [INFO FLW-0973] seeding: slot 0 merge at u_seed_match/_12944_/A, setup 232.2 ps (445.1 before), hold 143.5 ps

A picture of the changed wires and the cells on them is in
``eco_seeding.png`` (``make eco-picture``): M2 blue, M3 green, M4 red, M5
purple, M6 orange, spares black and other cells grey. The long wires to
the east are the QUALITY_MIN bit 7 net.

7. Before and After
===================

The figures below are sign-off's, each on its own extraction of the
database, for the second trial layout before the ECO (the base
configuration, ``--only parasitics,slack``) and after each rehearsal (the
ECO configuration).

========================  ==========  ===============  ================
Figure                    Start       First rehearsal  Second rehearsal
========================  ==========  ===============  ================
Setup, func, SS           +18.61 ps   -53.38 ps        +18.37 ps
Setup, func, FF           +219.01 ps  +219.41 ps       +218.80 ps
Setup, shift, SS          +167.86 ps  +167.86 ps       +167.86 ps
Setup, shift, FF          +500.28 ps  +500.28 ps       +500.28 ps
Hold, func, SS            +21.99 ps   +21.99 ps        +21.99 ps
Hold, func, FF            +6.55 ps    +6.52 ps         +5.92 ps
Hold, shift, SS           +21.99 ps   +21.99 ps        +21.99 ps
Hold, shift, FF           +6.55 ps    +6.52 ps         +5.92 ps
Cells added, moved,       n/a         0                0
resized, removed
Nets rerouted (frozen)    n/a         81               82
Power, workload, TT       n/a         62.86 mW         62.86 mW
Static IR drop, worst     n/a         1.37%            1.37%
========================  ==========  ===============  ================

The worst paths through the used spares of the second rehearsal, on
sign-off's extraction of it in sessions of ``eco/seeding_timing.tcl``,
have +69.76 ps of setup at SS (slot 2) and +140.96 ps of hold at FF (slot
0) in the functional mode. In the shift mode the same sessions read
+190.54 ps of setup at SS and +15.20 ps of hold at FF for the whole block.
These sessions leave out sign-off's port budgets, so their whole-block
hold differs from sign-off's.

8. What Failed or Was Not Run
=============================

* Neither trial layout is release 1.2's signed database, and the ECO has
  not run on that database. Every figure here must be taken again there.
* The hold goal of +8 ps at FF is missed before and after the ECO on the
  second trial layout, on the port path ``mu_data[151]`` to
  ``u_muon_queue/port_crossing[7]``, which the change does not touch.
  That is the trial layout's own figure and was not worked around.
* The record check fails because ``runs/signoff.csv`` holds no row for
  ``matcher_eco``. Figures of a trial layout are not recorded there.
* The lock check reports nothing compared, because the patched copy has
  no locked folder beside it.
* The first trial layout served only the cut search, the assignment and
  two routes that were stopped (a script error, and one stopped to free
  the machine for the rehearsal). No result of it was written.
* The full cut set (attempt 1) was not routed on either trial layout. Its
  miss of the setup goal rests on the cut slacks and the merge cell's
  delay, an estimate.
* The detailed router was not held to the wires outside the change. It
  moved three and four such nets in the two rehearsals.
* ``make check-spares`` and the project's own scan, power-ratio and IR
  scripts were not run on the ECO result. ``make eco-layout-timing`` ran
  its start sessions and the functional session of the first rehearsal
  only (a script edited during the run stopped it). For the second
  rehearsal its sessions were run by hand on sign-off's extraction from
  the full run.

9. Sign-off of the Second Rehearsal
===================================

The run of ``signoff/matcher_eco.toml`` from the patched copy on the
second rehearsal, at four threads, took about 30 minutes:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 439 s
   PASS  slack        42 of 42 items passed, 553 s
   PASS  gatesim      24 of 24 items passed, 1442 s
   PASS  drc          3 of 3 items passed, 1538 s
   FAIL  goals        4 of 5 items passed, 0 s
         fail hold_slack_ns: 0.005915 (at least 0.008)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL matcher_eco (not signed off): 28 passed; failed: goals, record;
                not applicable: lock, antenna, rebuilt, levels

Every other check passed: design, bench, coverage, mutants (30 of 30 and
19 of 20), faults (5 of 5), size, structure, crossings, rtl, placement,
macros, grid, routing, power, ir, lvs, corners, parasitics, clocks,
electrical, sdc, constrained and exceptions. Equivalence proved all 7,418
registers, 83 outputs and 884 macro inputs of the changed netlist equal to
the resynthesized patched RTL. The frozen check found no cell added,
removed, resized or moved, no change on V7, M8, V8 or M9, and 82 nets
rerouted (the 78 changed nets and the four that the router moved).

The hold goal miss is not the ECO's. The path from ``mu_data[151]`` to
``u_muon_queue/port_crossing[7]`` read +6.55 ps before the change. Its
data arrival is the same in both runs. Its input delay counts from the
register clock pin nearest the mean core_clk arrival, and after the
change another pin, 0.6 ps earlier, took that place, which gives +5.92 ps.
The setup goal (+10 ps at SS) is met with +18.37 ps, and the paths through
the spares have +69.76 ps at least.

