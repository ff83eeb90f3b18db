.. ===========================================================================
.. layout_1_2_1.rst  Layout and clean runs of release 1.2.1
.. ===========================================================================

========================================
Run Record: Layout of Release 1.2.1
========================================

1. Layout Run
=============

The reset changes of commit 5501c33 change the RTL, so release 1.2.1 needs
a new layout. ``make signoff-flow`` at 8 threads on a fresh clone of
5501c33 with an empty build folder took 2 hours and 26 minutes. The checks
of ``make signoff`` (``SIGNOFF_FLOW=none``) then ran at commit 8e347e8 on
that build. Sign-off passed 28 checks and failed two:

- ``rebuilt``, because the committed views were those of release 1.2.
- ``faults``, because the four-state reset fault patch named the old
  result valid register and no longer applied. Commit 629c194 points it at
  ``res_valid_q``, and on a copy the check then ends XCHECK FAIL.

The project's checks passed up to the reset FIFO cases, except the stage
fingerprints, which were still those of release 1.2. A restart of the
machine stopped the run before the reset FIFO fault runs, the FIFO fill
test, the scan shift simulation, the power ratio and the picture. The
views, fingerprints and sign-off figures of the run were committed in
e02a7f5.

2. Clean Run
============

``make signoff-flow`` at 8 threads on a fresh clone of e02a7f5 with an
empty build folder took 3 hours and 54 minutes, with CI on 6 threads
beside it for the first 46 minutes. The checks of ``make signoff``
(``SIGNOFF_FLOW=none``) then ran at commit 1e93c7e on that build. The
commits after 5501c33 change no file that the flow reads. The stage
fingerprints equalled those of the layout run at every stage, and all nine
views equalled ``views/SHA256SUMS``.

The repair stage's own figures on the routed database are given below
(``build/matcher/reports/eco/eco.log`` and ``eco_hold/eco.log``).

::

   [INFO FLW-0991] eco: before   setup    23.51 ps, TNS      0.00 ps, hold    -2.86 ps
   [INFO FLW-0991] eco: repaired setup    12.27 ps, TNS      0.00 ps, hold    15.00 ps
   [INFO FLW-0991] eco: restored setup    16.41 ps, TNS      0.00 ps, hold     9.89 ps
   [INFO FLW-0905] eco_hold: 57 endpoints under the 15 ps hold margin
   [INFO FLW-0907] eco_hold: 57 hold buffers, 2324 nets to route again, 1327 cells beside them
   [INFO FLW-0991] eco: restored setup    16.41 ps, TNS      0.00 ps, hold    12.09 ps

The flow's stage reports of placement, the clock tree and global route
show about -9.27 ns from the two reset output registers to the ring
output ports. The stage SDC that the flow writes from placement on folds
the reset ports' 891 ps maximum delay together with the reset registers
into one exception with no endpoint, and those ports carry 9,980 ps of
output delay. The project's SDC, which the repair stage, the views and
sign-off read, times those paths as ordinary core or ring paths. The
stage figures of the flow are therefore not listed for this layout.

The sign-off of the clean run ended SIGNOFF PASS with 30 checks passed,
``rebuilt`` among them, and its recorded figures equalled
``runs/signoff.csv`` to the last digit (setup +16.41 ps at SS, hold
+14.96 ps at FF, 401,651 um of wire, 62.945 mW at TT with the SRAMs). The
release run, ``signoff run --release`` of 1e93c7e on the same database at
6 threads beside the checks, ended SIGNOFF PASS with 31 checks passed,
``faults`` (8 of 8) and ``record`` included, and the list of open items
empty.

3. Figures
==========

The figures of release 1.2.1 against release 1.2 are given below. Those of
1.2.1 are equal in both runs, except the power ratio, which only the clean
run measured.

==============================  ==================  ==================
Figure                          1.2 (d585b89)       1.2.1 (5501c33)
==============================  ==================  ==================
Setup at SS, func (sign-off)    +18.33 ps           +16.41 ps
Setup at SS, shift (sign-off)   +136.4 ps           +217.1 ps
Hold at FF / SS (sign-off)      +14.62 / +17.7 ps   +14.96 / +19.4 ps
Port register offset at FF      32.7 ps             28.7 ps
core_clk skew, own script, SS   77.7 ps             72.4 ps
Static IR drop VDD / VSS        1.38 / 1.76%        1.46 / 1.37%
Cells as placed (sign-off)      76,571              76,473
Wire length                     403,111 um          401,650 um
Idle over full-load power, TT   11.09%              11.12%
==============================  ==================  ==================

4. Not Checked
==============

The flow's stage slack before the repair stage was not measured with the
project's SDC. The reset changes were not simulated on the routed netlist
with extracted delays.
