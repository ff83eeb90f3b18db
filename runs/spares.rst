.. ===========================================================================
.. spares.rst  Spare cell placement of release 1.2
.. ===========================================================================

======================================
Run Record: Spare Cells of Release 1.2
======================================

1. Change
=========

Release 1.1 had no spare cells, so any change of function after the base
masks would have needed new base masks for the whole chip. Release 1.2
places 40 clusters of 25 RVT cells after global placement, as the
specification's section on spare cells gives them, and keeps the RTL,
ports, outline, SRAMs, regions and clock structure of 1.1. The cells are
created by ``flow/matcher/spares.tcl`` in the hook after global placement,
with their inputs on the cluster's own tie cells at the levels that
``flow/matcher/spare_ties.py`` takes from the SS Liberty, and are
legalized by the flow's detailed placement.

2. Trials Before the Signing Run
================================

The first trial placed the clusters on the global placement of the clean
run of 1.1 and legalized them in a session of its own: 1,000 cells, a
largest register reach of 21.1 um and a maximum displacement of 14.7 um
over all cells. The sign-off command's early run (constraints, exceptions,
taps) passed on that database with the spare flops' clock pins tied, and
its logic checks (equivalence, RTL match, structure, crossings) passed on
the final database of 1.1 with the spares added.

Three faults were found and fixed before the signing run:

- Global connection skips dont_touch cells (ODB-0383), so the spares had
  no supplies and the placement check stopped the flow. They now get their
  supply pins when they are created.
- The flow's constraint check counts the tied spare flops as unclocked.
  It now admits unclocked clock pins of spare flops only, and rejected a
  copy with one real register's clock pin taken off.
- In the repair stage, where 59 port registers moved to other clock
  leaves, ``repair_design`` after those moves stopped with RSZ-0074 (a
  global route read back with a route to 2 of 6 pins) on one net after
  another, 20 in a row. Routing such a net again, and holding it out of
  the repair, both failed. ``repair_design`` now runs right after the
  incremental global route starts, where a session of its own on the same
  database ran clean (5 slew repairs).
- The clock tree of 1.2 clocks 58 track port registers about 51 ps after
  the mean arrival, over the 44.55 ps bound (1.1: 41.1 ps at most). The
  repair stage moved 59 of them to the only leaf within 45 um that
  arrived nearer the mean (41.2 ps off). Its route lengthened that leaf
  by 41 ps of wire, and sign-off's extraction of the result read -29.4 ps
  of hold at FF on those registers. The second hold repair on that
  extraction (``make eco-hold``) reached -4.0 ps, and -0.9 ps with a
  buffer at the data pin of each endpoint left short, before its own
  route, whose result read -11.0 ps in the flow's extraction. Only leaves
  in the 45 um reach were tried: within 25 um there was none.
- Hanging a late port register from the net above its own leaf buffer,
  whose arrival lay 4.4 ps from the mean, moved 45 registers, and the
  flow's extraction after the route read -110.6 ps of setup and -79.3 ps
  of hold at FF, since the 45 registers loaded that net. The change was
  taken out again.
- A leaf buffer of their own for port registers more than 35 ps late, set
  in the clock tree repair, never acted: with placement parasitics the
  latest of them lay 22.8 ps after the mean at the clock tree stage
  (``clknet_leaf_1_core_clk_free``), against about 51 ps on sign-off's
  extraction after the route. It was taken out again.
- Sign-off's extraction of the routed layouts showed where the lateness
  comes from. The three leaf buffers of the track port registers
  (``clkbuf_leaf_0``, ``_1`` and ``_60``) take their input at 331 ps at
  SS against a mean arrival of 327 ps, where 1.1's took it at 315 ps
  against 322 ps. The leaf itself adds about 49 ps in both. So 1.1 clocked
  them 41.6 ps late, 3 ps inside the bound, and the upper tree of 1.2
  adds 11 ps relative to the mean. On the clock path of
  ``u_track_input/port_data[56]`` at SS, the trunk net's load grew from
  12.73 to 16.39 fF in the route, which slowed ``clock_tap`` from 41.93 to
  49.67 ps, and ``clkbuf_3_4_0`` went from 59.16 to 66.37 ps. The other
  stages of that path moved by less than 1 ps. The trunk buffer and the
  tap stand where they stood in 1.1 and the trunk net's pins span the same
  92.9 um, so the extra load is the route of that one net. Fixing the
  trunk's route (its layer or a route made before the rest) is the next
  step that these figures point to, and it was not tried.
- Moving those three leaf buffers' inputs one level up the tree
  (``clknet_3_4_0`` to ``clknet_1_1_0``) was estimated to put their
  registers 20 to 27 ps early, but the repair's timer then read them 67 ps
  early, and the register moves that followed put them back on a late
  leaf. The run was stopped before its route and the change taken out.
