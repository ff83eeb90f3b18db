.. ===========================================================================
.. specification.rst  Design specification of the sector matcher
.. ===========================================================================

==============================================
Cooper-MTM Sector Matcher: Specification
==============================================

1. Design
=========

The block ``matcher`` is the muon-to-track matcher of one 30-degree phi
sector of the level-1 muon trigger ASIC. It stores the tracks of the last
16 bunch crossings, selects up to two tracks for each muon of the same
crossing, refits each muon-track pair with a stored gain matrix and a
stored triangular square-root weight matrix, and reports the pair with the
lower chi-square. The block is hardened flat on ASAP7 at 891 ps on
core_clk (1.122 GHz) at the SS corner (0.63 V, 100 C) and is delivered as
a hard macro that the ASIC places twelve times.

Ports, stream fields, arithmetic, ring frames, registers and the result
record are specified in "Cooper-MTM Sector Matcher: Interface", which is
cited by section below. This document specifies how the block is built.

1.1 Units
---------

The units are listed below in data-flow order. Each unit is one module in
one file. SRAMs, clock gates, synchronizers and reset synchronizers are
instantiated only through the wrappers ``sram_1p_256x64``,
``sram_2p_128x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.

==================  =========  ==============================================
Unit                Clock      Function
==================  =========  ==============================================
track_input         core_clk   Track port register, slot numbers, count
                               entries with tag and age
track_buffer        core_clk   Four two-port SRAMs, 16 crossings of 16 tracks
muon_queue          core_clk   Muon port register, four-entry queue, eta bin,
                               station pattern and bin number
seed_match          core_clk   Scan of the muon's crossing, windows, best two
                               tracks, second-word read and tag check
linearize           core_clk   Station residuals from the bin's slopes,
                               operand set write
pair_sequencer      core_clk   Pair slots, schedule table, SRAM arbitration,
                               write interlock, clock gate enables
coefficient_store   core_clk   Four single-port SRAMs, row and slope reads,
                               ring writes
operand_network     core_clk   16-to-1 crossbar of 18-bit operands into each
                               lane input register
mac_lane            core_clk   18x16 signed multiply, 40-bit accumulate,
                               ``LANES`` copies
reduction           core_clk   Segment join, rounding and saturation,
                               squares, chi-square
result_select       core_clk   Lower chi-square of the muon's pairs, two-beat
                               record, result port register
ring_node           ring_clk   Ring stage, start-flag framing, hop count
ring_fifo           both       Dual-clock FIFO of write commands
config_registers    core_clk   Windows, quality minimum, eta thresholds
==================  =========  ==============================================

1.2 Data flow
-------------

A track word is captured at the west edge and written in its capture cycle
as a seed word and a second word into two different track SRAMs
("Cooper-MTM Sector Matcher: Interface", section 3.3). A muon word is
captured at the east edge, gets its bin number and waits in the muon
queue. When seeding is free, the muon's count entry is checked and
seed_match reads the seed words of its crossing four slots a cycle, keeps
the two best candidates and reads their second words. linearize forms the eight residuals of each pair and writes
them into an empty operand set.

pair_sequencer then runs one pair slot per pair. In each lane cycle the
coefficient SRAMs return one 256-bit row of the bin, the schedule table
names a residual for each lane, and the operand network carries it to the
lane input register. After the last lane cycle the reduction joins the
row segments, rounds the twelve row sums and forms the chi-square.
result_select keeps the better of the muon's pairs and drives the record
at the south edge.

Write commands arrive on the ring at the north edge, cross into core_clk
in ring_fifo and are applied by pair_sequencer in free cycles of the
coefficient SRAMs.

2. Pipeline and schedule
========================

2.1 Pair slot
-------------

The 68 products of a pair are spread over ``LANES`` lanes in
``C = ceil(68 / LANES)`` lane cycles, and a pair slot lasts ``C + 1``
cycles. Cycles 0 to C-1 read the bin's rows. Cycle C leaves the four
coefficient SRAMs free. The table below gives the schedule for each lane
count that the requirements accept.

=====  =====  ==========  ==========  ==========  ===============  ==========
LANES  C      Slot        Pairs per   Rows per    Lanes carrying   Last
              (cycles)    crossing    bin (R)     terms            row used
=====  =====  ==========  ==========  ==========  ===============  ==========
10     7      8           3           6           10               249
11     7      8           3           6           10               249
12     6      7           4           6           12               249
13     6      7           4           6           12               249
14     5      6           4           5           14               249
=====  =====  ==========  ==========  ==========  ===============  ==========

The design is built with 12 lanes. At 11 or 13 lanes the fill order of the
reference schedule ("Cooper-MTM Sector Matcher: Interface", section 7.2)
leaves one lane without a term, so those counts are not used. At 10
lanes the slot is 8 cycles, which misses the throughput limit of 7 cycles
per pair that sign-off holds, so 10 lanes cannot sign off against the
specification's limits as they stand.

With 12 lanes one lane can hold parts of three output rows (lane 10 holds
the end of W3, all of W2 and the start of W1), and one row spans at most
two lanes. At 14 lanes a gain row spans up to three lanes. The reduction
is written for three segments per lane and three lanes per row, so all
accepted counts elaborates from the same source.

2.2 Schedule table and operand select
-------------------------------------

The schedule table holds a 3-bit residual index for each lane and lane
cycle (72 entries at 12 lanes). In each lane cycle the index of lane ``l``
and the operand set of the running pair form the 4-bit select of the
lane's crossbar input, so the lanes stay in step with the coefficient row
being read. The assignment of lane segments to output rows is fixed at
elaboration and is not held in the table.

