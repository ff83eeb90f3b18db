.. ===========================================================================
.. integration.rst  Notes for placing the matcher macro at top level
.. ===========================================================================

==============================================
Cooper-MTM Sector Matcher: Integration Notes
==============================================

1. Block
========

``matcher`` is a hard macro on ASAP7 that serves one 30-degree phi sector.
The trigger ASIC places twelve copies, and all of them are identical. The
outline is near square and is fixed at RTL freeze from the trial
placement. Until then its size is an estimate of 134 to 154 um on a side
("Cooper-MTM Sector Matcher: Specification", section 7.3). Ports and
record formats are specified in "Cooper-MTM Sector Matcher: Interface".

2. Pins and edges
=================

Each port group leaves on one edge, as given below. Pin layers and
positions are given in the LEF.

======  =====  ====================================================
Edge    Pins   Ports
======  =====  ====================================================
North   57     core_clk, ring_clk, core_rst_n, ring_rst_n,
               ring_in\_\*, ring_out\_\*, scan_en, scan_in, scan_out
West    129    trk_valid, trk_data
East    161    mu_valid, mu_data
South   65     res_valid, res_data
======  =====  ====================================================

The track finder should be placed to the west of the sectors' west edges
and the muon inputs brought to the east edges, because the port budgets
of section 5 leave the top little time on those paths. The result pins
face the global-trigger serializer. The block uses all layers from M1 to
M9, so the top routes nothing over it.

3. Power
========

The power pins are the VDD and VSS straps of the block's M9 mesh. The top
connects its grid to them on M9. The block holds its static IR drop to
3% per rail from these pins, with each SRAM counted at 2 mW. The top's
drop up to the pins adds to it, so the top's share of the chip's IR limit
must leave that 3% to each block.

The idle and full-load power of the standard cells is handed off with the
views. Idle is taken with tracks streaming and no muons, and full load
with four pairs per crossing, both from the testbench's workload run.

4. Clocks, resets and synchronizers
===================================

The clocks and the reset inputs are given below.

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

In shift mode both clocks run at 100 MHz and ``scan_en`` is high. In
functional operation ``scan_en`` must be held low.

Either reset must be held low for at least four ring_clk cycles (99.8 ns,
"Cooper-MTM Sector Matcher: Specification", section 4.3),
with both clocks running. The top needs no synchronizer on the
resets. After a reset rises, the ports behind it ignore the first two
edges of their clock and take a word at the third. Each sector can be
reset alone.

The only crossings between the clocks are inside the block: the command
FIFO with Gray pointers and two-flop synchronizers, the ``ring_drop`` flag
with a two-flop synchronizer, and the reset passages. All data ports are
synchronous to their clock, and the top adds no synchronizer on them. The
ring controller and the ring wiring between sectors run on ring_clk.

5. Port timing
==============

The port budgets of the block are given in "Cooper-MTM Sector Matcher:
Specification", section 8.3. They count from the mean clock arrival at the
block's port registers, whose insertion delay is in the Liberty views. The
top must meet the outside part of each budget, as listed below.

=============  ===========================================================
Ports          Top-level requirement
=============  ===========================================================
trk\_\*        Data at the pins at most 400 ps after the mean core_clk
               arrival at the block's registers, and not before it
mu\_\*         The same, at most 360 ps after
res\_\*        The path from the pins to the serializer's capture takes at
               most 445 ps, and at least 0 ps
ring_in\_\*    Data at the pins at most 9.98 ns after the mean ring_clk
               arrival, and not before it
ring_out\_\*   The path from the pins to the next capture takes at most
               9.98 ns, and at least 0 ps
=============  ===========================================================

The clock skew between the track finder, the muon inputs, the serializer
and each sector counts against these figures, so the top balances its
core_clk tree to the block's mean arrival as the Liberty view gives it.

Between two sectors the ring budgets do not add up to a split of one
period, because each block keeps 60% of the period inside. The hop from
one sector's ``ring_out_*`` to the next sector's ``ring_in_*`` is
therefore timed at the top from the Liberty arcs of both copies. The port
registers sit at the north edge, so the hop is a register-to-register
path with wiring between adjacent macros, which is short against the
24.95 ns period.

6. Hand-off views
=================

The views are written by ``make handoff`` from the final database of
``make signoff-flow`` to ``build/handoff/``. The parasitics are the sign-off
command's own extraction of that database. It extracts both corners with
the kit's one set of RC rules, so the two SPEF files are identical.

