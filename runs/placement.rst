.. ===========================================================================
.. placement.rst  First placement of the matcher at the slow corner
.. ===========================================================================

===========================================
Run Record: First Placement at SS
===========================================

1. Run
======

The RTL of commit ac11193 was taken through the flow with eight threads.

.. code-block:: text

   make ci-flow THREADS=8
   signoff run <configuration with the port entries> --early build/matcher/global_placed.odb
   make place THREADS=8

Timing is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, the
scan flops and clock gates in the netlist, 5% OCV, the 35% SRAM setup
derate, 27 ps of setup uncertainty and placement parasitics. SRAM figures
rest on the typical-only views and are estimates.

2. Outline and Utilization
==========================

The outline follows from the synthesized area as the floorplan hook
derives it. The figures are given below.

==========================================  ======================
Figure                                      Value
==========================================  ======================
Cells after synthesis                       76,179
Flops swapped to scan flops                 7,479
Cell area with scan flops (um2)             9,898.3
SRAM area (um2)                             3,932.5
Core (um)                                   173.664 x 174.960
Die (um)                                    177.984 x 179.280
Utilization at the floorplan, taps in       45.46%
Utilization after detailed placement        44.49%
Placed standard cells, taps aside           71,098
SLVT share of the placed cells              26.3%
Scan chains (core_clk x 7, ring_clk x 1)    987 to 988, and 475
==========================================  ======================

3. Timing
=========

The worst slack after each placement step is given below.

=============================  ==========  =========
Step                           WNS (ps)    TNS (ps)
=============================  ==========  =========
Global placement               +20.62      0
Detailed placement             +24.76      0
=============================  ==========  =========

The worst core_clk paths after detailed placement are listed below. Stages
count the cells from the launching flop to the capturing pin.

=============================================  ===================================  ======  =============  ==========
Start                                          End                                  Stages  Arrival (ps)   Slack (ps)
=============================================  ===================================  ======  =============  ==========
u_muon_queue/read_pointer[0]                   u_seed_match/seed_count[4]           20      806.1          +24.8
u_muon_queue/read_pointer[0]                   u_seed_match/seed_need_slope         20      804.8          +27.0
u_muon_queue/count[2]                          u_muon_queue/entry[1][28]            11      779.2          +55.9
flop behind u_seed_gate                        u_seed_match/candidate_key[66]       17      742.0          +84.7
u_config_registers/quality_min[0]              u_seed_match/candidate[1]            15      722.6          +110.1
=============================================  ===================================  ======  =============  ==========

The two worst paths read the head of the muon queue and decode the count
entry of its crossing in the same cycle, through two fanout buffers of 18
and 29 loads.

.. code-block:: text

   Startpoint: u_muon_queue/read_pointer[0]$_SDFFE_PP0P_
   Endpoint: u_seed_match/seed_count[4]$_SDFFE_PP0P_
       18   16.69   32.60   35.26   92.29 v place8047/Y (BUFx6f_ASAP7_75t_L)
       29   23.41   54.51   52.10  390.18 ^ u_seed_match/place5892/Y (BUFx6f_ASAP7_75t_L)
        6    6.28   61.90   68.74  735.74 v u_seed_match/_09273_/Y (OR5x1_ASAP7_75t_SL)
                                   806.12   data arrival time
                                    24.76   slack (MET)

4. Run Times
============

The time of each step on eight threads is given below.

=============================  ==========
Step                           Time (s)
=============================  ==========
Yosys                          151
Netlist to database            13
Floorplan and scan swap        78
Macro placement                13
Taps                           11
Power grid and supply check    75
Global placement without pins  51
Pin placement                  13
Global placement               288
Resize                         124
Detailed placement             146
=============================  ==========

Synthesis through global placement took 693 s, and with the floorplan
check (4 s) and the early sign-off run (68 s) CI's part is about 13 minutes.

5. Not Checked
==============

No clock tree exists yet, so the slack above has ideal clocks. The hold
corner was loaded but not repaired, and shift mode is not timed in the flow
(the early sign-off run reads it). The SLVT share is above the 25% target.
Routing, congestion and IR drop were not run.

6. Rerun After the Ring Stage Change
====================================

Commit 87b8712 changed only how ``ring_node`` writes its payload words. The
flow was run again from a clean build folder with ``make place THREADS=8``
(17 min 47 s of wall time, beside other jobs). The figures are given below.

=======================================  ==================
Figure                                   Value
=======================================  ==================
WNS after global placement (ps)          +31.45
WNS after detailed placement (ps)        +29.04
TNS (ps)                                 0
Placed standard cells, taps aside        70,931
Tap cells                                4,225
SLVT share of the placed cells           26.6%
=======================================  ==================

The floorplan and scan check passed on the placed database.