The operand register holds two sets of eight 18-bit residuals, each with a
full flag. linearize writes the sets alternately, only into an empty set,
and stalls while both are full. A set is emptied after the last lane cycle
of its pair. An unmatched muon passes the pair pipeline as one empty pair
slot. It takes an operand set for the length of its slot, as a pair does,
and reads no coefficient row, so records leave in capture order.

2.3 Latency budget
------------------

The latency of a muon that finds the queue, seeding and pair slots empty
is counted from its capture edge to the edge that drives the first beat of
its record. The budget below is for 12 lanes and gives the common case of
a muon of two pairs. The last column is the edge at which each step ends,
counted from the capture edge (edge 0).

=========================================================  ======  ====
Step                                                       Cycles  Edge
=========================================================  ======  ====
Stage register and bin number, seeding start               2       2
Seed scan of four rows, window compare, best-two merge     6       8
Second-word read and capture, tag check                    3       11
Operand set write, first pair slot starts                  1       12
Row read, crossbar, six lane cycles, multiply, accumulate  9       21
Segment join, rounding, squares, chi-square                4       25
Second pair, one slot later                                7       32
Select and result register                                 1       33
Total                                                      33
=========================================================  ======  ====

Seeding reads seed row 0 at its start edge and the other three rows at the
next three edges, and the candidates of the last row are merged at edge 8.
The slope read is issued in the first cycle of the scan and the slopes are
held from edge 6. linearize takes the muon at edge 9, and the slope
product, subtraction and saturation of pair 0 end at edge 11, the same
edge as the tag check. Pair 1 is written at edge 13 and waits in its
operand set until its slot starts at edge 19.

Each of the cases below adds one cycle to a muon of two pairs. They are
independent and can occur on the same muon.

==================  =====  ========================================================
Case                Added  Cause
==================  =====  ========================================================
Shared track SRAM   1      The two selected slots are equal mod 4, so both second
                           words lie in one track SRAM. The second word of pair 1
                           is read one edge later and the check ends at edge 12.
Coefficient write   1      A coefficient or slope write command is applied in the
                           cycle in which the first pair is written. The write
                           takes that free cycle and the slot starts one edge
                           later, from the operand set.
==================  =====  ========================================================

The write case occurs at most once for a muon, because a pair waiting in an
operand set reserves the next SRAM cycle and pair 1 always waits for the
end of the first slot. The worst latency of an uncontended muon is
therefore 35 cycles, which leaves 1 cycle of margin to the limit of 36.

No other event adds a cycle to an uncontended muon. A write command can
delay the slope read by one cycle at most (section 2.4), and the slopes are
held two cycles before linearize needs them. Configuration and schedule
table writes do not use the coefficient SRAMs. An age step or a restart of
the muon's count entry can only turn its record into an unmatched one.

A muon of one pair or none runs a single slot, matched or empty, and its
record follows the chi-square of that slot at edge 25. The latencies of
uncontended muons are given below, in the common case, with one of the
cases above and in the worst case.

=================================  ======  ========  =====
Muon                               Common  One case  Worst
=================================  ======  ========  =====
Two pairs                          33      34        35
One pair, or no track selected     26      27        27
Two tracks selected, check failed  26      27        28
=================================  ======  ========  =====