=================  ============================  ==============================
View               File                          Content
=================  ============================  ==============================
GDS                matcher.gds                   Final layout with the SRAMs
LEF                matcher.lef                   Abstract with pins and
                                                 obstructions on M1 to M9
Liberty, SS        matcher_ss.lib                Timing at SS, 0.63 V, 100 C
Liberty, FF        matcher_ff.lib                Timing at FF
Netlist            matcher.v                     Final netlist with scan
SPEF               matcher_ss.spef,              Extracted parasitics of the
                   matcher_ff.spef               SS and FF timing
SDC                matcher_func.sdc,             Constraints of both modes
                   matcher_shift.sdc
=================  ============================  ==============================

Each Liberty view is written in a session with its corner alone and from
an SDC without the clock port's driving cell, so that the arcs do not
carry that cell's delay and each view has the clock-to-output figures of
its corner. The SRAM arcs inside the SS view carry the 35% setup derate
of the specification, and the SRAM figures in it are estimates.

7. Register ring
================

The twelve sectors form one open chain on ring_clk. The ring controller
drives ``ring_in_*`` of the sector at chain position 0, and each sector's
``ring_out_*`` drives ``ring_in_*`` of the next. The ``ring_out_*`` of
position 11 goes back to the controller, and it must not be fed into
position 0 again. Hop counts wrap modulo 16, so a frame that entered the
chain a second time would be taken by a second sector.

A frame for the sector at position ``n`` carries hop ``n`` in its header.
Each sector forwards a word one ring_clk cycle after it arrives, so the
header reaches position ``n`` after ``n`` cycles and the controller gets
it back after 12 cycles with hop ``(n - 12) mod 16``, which is ``n + 4``.
The controller can check that figure on each returned header. Hops 12 to
15 select no sector.

Frames can be sent back to back, five ring_clk cycles each. The frames of
a full load of one sector at 12 lanes are given below.

===========================================  ==========
Content                                      Frames
===========================================  ==========
Coefficient rows (40 bins, 6 rows, 4 SRAMs)  960
Slope rows (40 bins)                         40
Configuration registers                      10
Schedule table (6 lane cycles)               6
Total                                        1,016
===========================================  ==========

A full load takes 5,080 ring_clk cycles (127 us) for one sector and
60,960 cycles (1.52 ms) for all twelve.

8. Reload after a reset
=======================

SRAM contents are undefined at power-up and survive both resets. After
power-up each sector needs a full load before muons are sent.

A core reset restores the configuration registers and the schedule table
to their reset values ("Cooper-MTM Sector Matcher: Interface", section
11), and the coefficient SRAMs keep their contents. If either was changed
from its reset value, it must be written again (16 frames) before muons
are sent. Frames for the sector whose last word arrived while core_rst_n
was low, or that were still in its FIFO, are lost without a flag and must
be sent again. A frame whose header reaches the sector after core_rst_n
has risen is taken. Muons can follow two ring_clk cycles after the last
word of the reload reaches the sector.

A ring reset of one sector clears its FIFO and ``ring_drop`` flag and
leaves its core running with its configuration. While it is held, the
sector forwards nothing, so frames for that sector and for all later
position in the chain are lost in that time. After ``ring_rst_n`` rises,
the sector forwards nothing until the next start flag, which must arrive
at the third ring_clk edge or later. Frames lost in this way must be sent
again, together with any frame for the sector that had not been applied
when the reset fell.

9. Result record flags
======================

The first beat of each record carries the flags below
("Cooper-MTM Sector Matcher: Interface", section 9.1). Records leave in
the order in which their muons were captured, two beats each.

================  ========================================  =====================================
Flag              Set when                                  Cleared
================  ========================================  =====================================
matched           The muon had at least one pair            Per record
muon_index        Second muon of its crossing               Per record
muon_overflow     A muon word arrived with four muons       By the record that carries it
                  waiting and was dropped
track_overflow    A seventeenth track of one crossing       By the record that carries it
                  was dropped
ring_drop         A ring command was dropped with the       Only by a ring reset of the sector
                  FIFO full
================  ========================================  =====================================

A record with ``matched`` low has chi-square 65535 and zero parameters.
Both overflow flags mean that an upstream stream broke its contract (more
than two muons per crossing in a burst, or more than 16 tracks), and each
is reported once. At the specified ring period the command FIFO of a
running sector does not fill, so ``ring_drop`` indicates a ring clock
faster than specified or a fault. Which command was lost is not known, so
the sector then needs a ring reset followed by a full load.
