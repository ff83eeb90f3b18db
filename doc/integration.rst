.. ===========================================================================
.. integration.rst  Notes for placing the matcher macro at chip level
.. ===========================================================================

==============================================
Cooper-MTM Sector Matcher: Integration Notes
==============================================

1. Block
========

``matcher`` is a hard macro on ASAP7 that serves one 30-degree phi sector
of the level-1 muon trigger. The trigger ASIC places twelve identical
copies. The outline is 177.984 um by 179.28 um, as given in the LEF.
Ports and record formats are specified in "Cooper-MTM Sector Matcher:
Interface".

The figures in this document come from the layout run of release 1.2.1:
``make signoff-flow`` on a fresh clone of commit 5501c33 with an empty
build folder (on 2026-12-27), which rebuilt the block to GDS, followed on
the same build by the checks of ``make signoff`` at commit 8e347e8
(``SIGNOFF_FLOW=none``), which wrote the views and ran the sign-off and the
project's own scripts. The sign-off failed ``rebuilt``, because the views
committed before the run were those of release 1.2, and ``faults`` on the
four-state reset check's fault patch, which no longer applied to the
changed result port. The views of this run and the corrected patch were
committed after it. The clean run, ``make signoff-flow`` on a fresh
clone of commit e02a7f5 with an empty build folder (on 2026-12-27)
followed by the checks of ``make signoff`` at commit 1e93c7e on that
build, repeated the layout digest of every stage and all nine views byte
for byte, and its sign-off gave the same figures. The power figures of
section 4.1 and the reference arrivals of section 7.1 come from the clean
run alone. The scripts that give each figure are named with it.

Release 1.2.1 differs from release 1.2 in its resets. Each reset
synchronizer's output register is a plain flop, so each domain's reset
asserts at a clock edge, the result and ring outputs are gated by it, the
ring side of the command FIFO takes the read pointer through a third
register, and a stale yield of the free-cycle arbitration is cleared.
These are changes of the RTL, so the layout is new, and its timing, clock
and power figures differ from those of release 1.2 for these reasons.

2. Hand-off Views
=================

The views are written by ``make handoff`` from the final database of
``make signoff-flow`` to ``build/handoff/``, and are listed below.

=================  ============================  ==============================
View               File                          Content
=================  ============================  ==============================
GDS                matcher.gds                   Final layout with the SRAMs
LEF                matcher.lef                   Abstract with pins, and
                                                 obstructions on M1 to M9
Liberty, SS        matcher_ss.lib                Timing at SS, 0.63 V, 100 C
Liberty, FF        matcher_ff.lib                Timing at FF
Netlist            matcher.v                     Final netlist with scan
SPEF               matcher_ss.spef,              Sign-off extraction of the
                   matcher_ff.spef               final database
SDC                matcher_func.sdc,             Constraints of both modes,
                   matcher_shift.sdc             every value resolved
=================  ============================  ==============================

Each Liberty view is written in a session with its corner alone and
without a driving cell at the ports. The arcs carry the clock insertion
delay of the block, and ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs give it on core_clk and ring_clk. The setup arcs of the SS view and
the hold arcs of the FF view carry the block's OCV as a constant adder for
each input port. The adder is the difference between the flat block's
slack with the derates of its own constraints and without them, less the
part by which the reference arrival of section 7.1 moves. The
clock-to-output arcs of the FF view give the nominal early path, and the
chip's own derates apply to the clock-to-output arcs of both views. The
SRAM figures inside the views rest on the kit's typical-only SRAM models
and are estimates.

3. Pins and Edges
=================

Each port group leaves on one edge, as given below. Pin layers and
positions are given in the LEF. Release 1.2.1 moved 235 of the 412
signal pins along their edges, by at most 11.9 um and by 1.15 um at the
median of those that moved, on the same edges and layers and within the
same outline, so the chip must take the LEF of release 1.2.1.

======  =====  ====================================================
Edge    Pins   Ports
======  =====  ====================================================
North   57     core_clk, ring_clk, core_rst_n, ring_rst_n,
               ring_in\_\*, ring_out\_\*, scan_en, scan_in, scan_out