A muon of one pair or none takes 27 cycles when a coefficient write takes
the cycle in which its slot is written. A muon whose two selected tracks
fail the second-word check gets an unmatched record ("Cooper-MTM Sector
Matcher: Interface", section 5), and the shared track SRAM case still
applies to it.

2.4 Free cycles and write commands
----------------------------------

A free cycle is cycle C of a pair slot, a cycle of an empty slot, or a
cycle with no slot running. A free cycle serves one slope read or one
coefficient write. The slope read of the next muon goes first, except
that a command which has already lost one free cycle to a slope read goes
first at the next free cycle that its interlock allows.

A coefficient write to bin ``b`` waits while a muon of bin ``b`` is
between its first and its last row read. For a muon of two pairs that span
is 13 cycles at 12 lanes and contains one free cycle, the one between its
pairs. The free cycle after its second pair is outside all spans, even
when the next muon has the same bin. Slope writes do not wait. A schedule
table write waits while any muon is in such a span, and a configuration
write waits while a seeding scan runs.

A configuration write reaches its register one cycle after it leaves the
FIFO, because it passes a free-running stage in front of the gated
configuration registers. A scan makes its first window comparison in its
second cycle, so a write that leaves the FIFO in the cycle before a scan
starts applies to the whole scan, and the windows never change during a
scan.

At full load a command at the head of the FIFO therefore waits at most 14
cycles for an allowed free cycle, loses at most one to a slope read, and
is applied within 28 core_clk cycles of reaching the head. The ring
delivers at most one command every five ring_clk cycles (140 core_clk
cycles), so at the specified ring period the FIFO holds at most one
command while the core runs. The FIFO can fill only when ring_clk runs
faster than specified, and a command that arrives then is dropped with the
ring_drop flag.

3. Memories
===========

The eight SRAMs are the kit's fakeram views behind the wrappers, each with
a separate simulation model because the shipped model of the two-port
view has the wrong ports. The instances are given below. Their maps are
given in "Cooper-MTM Sector Matcher: Interface", sections 3.3 and 8.

=====================  ====================  =============  ============
Instance               View                  Size (um)      Orientation
=====================  ====================  =============  ============
u_track0 to u_track3   fakeregfile_128x64    8.36 x 33.6    MY
u_coef0, u_coef1       fakeram_256x64        16.72 x 42.0   MY
u_coef2, u_coef3       fakeram_256x64        16.72 x 42.0   R0
=====================  ====================  =============  ============

Each track SRAM takes at most one write per cycle on its write port,
because the two words of a track go to SRAMs ``t mod 4`` and
``(t+2) mod 4`` and consecutive tracks step ``t`` by one, across a
crossing boundary too. The read port serves the seed scan (one row of all
four SRAMs per cycle) and the second-word read. A read and a write of one
row in the same cycle return the old word.

The coefficient SRAMs are read together, one row address on all four, in
each lane cycle. A slope read or a ring write uses one SRAM in a free
cycle. At 10 lanes the coefficients of lane cycle 6 are taken from spare
fields of the bin's rows during lane cycles 0 to 5 and held in a register
until cycle 6.

SRAM contents are not initialized and survive both resets.

4. Clocks, resets and modes
===========================

4.1 Clocks and modes
--------------------

The block has two clocks and two modes, named as below.

==========  ===============  ==============  =================================
Clock       Mode func        Mode shift      Uncertainty (setup, hold)
==========  ===============  ==============  =================================
core_clk    0.891 ns         10 ns           27 ps, 8 ps
ring_clk    24.950 ns        10 ns           27 ps, 8 ps
==========  ===============  ==============  =================================

core_clk is 28 times the 40.079 MHz bunch-crossing rate. ring_clk is
asynchronous to it. In shift mode ``scan_en`` is high, all clock gates are
open and both clocks run at 100 MHz. ``scan_en`` is low in func mode.

4.2 Clock-domain crossings
--------------------------

The signals that cross between the clocks are listed below. No other
path between the domains exists, and the constraints bound the crossings
with ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``
rather than a clock group.

=========================  ============  ======================================
Signal                     Direction     Scheme
=========================  ============  ======================================
FIFO write pointer         ring to core  Gray code, two-flop synchronizer
FIFO read pointer          core to ring  Gray code, two-flop synchronizer
                                         and a third register
FIFO storage               ring to core  Read only when the synchronized
                                         pointers show the entry full
ring_drop                  ring to core  Level, two-flop synchronizer
Synchronized ring reset    ring to core  Two-flop synchronizer
Synchronized core reset    core to ring  Two-flop synchronizer
=========================  ============  ======================================

The FIFO has four entries of 76 bits and 3-bit Gray pointers. It follows
the Gray-pointer and two-flop scheme of the article "Application of
Asynchronous FIFOs in FPGA and DSP Communication" (EETOP), section 1. The
maximum delay of each bounded path is one core_clk period (891 ps).

4.3 Resets
----------

Each reset input is asynchronous, active low, and passes a two-flop
``reset_sync`` of its own domain. The first stage is set as soon as the
input falls, and the output register, a plain flop, takes the first stage
at every edge. The synchronized reset therefore asserts at the first edge
after the input falls and releases at the second edge after it rises, and
every register of the domain sees it change at the same edge, on a path
that is timed like any other. A reset that reached the registers of a group
between edges, as an asynchronous output would, could clear some of them
and let others take their next value, and an SRAM write, a forwarded ring
word or a record beat could then leave the block mixed. The result and
ring output ports are gated by the synchronized reset of their domain, so
they are low from the edge at which it asserts, while their registers
clear at the next edge with the rest of the domain. An input that falls
within the output register's setup and hold window leaves a single flop
to resolve within the cycle, the usual risk of a synchronizer stage.

The synchronized reset also enters the other domain through a ``sync_2ff``
of that domain, which asserts and releases on that domain's clock, and
there holds that side of the command FIFO. A passage that asserted
between edges would reach the read pointer's reset a gate deep and the
command decode many gates deeper, so a schedule write could take the words
of another FIFO entry. On the ring side the core's read pointer passes a
third register, cleared with the write side, because the passage and the
pointer cross on separate paths and the passage can arrive an edge later
than the cleared pointer. Without that register the write side could
compare its own pointer with a cleared read pointer before the passage
holds it, take the FIFO for full and set ``ring_drop``. A ring reset needs
no such register on the core side, because the ring domain clears its
write pointer a full ring_clk cycle after its synchronized reset asserts.

All other flops reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. The first stages of the two reset synchronizers are
the only asynchronous-reset flops, and neither flop of a reset
synchronizer is scanned.

The reset that acts on each part of the block is given below. Data
registers that are read only under a valid bit carry no reset.

====================================  ==================  ==================================
Part                                  Reset               State after reset
====================================  ==================  ==================================
Core pipeline, queue, operand sets,   core                Empty, valid bits low
pair slots, result port
Count entries                         core                Count 0, age 32
Age step counter                      core                Restarts at release
Overflow flags                        core                Clear
Configuration registers               core                Reset values
Schedule table                        core                Reference schedule
Clock gate enable flops               core                Forced open while asserted
ring_node                             ring                Outputs low, waiting for a start
ring_drop (ring side)                 ring                Clear
FIFO write side                       ring, or core via   Pointer zero, read pointer
                                      its passage         synchronizer and third
                                                          register holding zero
FIFO read side                        core, or ring via   Pointer zero, write pointer
                                      its passage         synchronizer holding zero
Coefficient and track SRAMs           none                Kept
====================================  ==================  ==================================

A reset takes hold in its own domain at the first edge after its input
falls. The passage into the other domain asserts at the second or third
edge of that domain's clock after that, and the FIFO side there is cleared
one edge later. The minimum length is chosen so that clearing is complete
in both domains while the input is still low, and the order in which the
two sides leave reset does not matter. The ring domain is the slower one,
and the steps of a core reset that enters it are given below.

==================================================  ================
Step                                                ring_clk cycles
==================================================  ================
First stage takes the reset (any phase)             1
Passage asserts                                     1
Write pointer and its synchronizer cleared          1
Margin for the phase of the release                 1
Total                                               4
==================================================  ================

The minimum assertion of either reset input is therefore four ring_clk
cycles (99.8 ns), and both clocks must run during it, because each passage
asserts on an edge of the clock that it enters. The core domain needs
three core_clk edges to assert its reset, open the gates and clear the
gated flops, and at most four after the ring domain's reset asserts for a
ring reset to pass the passage and clear the read side, which is 3.6 ns
and well inside that length. After release the ports take their first word at the third edge
of their clock ("Cooper-MTM Sector Matcher: Interface", section 12).

5. Clock gating
===============

core_clk is gated one level below the root. The trunk runs from the north
pin to a tap at the block center, and the gates are placed at that tap.
The ten gates and the registers behind them are given below. Everything
else is on the free branch, including the port registers of all streams,
the track path, the SRAM clock pins, pair_sequencer, ring_fifo and the
write stage of config_registers.

=======  ==============================  ==========================================
Count    Branch                          Open while
=======  ==============================  ==========================================
1        muon_queue stage register,      ``mu_valid`` is high at the pin, or a word
         muon index and queue entries    is in the port register
1        seed_match, linearize and the   The queue is not empty, or a scan or
         operand network's residual      operand set write is in progress
         stage
1        Operand sets, schedule table    A pair slot runs or starts next
         and crossbar selects
4        Lane quadrants of three         A pair slot runs or starts next, until its
                                         last product is accumulated
1        reduction                       A pair is in the reduction or enters next
1        Coefficient read registers      An SRAM access was issued
1        Configuration registers         A configuration write leaves the FIFO
=======  ==============================  ==========================================

Each enable is computed a cycle ahead and registered in a flop beside its
gate, so the enable path is one short hop from a register at the tap. An
enable that is high before edge ``t`` passes gated edge ``t + 1``.
pair_sequencer knows its slots a cycle ahead. The gated registers take an
edge at every load whose value is read later, as follows.

* The muon gate's enable flop takes ``mu_valid`` from the pin at the edge
  that captures the word in the free-running port register, so the gate
  passes the next edge, at which the stage register takes the word. The
  port register's valid keeps it open for the edge after that, at which
  the queue entry is written. The first muon after idle is therefore not
  lost.
* The residual stage takes the pair at the edge after ``pair_write``.
  linearize is busy in the cycle before every ``pair_write``, so the
  seeding gate passes that edge.
* The coefficient read registers take the SRAM output at the edge after
  the SRAM access edge. The registered SRAM enable opens their gate, so a
  write cycle opens it too, and the word loaded then is not used.
* A configuration write is staged for one cycle in free-running registers
  and reaches the configuration register at the next edge, which the
  unstaged write opens (section 2.4).

Assertions in the RTL check each of these loads against the enable flop
of its gate in every simulation.

The result select registers stay on the free branch. They load one edge
after the chi-square register, and the reduction gate passes that edge
only when another pair follows. An unmatched record also loads them with
no reduction activity at all.

While the synchronized core reset is asserted, all enable flops are forced
high, so synchronous resets reach the gated flops. In shift mode
``scan_en`` drives the test enable of the gates.

The tree is built by script with the gated nets listed and the SRAM clock
pins moved onto the register tree. Each SRAM clock pin has a buffer of its
own beside the macro. Where more than three of these buffers share a tree
net, they move to a BUFx24 beside the driver of the net above, so that the
balanced net keeps its load. The shorter subtrees are padded at the
gate outputs to within 40 ps of the longest, and the skew limit over all
core_clk sinks is 80 ps. Port registers must stay within the sign-off
bound of the mean clock arrival (on ASAP7, 5% of the period or 30 ps),
which is why they stay on the free branch.

6. Scan
=======

Scan is inserted after synthesis with eight chains. No chain mixes the
two clocks, so no lockup latch is needed. The chains are given below.

==========  ========  ===================================================
Chain       Clock     Content
==========  ========  ===================================================
0 to 6      core_clk  All core_clk flops except the reset synchronizers,
                      lengths balanced to within one flop
7           ring_clk  All ring_clk flops except the reset synchronizers
==========  ========  ===================================================

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. No chain ends on
the first stage of a synchronizer. The scan ports are added at insertion
and constrained in a separate SDC, and ``scan_en`` is left free in the
flow so that the shift paths get hold repair.

7. Floorplan
============

7.1 Regions
-----------

Data enters at the west and east edges, meets in the center and leaves to
the south. The regions are given below. Pin edges are those of
"Cooper-MTM Sector Matcher: Interface", section 2.

=============  ================================================================
Region         Content
=============  ================================================================
West edge      Track pins and port registers
West           u_track0 to u_track3 in two stacks of two (67.2 um tall), pins
               facing east, the outer stack's nets crossing the inner stack on
               M5 to M7
Upper center   seed_match and linearize, between the track buffer and the
               muon queue
East edge      Muon pins, muon_queue and the bin lookup
Center         operand_network, with the lanes in four quadrants of three
               around it
Center sides   u_coef0 and u_coef1 west of their quadrants (pins east),
               u_coef2 and u_coef3 east of theirs (pins west), each pair with
               a channel between its SRAMs at the height of the operand network
South          reduction, result_select, result pins
North edge     Clock, reset, ring and scan pins, ring_node, ring_fifo,
               config_registers, the core_clk trunk to the central tap
=============  ================================================================

The fakeram pins lie on one vertical M4 edge, so each macro is placed at
R0 or MY and not rotated. Each macro has a 2 um placement halo, and the
floorplan check holds macros to these orientations and halos, the pins to
their edges and signal routing to M1 to M7.

7.2 Power grid
--------------

The grid is built by script on the layers given below. The block's power
pins are the M9 straps.

=====  ===========  ===========  ========  =========================================
Layer  Direction    Nets         Pitch     Use
=====  ===========  ===========  ========  =========================================
M1     horizontal   VDD, VSS     0.54 um   Cell rails
M2     horizontal   VDD, VSS     0.54 um   Rails over M1
M5     vertical     VDD, VSS     5.4 um    Straps over the rows
M5     vertical     VDD, VSS     1.728 um  Macro straps over each SRAM and regfile
M6     horizontal   VDD, VSS     5.4 um    Straps, also across the macros
M7     vertical     VDD, VSS     10.8 um   Straps
M8     horizontal   VDD, VSS     10.8 um   Mesh
M9     vertical     VDD, VSS     10.8 um   Mesh and block power pins
=====  ===========  ===========  ========  =========================================

The SRAMs' M4 power pins run horizontally across the whole macro, so they
are reached by vertical M5 straps. Each regfile (8.36 um wide) carries four
VDD and VSS pairs of its own and each SRAM (16.72 um) nine, kept at least
1.2 um from the signal pin edge. The core M6 straps run on across the
macros and join these straps to M7. M8 and M9 carry no signals, so their
mesh is as dense as the M7 straps.

The static drop limit is 3% a rail. The sign-off command counts each macro
at its Liberty's own power plus 2 mW (8.2 mW a regfile and 5.2 mW an SRAM
in the last run), which is above the 2 mW a macro that the requirements
give. A drop met under the sign-off count is therefore met under the
requirements' count. The grid aims at 2.7% or less under the sign-off
count, to leave room for later changes.

