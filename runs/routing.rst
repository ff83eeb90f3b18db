.. ===========================================================================
.. routing.rst  Global and detailed routing of the matcher to GDS
.. ===========================================================================

==========================================
Run Record: Routing, Fill and GDS at SS
==========================================

1. Runs
=======

The routed block follows clock tree run 5 (the clock tree run record). The
stages were run one after the other, each from the database that the stage
before saved.

.. code-block:: text

   make grt THREADS=8
   make route THREADS=7
   make final THREADS=8

Signal routing uses M2 to M7 with the platform's layer adjustment of 0.25,
and clock nets M4 to M7. M8 and M9 carry only the supply mesh. Repair at
global routing has the 10 ps setup and hold margins of the clock tree stage
at both corners. SRAM figures rest on the typical-only views and are
estimates.

2. Global Routing
=================

Two global routes were stopped before repair had finished, once to fix the
SRAM clocks (clock tree run 5) and once to add the SRAM clock trim. Both had
reached the same congestion as the kept run, so no routing setting was
changed. The first pass had some overflow, and one extra iteration removed
it. The congestion report of the kept run is given below.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              733376        227760           31.06%             0 /  0 /  0
   M3              964977        277421           28.75%             0 /  0 /  0
   M4              741598         79464           10.72%             0 /  0 /  0
   M5              754501         48676            6.45%             0 /  0 /  0
   M6              517849         27292            5.27%             0 /  0 /  0
   M7              523337          2479            0.47%             0 /  0 /  0
   Total          4235638        663092           15.66%             0 /  0 /  0

With no overflow left, no congestion map was written and nothing was
changed for congestion. Repair with global-route parasitics found 57 setup
endpoints (WNS -24.1 ps) and 450 hold endpoints, and ended at +10.6 ps
setup with 468 more hold buffers. The flow's metrics then read +9.74 ps
setup and +9.59 ps hold, TNS 0. The report written by the global-route hook
in the same session read -12,646 ps setup (TNS -530,020 ps), while none of
the paths that it listed failed. A fresh session on the saved database with
the same guides read +44.0 ps and TNS 0, so the figure was taken as a
fault of that session. Its cause was not found.

The antenna repair and check of the stock flow took ten minutes and found
nothing, because the kit has no antenna rules and no diode cell. Both are
switched off for the next run.

3. Detailed Routing
===================

Detailed routing on seven threads took 1,907 s and ended without a
violation.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23537.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 3051.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 2181.      (iteration 2)
   [INFO DRT-0199]   Number of violations = 67.        (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 389750 um.
   Total number of vias = 773676.

The wire length by layer is given below.

=========  ===============
Layer      Wire (um)
=========  ===============
M2         108,387
M3         168,482
M4         67,796
M5         28,247
M6         15,459
M7         1,376
M8, M9     0
=========  ===============

The stock flow's antenna check after detailed routing took about 16 minutes
and found no violation. Filler placement then added 112,439 fill and decap
cells.

4. Final Report and GDS
=======================

The final stage extracted 75,539 nets with OpenRCX and timed both corners
with that one SPEF. Its figures are given below, next to those of the two
stages before it.

===============================  ===============  ===============  ===============
Figure                           Clock tree       Global route     Final
===============================  ===============  ===============  ===============
Parasitics                       Placement        Global route     Extracted
Setup WNS, SS (ps)               +9.97            +9.74            -17.32
Setup TNS (ps)                   0                0                -80.6
Setup endpoints failing          0                0                10
Hold WNS, SS and FF (ps)         +3.59            +9.59            -4.58
Hold TNS (ps)                    0                0                -16.0
Hold endpoints failing           0                0                7
Global route overflow            n/a              0                n/a
Router violations                n/a              n/a              0
Standard cells, fill aside       74,658           75,129           75,129
SLVT share                       23.00%           22.90%           22.90%
Cell area, SRAMs in (um2)        n/a              14,042           14,042
Stage run time (s)               463              1,222            2,884 (route)
===============================  ===============  ===============  ===============

The worst setup path runs from a track port register through four hold
buffers into a regfile write data pin. The last hold buffer (BUFx2, RVT)
drives two regfile pins over 21 fF with a 176 ps slew, and the clock of
that regfile arrives through ``clock_sram_4`` with a 102 ps slew at its
input since the trim moved it to the upper tree net.

.. code-block:: text

   Startpoint: u_track_input/port_data[87]$_DFFE_PP_
   Endpoint: u_track_buffer/u_track0/u_ram
     2   21.33  175.88   81.12 1080.26 ^ u_track_buffer/hold7761/Y (BUFx2_ASAP7_75t_R)
                143.33   28.68 1108.94 ^ u_track_buffer/u_track0/u_ram/wdata_in[10] (fakeregfile_128x64)
                102.42   29.51 1095.90 ^ clock_sram_4/A (BUFx12f_ASAP7_75t_L)
                                -17.32   slack (VIOLATED)

The worst hold path is ``mu_data[143]`` into
``u_muon_queue/port_phi_vertex[17]`` at FF (-4.58 ps). The 10 ps hold
margin of the flow did not cover the move from global-route to extracted
parasitics.

The flow's own IR analysis (default activity, every M9 strap a source) read
9.81% on VDD and 10.49% on VSS at SS, against the 3% limit. Sign-off's IR
check with the SRAMs at 2 mW was not run.

The GDS was streamed from the final database with ``GDS_ALLOW_EMPTY =
fake.*``, which leaves the SRAM cells empty, and the merge found no orphan
cell. The routed layout picture ``runs/routed.png`` was drawn from that GDS
by ``make routed-picture``.

5. Not Checked
==============

Setup and hold are missed on the final layout and no repair round ran on
it. The next step is an ECO round on the final database with the extracted
parasitics (repair, incremental global and detailed routing), with more
hold margin at the regfile inputs. The sign-off command, DRC and LVS on the
GDS, and the port register check were not run. Metal density fill is not
configured for this kit. The antenna settings added after this run take
effect from the next global route.