West    129    trk_valid, trk_data
East    161    mu_valid, mu_data
South   65     res_valid, res_data
======  =====  ====================================================

Forty bits of ``trk_data`` (88 to 127) and forty of ``mu_data`` (18 to
25, 45 to 52, 72 to 79, 99 to 106 and 152 to 159) reach no logic in the
netlist, so they have no timing arcs in the Liberty views and need no
timing at chip level.

The ten top bits of ``res_data`` (54 to 63) are zero in both beats of
every record ("Cooper-MTM Sector Matcher: Interface", section 9). In the
netlist each of them is driven by a tie-low cell of its own (TIELOx1 in
``u_refit/u_result_select``), so no timing path ends at them. They have no
timing arcs in the Liberty views either and need no timing at chip level.
The sign-off configuration lists the same ten bits as constant outputs.
``scan_en`` has no arc in either view, because the views are written in
func mode, whose constraints hold it at 0.

4. Power
========

4.1 Standard Cells
------------------

The standard-cell power at full load (four pairs per crossing) and idle
(tracks streaming, no muons) is given below for TT (0.7 V, 25 C), SS
(0.63 V, 100 C) and FF (0.77 V, 0 C). The figures come from the power
run of the clean run (``tests/power/run.sh``, the script of
``make power-ratio``, at commit 1e93c7e on the clean run's database). That
run simulates the testbench's workload on the final netlist and reads both
windows at each corner with parasitics extracted from the routed database.
The SRAMs are left out, and the total includes the two clock nets that the
clock ports drive.

======  ===========  ============  ==========  =========  ========
Corner  Window       Sequential    Combin.     Clock      Total
======  ===========  ============  ==========  =========  ========
TT      Full load    10.09 mW      16.15 mW    9.87 mW    36.11 mW
TT      Idle         1.42 mW       0.42 mW     2.17 mW    4.01 mW
SS      Full load    8.08 mW       12.88 mW    8.08 mW    29.05 mW
SS      Idle         1.19 mW       0.59 mW     1.83 mW    3.61 mW
FF      Full load    12.91 mW      21.52 mW    13.73 mW   48.16 mW
FF      Idle         1.80 mW       0.52 mW     3.02 mW    5.34 mW
======  ===========  ============  ==========  =========  ========

Idle power is 11.12% of full load at TT, 12.41% at SS and 11.10% at FF.
The specification's limit of 15% holds at TT, SS and FF, and
``make power-ratio`` fails when any corner exceeds it.

4.2 SRAMs
---------

The SRAM power is counted in two ways, as given below. The sign-off
command adds 2 mW to the power that each macro's own Liberty model gives
on the workload run at TT. The specification counts each SRAM at 2 mW.
Both rest on the typical-only SRAM models and are estimates.

=======================  =====  ====================  ==================
Macro                    Count  Sign-off count        Specification
=======================  =====  ====================  ==================
fakeram_256x64           4      3.15 + 2 = 5.15 mW    2 mW
fakeregfile_128x64       4      6.17 + 2 = 8.17 mW    2 mW
All eight                8      53.28 mW              16 mW
=======================  =====  ====================  ==================

The sign-off count is 3.3 times the specification's. The total is the
sign-off figure of the release run of release 1.2.1 (53.28 mW), and the
split by macro is the per-instance power of the same sign-off run.

5. Power Pins and Grid
======================

The block is fed only through its M9 straps, which the chip's grid must
connect. The straps are listed below.

=====  =====  =========  ===========  =======  ==============================
Net    Count  Direction  Width        Pitch    Position (x, um, lower edge)
=====  =====  =========  ===========  =======  ==============================
VDD    16     vertical   1.6 um       10.8 um  7.56, 18.36, ... 169.56
VSS    16     vertical   1.6 um       10.8 um  4.36, 15.16, ... 166.36
=====  =====  =========  ===========  =======  ==============================

Each strap runs from y = 2.151 um to 177.129 um. Under M9 the block's own
grid is a horizontal M8 mesh of the same width and pitch, straps on M7 at
10.8 um and on M6 and M5 at 5.4 um, and rails on M1 and M2. Each SRAM and
regfile has M5 straps of its own at 1.728 um over its M4 power pins
("Cooper-MTM Sector Matcher: Specification", section 7.2).

The static IR drop of the block, from ideal supplies at its sixteen M9
strap shapes, is given below. The SRAMs are counted as the sign-off
command counts them (section 4.2). No run has been made with each SRAM at
the specification's 2 mW.

=====  ========  =======  ======================================  ===========
Rail   Drop      Share    Worst point                             Run
=====  ========  =======  ======================================  ===========
VDD    10.2 mV   1.46%    clock_sram_4 (24.9, 174.2 um)           layout run
VSS    9.6 mV    1.37%    clock_sram_8 (25.7, 174.4 um)           layout run
=====  ========  =======  ======================================  ===========

The specification's limit for the block is 3% per rail. The drop of the
chip's grid up to the M9 straps adds to the block's own, so the chip's IR
budget must leave the block its 3% on each rail.

6. Clocks
=========

6.1 Insertion Delay
-------------------

The insertion delay from each clock pin to the clock pins of the
registers, and of the SRAMs apart, is given below. It is the rising-edge
arrival on sign-off's extraction in func mode, without derates, from
``make check-latency`` in the layout run.

==========  ======  =========  =====  ========  ========  ========  ========
Clock       Corner  Sinks      Count  Mean      Minimum   Maximum   Skew
==========  ======  =========  =====  ========  ========  ========  ========
core_clk    SS      registers  6947   288.8 ps  245.0 ps  314.0 ps  68.9 ps
core_clk    SS      SRAMs      12     297.4 ps  276.4 ps  313.1 ps  36.8 ps
ring_clk    SS      registers  482    97.9 ps   94.4 ps   101.3 ps  6.8 ps
core_clk    FF      registers  6947   183.0 ps  150.9 ps  212.9 ps  62.0 ps
core_clk    FF      SRAMs      12     196.4 ps  176.2 ps  212.5 ps  36.3 ps
ring_clk    FF      registers  482    63.6 ps   59.9 ps   66.9 ps   7.1 ps
==========  ======  =========  =====  ========  ========  ========  ========

The core_clk skew over all sinks with the 5% derates is 72.4 ps at SS and
65.1 ps at FF in both modes (``make check-skew``), against the
specification's limit of 80 ps. The latest
sinks are the port registers of ``u_track_input`` at the west edge.

6.2 Clock Tree at Chip Level
----------------------------

The port budgets of section 7 count from the mean arrival at the block's
registers. To leave the full outside budget, the chip's registers that
exchange data with a sector are clocked one mean insertion delay after
that sector's core_clk pin. Sign-off's mean core_clk arrival at the
block's registers is 287.2 ps at SS and 181.7 ps at FF (layout run), so
the chip's branch to those registers must follow the 105.5 ps between the
corners, or the difference is lost at one of them. The
twelve sectors are identical, and the chip's tree balances them by
delivering core_clk to the twelve core_clk pins at one arrival. Any skew
between those pins, and any departure of the chip registers on the
track, muon and result paths from the arrival above, is taken from the
outside part of each budget.
ring_clk is treated in the same way with its own insertion delay. Both
clocks are timed at chip level with the views' clock tree path arcs and
propagated clocks.

6.3 Resets and Crossings
------------------------

The clock and reset inputs are given below.

============  =========================  =====================================
Port          Drive                      Use inside
============  =========================  =====================================
core_clk      1.122 GHz (891 ps)         Core logic, gated at a central tap
ring_clk      40.08 MHz (24.95 ns),      Ring stage and FIFO write side
              asynchronous to core_clk
core_rst_n    Asynchronous, active low   reset_sync on core_clk, passed into
                                         ring_clk
ring_rst_n    Asynchronous, active low   reset_sync on ring_clk, passed into
                                         core_clk
============  =========================  =====================================

The only crossings between the clocks are inside the block. All data ports
are synchronous to their clock, and the chip adds no synchronizer on them
or on the resets. In shift mode both clocks run at 100 MHz and
``scan_en`` is high. In functional operation ``scan_en`` must be held low.

7. Timing at the Ports
======================

7.1 Budgets
-----------

The port budgets of "Cooper-MTM Sector Matcher: Specification", section
8.3, are given below. They count from the mean clock arrival at the
block's registers, and the chip must meet the outside part.

==============  ==========  =============  =============  ==================
Ports           Clock       Outside delay  Outside delay  Inside budget
                            (max)          (min)          (setup)
==============  ==========  =============  =============  ==================
trk\_\*         core_clk    400 ps         0 ps           464 ps
mu\_\*          core_clk    360 ps         0 ps           504 ps
res\_\*         core_clk    445 ps         0 ps           419 ps
ring_in\_\*     ring_clk    9,980 ps       0 ps           14,943 ps
ring_out\_\*    ring_clk    9,980 ps       0 ps           14,943 ps
==============  ==========  =============  =============  ==================

Each port is driven by a BUFx4 and loaded with 5 fF in the block's own
constraints. In the resolved SDC each delay counts from one reference
register, whose clock arrival is given below. The arrivals were read in
OpenSTA from the final database of the clean run of section 1, with the
hand-off SPEF, the resolved SDC and one corner a session. With the clock
pin at 0 ps, a delay of the SDC is seen at the block's pins shifted by
that arrival (late for setup, early for hold).

==========  ======  ================  ================
Clock       Corner  Early arrival     Late arrival
==========  ======  ================  ================
core_clk    SS      256.4 ps          303.5 ps
ring_clk    SS      87.1 ps           102.8 ps
core_clk    FF      169.6 ps          199.4 ps
ring_clk    FF      57.0 ps           66.8 ps
==========  ======  ================  ================

7.2 Slack at the Ports
----------------------

``make check-views`` times each Liberty view in a one-instance wrapper
and compares it with the flat block on sign-off's extraction. The
wrapper has no clock tree above the block, the port delays of the
resolved SDC shifted as in section 7.1, and 5% cell derates. The worst
slack of each port group is given below, from the views written with the
adders of section 2 in the layout run.

==============  ===========  ===========  =======  ========  ========  =======
Ports           SS setup,    SS setup,    Gap      FF hold,  FF hold,  Gap
                view         flat                  view      flat
==============  ===========  ===========  =======  ========  ========  =======
trk\_\*         80.8 ps      80.8 ps      0.0 ps   14.5 ps   14.5 ps   0.0 ps
mu\_\*          104.1 ps     104.1 ps     0.0 ps   13.7 ps   13.7 ps   0.0 ps
res\_\*         33.4 ps      33.1 ps      0.3 ps   68.2 ps   68.6 ps   -0.3 ps
ring_in\_\*     14,430.7 ps  14,430.7 ps  0.0 ps   16.6 ps   16.6 ps   0.0 ps
ring_out\_\*    14,702.0 ps  14,701.7 ps  0.3 ps   54.2 ps   54.5 ps   -0.3 ps
==============  ===========  ===========  =======  ========  ========  =======

The check passes, with a limit of 5 ps for each group and port. The
largest gap at one port is 0.7 ps in setup at SS and 0.8 ps in hold at
FF, both on ``res_*``. The adders of the inputs come from the same
flat slacks that the check reads, so there the check shows that the
written arcs give the flat figure at every port. The worst ``res_*``
setup path starts at the core reset register, which gates the result
port (sign-off ``slack``, +33.1 ps to ``res_data[40]``).

7.3 Hold Margin
---------------

The flat FF hold slacks of the table above are the margin that the block
leaves to the chip with an outside minimum delay of 0 ps. The chip's
data may reach the input pins that much before the mean clock arrival at
the block's registers, and its capture on the result and ring outputs may
be that much late, before hold fails. The smallest margin is 13.7 ps on
``mu_*``. Hold at chip level can be judged on the FF view, whose slack
at each port is within 5 ps of the flat block's.

8. Layers, Keep-outs and Fill
=============================

Signals are routed on M1 to M7. The supplies use the M1 and M2 rails,
straps on M5, M6 and M7, and the M8 and M9 mesh, and M8 and M9 carry no
signal. The LEF obstructs every layer from M1 to M9 over the whole
outline, so the chip routes nothing over the block and reaches it only at
the signal pins on its edges and at the M9 straps.

The flow places filler cells but inserts no metal fill. The block passes
DRC without fill (sign-off ``drc``, layout run of commit 5501c33), so metal
fill is the chip's, and the chip's fill must stay off the block's outline
on every layer that the LEF obstructs.

9. Parasitics
=============

The sign-off command extracts both corners with the kit's one set of RC
rules, so the SS and FF SPEF files are identical. The block's timing at
both corners therefore rests on nominal wire RC. For flat timing, the chip
must use its own extraction of the block at each corner, or treat the
block's SPEF as nominal and cover the RC spread of its corners by margin.

10. Bring-up
============

10.1 Reset Sequence
-------------------

Either reset must be held low for at least four ring_clk cycles (99.8 ns,
"Cooper-MTM Sector Matcher: Specification", section 4.3), with both
clocks running. The resets can be released in either order. After a
reset rises, the ports behind it ignore the first two edges of their
clock and take a word at the third ("Cooper-MTM Sector Matcher:
Interface", section 12). Each sector can be reset alone.

10.2 Ring Load
--------------

SRAM contents are undefined at power-up and survive both resets. After
power-up each sector needs a full load over the register ring before
muons are sent. The frames of a full load of one sector are given below.

===========================================  ==========
Content                                      Frames
===========================================  ==========
Coefficient rows (40 bins, 6 rows, 4 SRAMs)  960
Slope rows (40 bins)                         40
Configuration registers                      10
Schedule table (6 lane cycles)               6
Total                                        1,016
===========================================  ==========

Frames are five ring_clk cycles each and can be sent back to back, so a
full load takes 5,080 ring_clk cycles (127 us) for one sector and 60,960
cycles (1.52 ms) for all twelve.

A core reset restores the configuration registers and the schedule table
to their reset values, and the coefficient SRAMs keep their contents.
After each core reset, any of the 16 frames of configuration and schedule
that was changed from its reset value must be sent again before muons are
sent. Commands still waiting in the FIFO at the first core_clk edge after
core_rst_n falls, and frames whose last word reaches the sector while
core_rst_n is low or at the first ring_clk edge after it rises, are lost
without a flag and must be sent again. A frame whose last word arrives at
the second edge can be lost or applied, and one that ends later is
applied, even if it began during the reset. Muons can follow two ring_clk
cycles after the last word of the reload reaches the sector.

A ring reset of one sector clears its FIFO and ``ring_drop`` flag and
leaves its core running. From the first ring_clk edge after ring_rst_n
falls until the reset ends, the sector forwards nothing, so frames for it
and for every later position in the chain are lost, and must be sent again
after the next start flag. A frame that the sector was forwarding when
the reset fell reaches the later sectors cut short, and none of them takes
it.

10.3 Ring Chain
---------------

The twelve sectors form one open chain on ring_clk. The ring controller
drives ``ring_in_*`` of position 0, each sector's ``ring_out_*`` drives
``ring_in_*`` of the next, and ``ring_out_*`` of position 11 returns to
the controller. It must not be fed into position 0 again, because hop
counts wrap modulo 16 and a frame would be taken by a second sector. A
header sent with hop ``n`` returns to the controller with hop ``n + 4``
after 12 cycles.

10.4 Ring Drop Flag
-------------------

The first beat of each result record carries the ``ring_drop`` flag
("Cooper-MTM Sector Matcher: Interface", section 9.1). It is set when a
ring command was dropped with the command FIFO full, and it stays set in
every later record until a ring reset of the sector. At the specified ring
period the FIFO of a running sector does not fill, so the flag indicates
a ring clock faster than specified or a fault. Which command was lost is
not known, so the sector then needs a ring reset and a full load.