7.3 Outline
-----------

The outline is near square and was derived once, from the area of the
netlist synthesized at RTL freeze, at a floorplan utilization of 46%:

``A_core = (A_cells + A_macros) / 0.46``, ``side = sqrt(A_core)``

The core width is rounded up to a multiple of 0.432 um (eight sites, nine
M5 tracks) and its height to a multiple of 2.16 um (eight rows), so that
the macros sit on both grids. The core margin is 2.16 um on each side. The
figures are given below.

========================================  ======================
Item                                      Value
========================================  ======================
Cell area with scan flops                 9,935.3 um2
Macro area (four SRAMs, four regfiles)    3,932.5 um2
Core area at 46%                          30,148 um2
Core                                      173.664 x 174.960 um
Die                                       177.984 x 179.280 um
Die area                                  31,909 um2
Utilization at the floorplan              45.6%
========================================  ======================

The floorplan script carries the die and core as these figures, so a
netlist change does not move the outline. The floorplan check holds the
die and core to them and the utilization at the floorplan between 45% and
47%. The regfile stacks are 67.2 um tall and each pair of coefficient
SRAMs is 84 um tall plus its channel, so both fit the core.

7.4 Spare cells
---------------

The block carries spare cells in the base layers, so that a change of
function found after the base masks are made can be made in metal only.
They are grouped in clusters of 25 cells, at least 40. Each cluster holds
the cells given below, all RVT.