- The trunk's extra load is coupling to ``config_clk``, whose route runs
  beside the trunk on M5 in 1.2 (7.41 fF of the trunk's 14.66 fF on
  sign-off's extraction at SS, against at most 1.7 fF to any one net in 1.1). The
  trunk's wire itself is the same in both layouts (87.2 um of M5 and
  5.3 um of M4). The trunk and ``clock_tap`` feed every register, so they
  move the mean arrival as much as the port registers and cannot explain
  the offset. The part that does is the wire from ``clkbuf_1_1_0`` to
  ``clkbuf_3_4_0``, 17.5 ps in 1.1 and 22.7 ps in 1.2 at 83 ps of slew,
  with ``clkbuf_3_4_0`` 2 ps slower behind it. At the clock tree stage
  that net drives 4 sinks (17.1 fF with placement parasitics, 7.4 ps of
  wire to ``clkbuf_3_4_0``). The global-route hook ``clock_trim.tcl`` then
  hangs the eight regfile clock buffers on it, whose branches run 45 to
  80 um to the regfile pins on the west side, and the net grows to 12 sinks and
  38.7 fF. The tree builder balanced the net without that load, so every
  register below it lost about 15 ps against the mean, and the track port
  registers, the latest of them, crossed the bound.
- The hook now gives the regfile clock buffers a driver of their own
  (``clock_regfile_root_0``, a BUFx24) beside ``clkbuf_1_1_0`` and hangs
  that on the net above, so the net keeps one short stub. On the trial's
  clock tree database the global route stage then gave the figures below
  (placement parasitics, read with the same script on both).

  =============================================  ==============  ==============
  Figure                                         Hung on net     Own driver
  =============================================  ==============  ==============
  Latest track port register after the mean      46.2 ps         14.6 ps
  ``clknet_1_1_0`` sinks                         12              5
  Regfile pins against the mean                  -18.8 to -5.6   +0.2 to +13.7
  Setup WNS before repair (margin 10 ps)         -40.7 ps        -19.8 ps
  Hold endpoints before repair                   541             271
  Hold buffers inserted                          681             269
  =============================================  ==============  ==============

3. State
========

The trial flow of section 2 ran at 8 threads from the global placement of
the clean run of 1.1 (synthesis, floorplan and the first placement steps,
which 1.2 does not change, were copied from that build). The signing run
is ``make signoff`` at 8 threads on a fresh clone of df26cd2, which holds
the own driver of section 2. Their figures are given below against the
clean run of 1.1, the flow's own up to the repair stage and sign-off's
after it.

=============================================  ==============  ===================  ===================
Figure                                         1.1 clean run   1.2 trial flow       1.2 signing run
=============================================  ==============  ===================  ===================
Cells after detailed placement                 71,260          72,260 (1,000 spare) 72,260
Largest register reach to a full cluster                       21.4 um              21.4 um (final)
Setup after detailed placement (flow)          +18.19 ps       +16.71 ps            +16.71 ps
Setup / hold after global route (flow)         +14.06 / +8.42  n/a                  +12.07 / +9.06 ps
Hold buffers of the global route repair                        681                  269
Port registers moved by the repair stage       0               59                   0
Port register offset at FF (sign-off)          41.1 ps         about 51 ps          25.8 ps
core_clk skew, SS / FF (own script)            71.6 / 65.9 ps                       63.4 / 48.8 ps
Setup at SS / hold at FF (sign-off)            +18.3 / +9.7                         +18.6 / +6.55 ps
=============================================  ==============  ===================  ===================

The picture ``spares_placed.png`` (``make picture`` on the trial's
detailed placement) shows the 40 clusters as gold boxes, drawn 1.5 um
larger than their cells, over the units in the colors of the layout
picture's legend.

The signing run passed every sign-off check but ``rebuilt``, whose
committed views were still 1.1's, and every script of the project's own
but the stage fingerprints, for the same reason. Its hold at FF missed the
release target of +8 ps on the ``mu_*`` inputs, for a cause outside the
spare cells (``hold_parasitics.rst``, section 6). With that cause fixed
(commit 9a35514), the repair stage on the same routed database gave
+17.00 ps of setup at SS, +15.02 ps of hold at FF and a port register
offset of 25.5 ps at sign-off. The clean run of 90ef1c6, which carries the
signing run's views, repeated the signing run to the last digit and ended
SIGNOFF PASS. The spare cells took
part in no repair: the second hold repair counted 1,000 spare cells with
none changed.

4. Checks
=========

``make check-spares`` (``tests/flow/check_spares.tcl``) counts the spares,
checks each cluster's mix, the ties of every input, the open outputs, the
threshold and dont_touch, and measures the reach from every register to
the farthest cell of the nearest full cluster. It fails over 25 um or
under 1% of the cells. ``make check-spares-fault`` strips the NAND2 cells
of every second cluster from a copy of the database, and the check
rejected it (20 clusters without NAND2, a register 62.9 um from a full
cluster, in the trial of section 2). CI runs the check and its fault on the
global placement, and ``make signoff`` on the final database.

The scan chain checks (the floorplan check and the scan shift test) leave
the spare flops off the chains and fail if one is on a chain.
