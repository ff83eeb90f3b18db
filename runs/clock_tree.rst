.. ===========================================================================
.. clock_tree.rst  Clock tree runs of the matcher at the slow corner
.. ===========================================================================

=========================================
Run Record: Clock Tree and Repair at SS
=========================================

1. Runs
=======

Each run started from the placed database of ``make place THREADS=8``
(detailed placement WNS +29.0 ps with ideal clocks) and was run as

.. code-block:: text

   make cts THREADS=8

The hook ``clock_tree.tcl`` builds the core_clk trunk and tap, moves the
eight gates and their enable flops to the tap, takes the SRAM clock pins off
the net and lists the tree roots. The hook ``cts_repair.tcl`` hangs the SRAM
clock pins on the free branch, pads the short branches, reads the
constraints again with the tree built, repairs setup and hold at both
corners (10 ps margins) and swaps SLVT cells to LVT by slack. Slack below
is at SS with placement parasitics, hold at the worse of SS and FF. Skew is
``make check-skew`` with ``SKEW_PARASITICS=placement`` on the saved
database. SRAM figures rest on the typical-only views and are estimates.

2. Findings and Fixes
=====================

2.1 Dummy loads
---------------

Run 1 stopped in the repair hook after the tree was built.

.. code-block:: text

   [INFO CTS-0207]  Dummy loads inserted 104
   Error: cts.tcl, 90 invalid command name "NULL"

The tree builder adds dummy loads, inverters whose output has no net, and
the tree walk followed their output. The walk now skips a buffer or
inverter with no output net.

2.2 Padding that chased the longest branch
------------------------------------------

Run 2 added one BUFx4 per round at each gate output. The first buffer made
most branches faster, not slower (the queue branch went from 347 to 286 ps),
because the ICGx1 drives the wire to its branch root up to 60 um away. After
eight rounds 51 buffers were in, the insertion delay had grown to 410 ps,
and one branch was still 89 ps short. The run was stopped. Every root now
first gets a BUFx12f driver beside it, and pads (BUFx2) go between root and
driver, where each adds its own delay of about 18 ps.

2.3 Enable flops at the tap
---------------------------

The repair hook was then run on the tree of run 2 in a scratch session
(repair left out). With the enable flops on the tap net they were clocked
about 250 ps before the registers that feed them and before their scan
neighbours.

.. code-block:: text

   Endpoint: u_refit/u_operand_gate/enable_q$_DFF_P_      -89.53   slack (VIOLATED)   max
   Endpoint: u_refit/u_pair_sequencer/open_muon (SI)     -166.34   slack (VIOLATED)   min

The enable flops stay beside their gates but now take the free branch.
The gate's enable check gains the same 250 ps that the flop's input lost.

2.4 SRAM clock pins
-------------------

In run 3 each SRAM clock pin joined the nearest leaf. The leaf beside the
track buffer then carried four regfile pins of 25 fF each and its wire (115
fF), with a 131 ps slew at the pins, and the regfiles were clocked up to 110
ps after the earliest flop. Hold repair at the regfile inputs put seven
buffers on a write data path that also carries a setup path, which
finished at -24.0 ps after legalisation.

Run 4 gave each SRAM one BUFx12f beside its pin edge, driven from the net
above the nearest leaf. Skew fell to 76.8 ps. The regfile pins were still
the latest sinks (387 ps, 51 to 73 ps slew), because one buffer drove both
pins of a regfile. Run 5 gives each SRAM clock pin its own buffer. Its
regfile pins moved to 300 to 380 ps, but all eight regfile buffers hung on
one net of the free branch, and the track port registers below that net
became the latest sinks (382.6 ps, skew 81.5 ps). The global-route hook
``clock_trim.tcl`` now moves SRAM clock buffers that share a net with more
than two others to the net above it. On the run 5 database that gave 74.9
ps at SS and 66.7 ps at FF. From release 1.2 on, the moved buffers get a
BUFx24 of their own beside the driver of the net above, because hung on
that net directly they slowed its other sinks by about 15 ps and put the
track port registers over their bound (the spare cell record).

2.5 Padding rounds
------------------

With the count of pads rounded to the nearest whole pad (run 4), a branch
that got one pad too many became the new longest and the others were padded
again. Run 5 pads only whole pads that fit the gap, but the first pad at a
gate adds more delay than the later ones, so the count still overshot and
the branch means ended 21.3 ps apart after three rounds, against 12.7 ps in
run 4. Both are inside the 40 ps that the specification allows between
branches. A per-branch pad delay was not tried.

2.6 SLVT share
--------------

The placed design had 26.3% SLVT cells. The repair hook swaps SLVT cells to
LVT in order of setup slack, keeping each swap only if the worst path
through the cell keeps 40 ps, and stops at 23%. It swapped 1,879 cells with
none refused, and the slack did not move.

3. Results
==========

The figures of each run are given below. Skew is over all 6,928 core_clk
sinks, the 12 SRAM clock pins included, in func mode (shift gave the same).

===============================  ==========  ==========  ==========  ==========  ==========
Figure                           Run 1       Run 2       Run 3       Run 4       Run 5
===============================  ==========  ==========  ==========  ==========  ==========
Outcome                          Hook error  Stopped     Saved       Saved       Saved
Branch pads                      n/a         51          31          23          22
Branch means apart (ps)          n/a         89 short    16.7        12.7        21.3
WNS before repair (ps)           n/a         -188.3      -19.3       -35.6       -44.6
Hold WNS before repair (ps)      n/a         -264.5      -81.8       -62.3       -70.5
Hold buffers                     n/a         n/a         1,616       2,581       2,744
WNS after repair (ps)            n/a         n/a         -24.0       +10.3       +10.0
TNS after repair (ps)            n/a         n/a         -236.4      0           0
Hold WNS after repair (ps)       n/a         n/a         +6.3        +0.8        +3.6
Skew SS, placement (ps)          n/a         n/a         109.3       76.8        81.5
Skew FF, placement (ps)          n/a         n/a         n/a         71.0        n/a
SLVT share                       n/a         n/a         23.00%      23.00%      23.00%
Standard cells                   n/a         n/a         74,686      74,492      74,658
Run time                         2:36        stopped     7:13        7:28        7:43
===============================  ==========  ==========  ==========  ==========  ==========

4. Not Checked
==============

The figures above use placement parasitics. Run 5 with the trim is the
database that was routed. On the routed layout with extracted parasitics
its skew is 59.0 ps at SS and 32.0 ps at FF in both modes (the skew check
run record). Port register arrival against the sign-off bound was not
measured. The padding loop and the SRAM clock trim were not run again
together in one clock tree stage.