==========  =======  ==========================================================
Cell        Number   Use
==========  =======  ==========================================================
INVx1       2        Polarity of a signal or of a flop's QN
INVx2       1        Polarity on a net with more load
NAND2x1     4        Two-input logic, and AND trees over a field
NOR2x1      3        Two-input logic, and the second level of such trees
AND2x2      2        An enable or a clear on a flop's next state
OR2x2       2        A set or a merge of two conditions
XOR2x1      1        A compare or a conditional inversion of one bit
XNOR2x1     1        The same with the other polarity
AOI21x1     1        Two-level logic in one cell
OAI21x1     1        Two-level logic in one cell
AOI22x1     1        A 2:1 select, with an inverter
OAI22x1     1        A 2:1 select of the other polarity
BUFx4       1        A long net or a split load
SDFHx1      2        A state bit or a pipeline stage, with the block's flop type
TIEHIx1     1        High level of the cluster's inputs
TIELOx1     1        Low level of the cluster's inputs
==========  =======  ==========================================================

Changes of the expected kind add a condition to a register's next state.
A test of an 8-bit field in one compare slot of the seeding (all ones,
say) takes five NAND2, two NOR2 and one AND2, so the four slots of one
scan cycle take 20, 8 and 4. The NAND2 and NOR2 cells are therefore the
largest share of each cluster, and the seeding holds the most clusters
after the lanes.

The count follows from the placed size. The clean run of release 1.1 held
75,376 cells after the repair stage, of which 1% is 754. The 40 clusters
hold 1,000 cells (920 without tie cells), 1.3% of the cells as placed.
They add 116.1 um2 to the 9,507.9 um2 of cells after detailed placement,
so the utilization at the floorplan (cells and macros over the core) goes
from 45.6% to 46.0%, and the cells' share of the core outside the macros
from 35.9% to 36.4%.

The clusters are placed by weighted k-means over the logic after global
placement, on 5 um bins of cell count, so they are densest where the cells
are. The 40 clusters share 26,452 um2 of core outside the macros, about
660 um2 each, a spacing of about 26 um and a mean reach of about 13 um.
Clusters are added until every register lies within 20 um of a cluster
centre, which leaves 5 um for legalization and the extent of a cluster.
Every register must lie within 25 um of every cell of a full cluster on
the final layout. The clusters by unit and the largest reach are recorded
in the run record of the spare placement. The layout run of release
1.2.1 needed one cluster more, so it holds 41 clusters (1,025 cells, 1.34%
of the 76,473 cells as placed), and its largest register reach is
20.9 um.

Each input is tied to the level at which the cell leaks least, taken from
the RVT Liberty at SS as the mean over the cell's internal states. The
levels are given below, with the leakage at that level.

