.. ===========================================================================
.. power_recovery.rst  Threshold recovery and hold repair of release 1.1
.. ===========================================================================

======================================================
Run Record: Threshold Recovery in the Repair Stage
======================================================

1. Cause
========

Release 1.0.1 met the idle power limit at TT (11.33%) but not at SS
(16.66%), where the idle window drew 5.52 mW of 33.15 mW. The breakdown of
its final database (Run Record: Power Breakdown of Release 1.0.1) put 2.24
mW of the SS idle power in leakage, and 1.76 mW of that in the 17,206 SLVT
cells, most of them in the lanes, seeding and reduction, which are gated
in the idle window. At SS an SLVT buffer leaks about 6.4 times as much as
its LVT twin (71.3 against 11.1 nW for BUFx2) and an LVT buffer about 7.2
times as much as the RVT one (1.5 nW). The flow's own swap after the clock
tree and after global routing stops at a share of 23%, not at the slack of
each cell, and at the clock tree it moved 1,974 cells with 40 ps of slack
and refused none.

The repair stage of 1.0.1 inserted 2,887 hold buffers (2,892 new or
resized cells) at a margin of 18 ps, from a worst hold slack of +0.90 ps
on sign-off's extraction, and routed 39,801 nets again. The flavor of the
buffer was left to the repair, which took LVT. Sign-off read +13.59 ps of
hold at FF after it, so the route and extraction cost 4.4 ps of the
margin.

2. Expected Gain
================

These figures were worked out from the breakdown and the Liberty values
before the repair stage was run with the change. They were written into
this record after that run, not committed before it.

- SLVT to LVT on nearly every SLVT cell: about 1.5 mW of the 1.76 mW of
  SLVT idle leakage at SS, and about 0.9 mW at full load, which alone
  takes SS from 16.66% to about 12.5%.
- LVT to RVT where the slack allows: about 0.1 to 0.2 mW more at SS.
- Slower data cells before the hold repair: fewer hold buffers, each in
  RVT.
- Neither step moves a wire, so TT and FF gain little.

3. Change
=========

The repair stage (``flow/matcher/eco.tcl``) now runs, after the setup and
slew repair and before the hold repair, a threshold recovery
(``flow/matcher/vt_recover.tcl``). Every standard cell that drives no
clock net goes from SLVT to LVT, and then from LVT to RVT, while the worst
path through it keeps 20 ps of setup at SS with the SDC's OCV and
uncertainty (``ECO_RECOVER_MARGIN``). Cells whose slack keeps the margin
even if every cell of the path is swapped go in one step (165.2 ps for
SLVT to LVT, 205.2 ps for LVT to RVT, from a slowdown of 20% and 27% of
the path). The rest go in four interleaved shares, and the cells of a
share that fall below the margin go back. A swap keeps the footprint and
every pin shape, since the flavors differ only in the threshold layer of
the cell's obstruction, so a swapped cell keeps its place and its wires
and is not counted as changed.

The hold repair then uses RVT buffers only, at a margin of 15 ps
(``ECO_HOLD_MARGIN``), which is the 4.4 ps that 1.0.1 lost between repair
and sign-off on top of the +8 ps that the top level is promised, with 2.6
ps to spare.

