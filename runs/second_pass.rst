.. ===========================================================================
.. second_pass.rst  Second pass to GDS after the idle gating change
.. ===========================================================================

=====================================================
Run Record: Second Pass with Gated Idle Branches
=====================================================

1. Run
======

The block was rebuilt from synthesis with ``make signoff-flow`` at commit
8c082b2, on 8 threads. It differs from the first pass in three ways:

* The RTL of commit 6aa18a6 moves 712 flops off the free branch of
  core_clk (coefficient read registers, configuration registers, muon stage
  registers and the residual stage), and adds two clock gates, so the tree
  script now expects ten.
* scan_en is free of case analysis in the flow, so repair builds its buffer
  tree and repairs the hold of the shift paths. The flow bounds it with no
  outside delay and cuts its paths to ring_clk.
* A repair stage on the routed database (``make eco``) follows the final
  report, from sign-off's own extraction of that database.

Two starts were stopped before this run. The first stopped after global
placement, where ``check_setup`` found the scan enable pins unconstrained.
The second gave -9.7 ns after detailed placement, because a ring_clk input
delay on scan_en met the core_clk synchronizers through their crossing
bounds. Both were fixed in ``constraints/func.sdc`` before this run.

2. Stages
=========

The flow's own figures at each stage are given below, at SS with the
flow's estimated parasitics (ideal clocks until the tree exists).

==================  ==========  ==========  ========  ==========  ==================
Stage               Setup (ps)  Hold (ps)   TNS (ps)  Cells       Note
==================  ==========  ==========  ========  ==========  ==================
Global placement    +29.59                  0                     timing-driven
Detailed placement  +32.23                  0         71,261      45% utilization
Clock tree          +13.48      +6.78       0         74,841      2,570 hold buffers
Global route        +10.76      +9.97       0         75,215      0 overflow
Detailed route      +14.85                  0                     0 router violations
==================  ==========  ==========  ========  ==========  ==================

Cells exclude the 4,225 taps and the eight SRAMs. The tree script padded
the ten gated branches and the free branch to within 15.2 ps of each other
(25 pads), and the SLVT share after the tree was 23.0%.

Detailed routing took 18.7 minutes on 8 threads and ended with no router
violation (775,991 vias). The flow's final report gave +14.85 ps setup at
SS from its own extraction.

3. Repair on the Routed Database
================================

``make eco-parasitics`` ran the sign-off command's extraction alone on the
routed database, and ``make eco`` read its SPEF for SS and FF. The script's
own lines are given below.

.. code-block:: text

   eco: before   setup    14.85 ps, TNS      0.00 ps, hold    -0.27 ps
   eco: mean core_clk arrival 310.1 ps, 0 port registers moved
   [INFO RSZ-0046] Found 218 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 84 hold buffers.
   eco: repaired setup    14.85 ps, TNS      0.00 ps, hold    10.00 ps
   eco: 215 new or resized cells
   eco: 429 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   eco: after    setup    14.79 ps, TNS      0.00 ps, hold     5.94 ps

Setup needed no repair. Hold was 0.27 ps short at FF on sign-off's
parasitics, and the repair at a 10 ps margin added 84 hold buffers. No
port register lay more than 30 ps from the mean clock arrival, so none was
moved. The figures after the repair come from the flow's own extraction,
which is not sign-off's, so the hold figure is 4 ps below the repair's
target. The routed block has 75,453 cells without taps, fill and SRAMs.

The same stage was tried first on the database of the first pass (sign-off
SPEF of that database). It took setup from -17.32 to +15.85 ps and hold
from -7.29 to +10.00 ps with 227 new or resized cells, and the router ended
with no violation after 11.7 minutes. That database was not carried on.

4. Sign-Off
===========

``signoff run signoff/matcher.toml -j 8 --record`` was run on the final
database after the repair. It ended as below and wrote
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN matcher (not signed off): 27 passed; open: rtl, ir; not applicable: frozen, antenna, rebuilt, levels, record

The main figures of that run are given below.

==============================  =================================
Figure                          Value
==============================  =================================
Setup slack, func, SS           +14.8 ps
Hold slack, FF (both modes)     +3.6 ps
core_clk skew                   58.4 ps
Port register offset            30.5 ps (limit 44.6 ps)
Clock pin slew, TT              23.4 ps
DRC and router violations       0
Power on the workload, TT       63.4 mW (53.3 mW of it SRAMs)
Static IR drop                  3.51% (limit 3%)
Cells as placed                 75,453 (synthesis 76,251)
Utilization                     46.4%
==============================  =================================

The two open checks are listed in ``signoff/pending``. The rtl check
leaves one register (head_blocked) unmatched, because synthesis keeps bit
0 of open_last_row as the inverse of bit 0 of open_first_row and the
check takes the removed register as a free input. An RTL assertion of the
invariant passes in all runs and fails on a copy with the range one row
short. The IR drop peaks at the west regfile u_track2. The command adds
the 2 mW of ``power.macro_mw`` to the 12.3 mW that the regfile's own
Liberty gives it, where the specification counts each SRAM at 2 mW.

The first run on the same database before the patch fix of the repair
script failed drc, routing and lvs on the lost router patches, and
passed slack, clocks, electrical and crossings, whose pending rows were
then removed.

5. Own Checks
=============

The project's own scripts were run on the same final database: skew
64.1 ps at SS and 59.4 ps at FF in both modes (``make check-skew``), SLVT
22.85% (``make check-slvt``), the floorplan and scan check, the four-state
reset check, the scan shift on all eight chains and its two fault runs, and
the idle power ratio of 11.36% (``runs/power_ratio.rst``). The hand-off
views were written by ``make handoff`` and equal the committed copies in
``views/`` (sign-off ``rebuilt``, 3 of 3).

The stages of ``make signoff`` were run target by target on this checkout
(``signoff-flow``, ``handoff``, the sign-off run and each own check), not
as one ``make signoff`` from a clean checkout.