==========  ============================  ============
Cell        Levels                        Leakage (nW)
==========  ============================  ============
INVx1       A 0                           0.453
INVx2       A 0                           0.906
NAND2x1     A 0, B 0                      0.361
NOR2x1      A 1, B 1                      0.718
AND2x2      A 0, B 0                      2.103
OR2x2       A 1, B 1                      1.266
XOR2x1      A 1, B 0                      2.749
XNOR2x1     A 0, B 0                      1.929
AOI21x1     A1 0, A2 0, B 0               0.967
OAI21x1     A1 0, A2 0, B 0               0.516
AOI22x1     all 0                         0.725
OAI22x1     all 0                         0.725
BUFx4       A 1                           2.454
SDFHx1      CLK 1, D 1, SE 0, SI 0        3.084
==========  ============================  ============

A cluster therefore leaks about 28 nW at SS and the 40 clusters about
1.1 uW, before the tie cells' own leakage. Outputs are left open. The
spare flops' clock pins are tied high with the rest of their inputs. They
are never clocked, so they are not clock tree sinks, draw no clock power
and are off the scan chains. A change that uses one connects its CLK to
the nearest leaf net of the tree. Timing lists them as unclocked
registers, and the flow's own constraint check admits only these.

The cells are created after global placement, set in four rows at the
cluster centre, and legalized with the rest by detailed placement. They
and their tie nets are dont_touch, so that sizing, buffering, hold repair
and threshold recovery in the flow and the repair stage leave them alone.
The project's spare check counts them, checks the mix, the ties, the open
outputs and the reach, and is run on the final layout by the sign-off
flow and on the global placement by CI.

8. Budgets
==========

8.1 Cells and area
------------------

The cells of the synthesized netlist are given below by unit, without the
eight macros. The figures come from the synthesis of commit 47afc98,
whose netlist the clean runs of commits 336bfc1, c4a1d73 and e8c8b31 rebuilt unchanged, and whose
cell area is 9,932 um2 with the scan flops.

==========================================  ==========
Unit                                        Cells
==========================================  ==========
Lanes (12)                                  28,760
Linearization                                9,617
Reduction                                    9,136
Seeding                                      8,007
Operand network and schedule table           7,664
Muon queue                                   4,269
Ring and configuration                       3,434
Track input and track buffer                 2,186
Pair sequencer and result select             1,747
Coefficient store                            1,317
Clock gates, reset synchronizers, top           83
Total                                       76,220
==========================================  ==========

The requirements estimated about 48,000 cells as placed. The netlist is
larger because the twelve lanes and the reduction carry most of the
arithmetic, and ``LANES = 12`` is the lane count that keeps 7 cycles per
pair (section 2.1). Nothing was added to reach a size or removed to meet
one. Timing repair, hold buffers, the clock tree and scan add to the
synthesized count. In the clean run of release 1.0 the block held 71,260
cells after detailed placement, 74,585 after the clock tree, 75,069 after
routing and 77,974 after the repair stage, without taps and fill. In that
of release 1.0.1 it held 77,961 after the repair stage, and in that of
release 1.1, whose repair stage inserts fewer hold buffers, 75,376.
Release 1.2 adds the 1,000 spare cells of section 7.4 after global
placement.

8.2 Pipeline timing
-------------------

Each lane is pipelined as an input register, Booth partial products
compressed to two rows, and a 40-bit carry-propagate accumulate, so no
stage holds a full multiply and add. The operand network is one cycle from
the operand register at the center to the lane input registers. Clock
gates, scan flops, 5% OCV and the uncertainty are in the timing from the
first placement.

8.3 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers. The
outside delays are the specification's limits, and the inside budget is
the period less the outside delay and the setup uncertainty. The budgets are
given below.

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

The ring delays are 40% of the ring period. Each port is driven by a
BUFx4 in the constraints and loaded with 5 fF.

8.4 SRAM derate
---------------

The fakeram views are typical only, characterized at 0.7 V and 25 C, and
the kit's cells slow by about 1.33 from TT to SS. A 10% derate would leave
the SRAM arcs about 50 ps optimistic at SS (218 ps clock to output at
typical becomes about 290 ps, against 240 ps with the derate). The SDC
therefore derates the SRAM arcs by 35% for setup (294 ps), above the 10%
that sign-off asks of typical-only views.
All SRAM timing figures are estimates.

8.5 Power
---------

Idle power is taken with tracks streaming and no muons, and full load
with four pairs per crossing, both from the testbench's workload run and
for standard cells only. The idle figure rests on the gates of section 5,
which stop everything but the track path, the port registers, the
configuration write stage and the control. The limit holds at TT
(0.7 V, 25 C), SS (0.63 V, 100 C) and FF (0.77 V, 0 C), because the top
level budgets the twelve instances at the corners of its power plan. At
SS leakage is the largest part of idle power, and most of it comes from
SLVT cells in the gated lanes, seeding and reduction. The repair stage
therefore moves every cell off the clock tree that keeps 20 ps of setup
at SS from SLVT to LVT, and then from LVT to RVT, before the hold repair.

9. Sign-off targets
===================

The targets of the requirements, the figures that the testbench reports
and the rules of this document are given below with the check that
measures each one.

================================  ======================  =====================================
Target                            Limit                   Measured by
================================  ======================  =====================================
Setup, func, SS                   891 ps, 5% OCV          Sign-off timing on the routed layout
Hold, func                        Met at SS and FF        Sign-off timing
Setup and hold, shift             10 ns, SS and FF        Sign-off timing
Port budgets                      Section 8.3             Sign-off timing, port check
Port register arrival             Sign-off bound          Sign-off clocks check
core_clk skew                     80 ps                   Skew script after the clock tree and
                                                          on the final layout, at SS and FF
Idle power                        15% of full load at     Power ratio script, workload run
                                  TT, SS and FF
SLVT share                        25% of cells            SLVT share script, final netlist
Static IR drop                    3% per rail             Sign-off IR, macros at their
                                                          Liberty power plus 2 mW