Routing the changed nets again cost the recovered paths 10.4 ps in the
first run (19.71 to 9.34 ps at SS on the stage's own extraction). A
session after the route (``flow/matcher/eco_restore.tcl``) therefore
moves every cell of a path under 15 ps (``ECO_SETUP_FLOOR``) one flavor
faster again, which needs no new wire. A placement estimate for the nets
that the repair creates, in place of the wire load models that the timer
uses once the SPEF is read (EST-0027), was tried: with the estimate made
before the SPEF, ``repair_design`` stopped with EST-0104 (inconsistent
parasitics state), so the new nets keep no wire in the repair's timer.

4. Signing Run
==============

The repair stage of commit 8528040 ran at 8 threads on the routed
database of the clean run of release 1.0.1, whose flow to that database
1.1 keeps. The steps of its log are given below.

.. code-block:: text

   eco: before   setup    36.92 ps, TNS      0.00 ps, hold     0.90 ps
   vt_recover: SL to L, 17018 of 17206 cells, safe slack 165.2 ps, margin 20.0 ps,
     passes (swapped-undone) 10058-0 1787-0 1787-16 1787-55 1787-117
   eco: to_lvt   setup    20.46 ps, TNS      0.00 ps, hold     2.45 ps
   vt_recover: L to R, 21523 of 33096 cells, safe slack 205.2 ps, margin 20.0 ps,
     passes (swapped-undone) 10878-0 5555-2044 5553-2675 5553-3155 5553-3695
   eco: to_rvt   setup    19.71 ps, TNS      0.00 ps, hold     5.61 ps
   Inserted 302 hold buffers.
   eco: repaired setup    19.71 ps, TNS      0.00 ps, hold    15.01 ps
   eco: 307 new or resized cells
   eco: 10602 nets to route again, 6787 cells beside the changed ones
   Number of violations = 0.
   eco: after    setup     9.34 ps, TNS      0.00 ps, hold    10.45 ps
   vt_restore: 11 cells one flavor faster for the 15.0 ps floor
   eco: restored setup    18.35 ps, TNS      0.00 ps, hold    10.45 ps

The first run of the stage (commit 4853ac0) ended at the line ``after``,
and the setup floor was added as commit 8528040. Its session was run on
that run's database and the database then went through the flow's final
report and GDS, as ``make eco`` now does in one target. The sign-off run
on the result ended SIGNOFF PASS with 30 checks passed. The figures are
given below against the clean run of 1.0.1.

==================================  ==================  ==================
Figure                              1.0.1 (c4a1d73)     1.1 signing run
==================================  ==================  ==================
Setup, func, SS (sign-off)          +43.84 ps           +18.35 ps
Hold, func, FF (sign-off)           +13.59 ps           +9.70 ps
Hold, func, SS (sign-off)           +30.6 ps            +30.23 ps
Setup, shift, SS (sign-off)         +266.4 ps           +159.71 ps
Hold buffers of the repair          2,887 (LVT)         302 (RVT)
Nets routed again by the repair     39,801              10,602
SLVT share (``make check-slvt``)    22.07%              0.25% (192 cells)
RVT cells                           41,208 of 75,069    63,030 of 75,376
==================================  ==================  ==================

The power of the signing run was read with the activity of 1.0.1's
netlist (``POWER_VCD_DIR``), since a flavor swap keeps every net name, and
is given below. The clean run of 1.1 reads it again with its own netlist.

======  ======================  ======================  ==================
Corner  Full load (mW)          Idle (mW)               Idle / full
======  ======================  ======================  ==================
TT      38.41 to 36.47          4.352 to 3.985          11.33 to 10.93%
SS      33.15 to 29.38          5.523 to 3.606          16.66 to 12.27%
FF      51.29 to 48.61          5.602 to 5.281          10.92 to 10.86%
======  ======================  ======================  ==================

The breakdown (``make power-breakdown``, same activity) gives the
leakage below. The idle window's leakage at SS fell from 2.24 to 0.44 mW,
which is most of the change of the SS ratio.

===================  ===============  ===============  ===============
Leakage at SS        1.0.1, full      1.0.1, idle      1.1 signing,
                                                       idle
===================  ===============  ===============  ===============
SLVT cells           1.043 mW         1.758 mW         0.020 mW
LVT cells            0.320 mW         0.404 mW         0.286 mW
RVT cells            0.053 mW         0.080 mW         0.132 mW
All standard cells   1.417 mW         2.242 mW         0.438 mW
===================  ===============  ===============  ===============

5. Not Done
===========

The idle clock power was not changed. The clock cells of the signing run
draw 2.11 mW of the 3.99 mW of idle power at TT (activity of 1.0.1's
netlist), and their sum by branch, from the breakdown's instance figures,
is given below. The gated branches
stop in the idle window as intended, and nearly all of the idle clock
power is in the free branch and in the SRAM clock buffers, which the
track input, the track buffer and the port registers need in idle, apart
from the coefficient SRAMs' clocks.

==============================================  =======  ==========  ==========
Clock cells at TT                               Cells    Idle        Full load
==============================================  =======  ==========  ==========
Free branch (``core_clk_free``)                 73       1.680 mW    1.680 mW
SRAM clock buffers (``clock_sram_*``)           12       0.267 mW    0.267 mW
Leaf loads (``clkload*``)                       412      0.066 mW    0.354 mW
Trunk, tap, branch drivers and pads             45       0.059 mW    0.190 mW
Gated branches (lanes, seeding, operands,       430      0.010 mW    7.493 mW
reduction, coefficients, queue) and gates
ring_clk                                        28       0.022 mW    0.022 mW
==============================================  =======  ==========  ==========

The registers on the free branch add their own clock pin power to the
sequential group (1.43 mW idle at TT in the clean run). A change of the
gating is an RTL or clock structure change, with its own review and a
full rebuild. With the SS ratio at 12.27% after the threshold recovery,
that was left for a later release. Setup at SS is down to +18.35 ps and hold at FF to +9.70 ps, so
both margins are smaller than in 1.0.1, though within the release's
targets (+10 ps and +8 ps).