Pair throughput                   7 cycles per pair       Testbench workload run,
                                                          ``bench_pair_cycles``
Muon latency                      36 cycles               Testbench workload run,
                                                          ``bench_muon_latency_cycles``
Floorplan, utilization and scan   Sections 6 and 7        ``make check-floorplan``
Scan shift                        All eight chains        Scan shift simulation
Reset                             No unknown control      ``make reset-xcheck``
                                  output after reset
Reset passages                    No write changed by a   ``make reset-passage``
                                  ring reset alone
Reset groups                      No SRAM row, ring word  ``make reset-groups``
                                  or record beat mixed
                                  at a reset's first edge
Core reset and FIFO, lost         No ring_drop from a     ``make reset-fifo``
command yield                     core reset, slope read
                                  first after a lost
                                  command
FIFO fill and drain               No early drop, no       ``make fifo-fill``
                                  overwrite
DRC and LVS                       No class of error       Sign-off
                                  beyond a stock block's
================================  ======================  =====================================

The workload's full-load window holds 84 muons of two pairs, one every 14
cycles. Two more muons of two pairs arrive in the two cycles before it,
so a muon waits for the pair slots throughout the window and the design
sets the pace rather than the offered load. The throughput is the span
from the first beat of the window's first record to that of its last,
divided by the 166 pair slots that the span holds (the pairs of every muon
but the last). It reads 7.00 cycles per pair, 1,162 cycles over 166 pair
slots, in a sign-off bench run (``--only lock,design,bench``) of commit
9934024.

10. Risks
=========

The operand network brings 16 operands of 18 bits to 12 lanes in one
cycle, about 3,500 crosspoint bits, and the reduction returns 480
accumulator bits to the south. The central operand register and the
channels between the coefficient SRAMs are placed for this wiring. If the trial
placement misses 891 ps there, the lane count moves within the counts of
section 2.1.

The clock gates near the root leave gated subtrees to balance within 80 ps,
and the idle limit depends on gating everything but the track path and the
port registers. The padding at the gate outputs costs insertion delay on
the shorter branches. The enable paths are short, except that of the muon
gate, which runs from the east pin to the tap within the muon input budget.

The SRAM timing is an estimate on a typical-only view. The notes of the
sign-off command (``signoff help closing``) report that fakeram inputs
need about 50 ps of hold at every corner, so room is left at each macro's
pin edge for hold buffers.

The cell count is an estimate. The same notes report cell area growing by
8 to 24% from the scan netlist to routing on ASAP7, which the outline at
46% has to absorb after RTL freeze.

11. RTL Freeze
==============

The RTL is frozen at commit 6aa18a6. The last change before the freeze
moved the coefficient read registers, the configuration registers, the
muon stage registers and the residual stage onto gated clocks, because the
first routed netlist drew 17.0% of its full-load power when idle. Any later
change to ``rtl/`` needs a reason from a sign-off report, a review item or
a failing test, and is listed in this section with that reason.

The changes after the freeze are given below.

=========  ===================================================================
Commit     Change and reason
=========  ===================================================================
09d52bf    An assertion in pair_sequencer that the row range registers stay
           in step while a muon is open. The sign-off rtl check leaves
           head_blocked unmatched because synthesis keeps one range bit as
           the inverse of another. The netlist is unchanged. The assertion
           is removed with the register in 0a9c9b9.
0a9c9b9    The bin interlock in pair_sequencer compares the command
           address's offset from open_first_row, taken modulo 256, with the
           row count, and open_last_row is removed. That register was always
           loaded with open_first_row plus R-1, so synthesis removed it. The
           sign-off rtl check starts both designs from a random state, where
           the two RTL registers can disagree, and left head_blocked
           unmatched. Every bin ends at or below row 239, so exactly the same
           command addresses wait as before.
6239b27    The row and segment functions declared again in refit, mac_lane,
           reduction and operand_network are declared once in matcher_pkg,
           because the duplicate report listed the copies. An equivalence
           run of the elaborated design before and after proves every point.
198016e    The Booth sign-extension constant of mac_lane and reduction is
           declared once in matcher_pkg, for the same report. The
           elaborated design is unchanged.
d585b89    The reset passages of the command FIFO are two-flop
           synchronizers on the clock that each enters, because a ring
           reset that asserted between edges let a schedule write take the
           words of another FIFO entry (``make reset-passage``).
5501c33    The output register of each ``reset_sync`` is a plain flop and
           the result and ring ports are gated by it, because a reset that
           asserted between edges could leave an SRAM write, a forwarded
           ring word or a record beat mixed (``make reset-groups``). The
           ring side's read pointer passes a third register, because a core
           reset could set ``ring_drop``, and ``yielded`` clears without a
           command, because a command lost to a ring reset left it set
           (``make reset-fifo``, design review DR27, DR28 and DR30).
=========  ===================================================================

12. Verification
================

12.1 Testbench
--------------

The testbench ``matcher_tb`` drives and reads only the ports of the block.
Result records are compared with the reference model's, through cases
that the model's case generator writes, or with records that the
testbench builds for its own stimulus. The ring output is compared word by
word with the forwarding rule. The sign-off command runs the
testbench once for each entry of the bench list, which holds eleven runs.
A second build of the same testbench, listed as an extra bench of the
sign-off configuration, adds a watch on every clock gate and runs
``scan_open`` alone. It counts for coverage and mutants, but not at a
release, and the netlist simulation does not run it.

12.2 Scan enable
----------------

``scan_en`` drives the test enable of the ten clock gates and nothing else
in the RTL. The RTL's own gate assertions are qualified by it, and
``scan_out`` is tied low until scan insertion. With ``scan_en`` high every
gated register takes every core_clk edge, and those with no load condition
of their own (the residual stage, the coefficient read registers and the
pipeline stages of the lanes and the reduction) take values that func mode
would not load. None of these values may reach a record, so the records
must not change.

The run ``scan_open`` holds ``scan_en`` high from a reset state through the
``workload`` case and the ``random_1`` case, with unused data bits
randomized on idle cycles, and compares every record with the model. It
runs only in the extra bench, because on the scan netlist ``scan_en``
shifts the chains and the records cannot match. There a watch bound to each ``ICGx1_ASAP7_75t_R`` cell compares
the gated clock with core_clk 10 ps after every edge while ``scan_en`` is
high. The run fails if a gated clock differs at any edge, if the number of
watched gates is not ten, or if any of the ten gates below lacks a watch
or saw fewer edges than the run.

=========================================  =====
Clock gate instance                        Count
=========================================  =====
``u_queue_gate``                           1
``u_seed_gate``                            1
``u_config_gate``                          1
``u_refit.u_operand_gate``                 1
``u_refit.g_quadrant[0..3].u_lane_gate``   4
``u_refit.u_reduction_gate``               1
``u_refit.u_coefficient_gate``             1
=========================================  =====

The watch is bound to the kit cell rather than reached through the
hierarchy, because the mutant runs use a flattened netlist in which the
instance names differ only in escapes. The main bench list cannot carry
it, because sign-off does not let that bench reach inside the design.
At a release only the main bench counts, and a test enable inverted at
one gate is then caught by no run, since it changes nothing at the ports.

12.3 Resets
-----------

The reset rules are those of section 4.3 and of "Cooper-MTM Sector
Matcher: Interface", section 12. Every reset pulse in the runs below lasts
the minimum length of 99.8 ns, except the 150 ns pulse with which a run
starts from a known state. The result port is checked at every core_clk
edge in every run, so ``res_valid`` must be low and ``res_data`` zero
during a core reset. The ring output is checked at every ring_clk edge.

The three reset runs start from a random state. Their plusargs add
``+verilator+rand+reset+2``, so every register, memory and SRAM model of
the RTL takes a random value at time zero. Each of them also names its
own seed (2, 3 and 4), which takes the place of the common seed that the
sign-off command gives every run, so the three start from different
states. Both resets are released at first, so the block runs for two ring
cycles from that state. The resets are then pulsed at the minimum length
in the order that the run names. ``scan_en`` stays low throughout. The
RTL's gate assertions are switched off (``$assertoff``) until the core
reset has taken two edges and on again after it, because they would
otherwise compare enable flops that are still random. Unless the ring
reset comes last, the run then plays ``reset_base`` whole before any
further reset, so a power-up reset that did not act leaves that case
without its records.

The requirements on resets and the run and case that cover each one are
given below.

==========================================  ==============  ==========================================  ======
Requirement                                 Run             Case and stimulus                           Result
==========================================  ==============  ==========================================  ======
Core reset alone, mid-traffic               reset_core      ``reset_base`` five times, each with a      Pass
                                                            core reset at a random traffic cycle,
                                                            then ``reset_base`` whole
Core reset restores configuration and       reset_core      ``reset_restore_a`` writes registers and    Pass
schedule, keeps the SRAMs                                   schedule, core reset, ``reset_restore_b``
Ring reset alone, mid-traffic               reset_ring      ``reset_base`` three times, each with a     Pass
                                                            ring reset at a random traffic cycle
Ring reset in each word of a frame          reset_ring      Frame cut in each of its five words,        Pass
                                                            taken by nobody
Both resets together, mid-traffic           reset_both      ``reset_base`` twice with both resets at    Pass
                                                            a random traffic cycle
Access in the first cycle after the core    reset_core      Muon and track words at core_clk edges 1,   Pass
reset ends                                                  2 and 3 after release, the third taken
Access in the first cycle after the ring    reset_ring      Frame header at ring_clk edges 1, 2 and 3   Pass
reset ends                                                  after release, the third taken
Minimum length, core alone                  reset_core      Every core pulse above                      Pass
Minimum length, ring alone                  reset_ring      Every ring pulse above                      Pass
Minimum length, together                    reset_both      Every pulse above                           Pass
Random start, together                      reset_both      ``+start=together``, then ``reset_base``    Pass
                                                            whole with no other reset first
Random start, ring then core                reset_core      ``+start=ring_core``, then ``reset_base``   Pass
                                                            whole with no other reset first
Random start, core then ring                reset_ring      ``+start=core_ring``, port checks only,     Weak
                                                            then a 150 ns reset of both before the
                                                            cases
Each cycle of a ring to core transfer       reset_both      A command frame, then a reset at each       Pass
                                                            core_clk cycle 0 to 39 after the ring
                                                            edge that takes its last word, for core
                                                            alone, ring alone and both, each checked
                                                            by an unmatched muon afterwards
No unknown control output after reset       reset xcheck    Four-state RTL simulation, both resets      Pass
                                                            held ten ring cycles
Ring reset alone leaves the schedule,       reset passage   Gate-level sweep of the ring reset's fall   Pass
configuration and coefficients unchanged                    0 to 300 ps before the edge that takes a
                                                            schedule, configuration or coefficient
                                                            write, 20 ps gates
==========================================  ==============  ==========================================  ======

The three random start runs pass on the RTL and in the sign-off
simulation of the synthesized and the scan netlist, where the simulation
starts each run from three random states and from all ones. The core then
ring order is weak because the core leaves its reset while the ring stage
still holds its random state and can pass a random command into the FIFO,
which may write a register or a coefficient row. That run therefore checks
only the port rules through the sequence and resets both domains again
before comparing records. A ring reset left out of the start sequence
shows only where the random state has set ``ring_drop``, which depends on
the seed. The transfer cases start from a reset state, not a random one,
and the four-state simulation does not use the minimum length.
