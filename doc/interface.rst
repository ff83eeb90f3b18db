.. ===========================================================================
.. interface.rst  Ports, streams, ring frames and result records
.. ===========================================================================

==========================================
Cooper-MTM Sector Matcher: Interface
==========================================

1. Overview
===========

The block ``matcher`` serves one 30-degree phi sector. It receives tracks
from the track finder and muon candidates from the muon system on two
valid-only streams, matches each muon to at most two tracks of its bunch
crossing, refits each muon-track pair with stored coefficients and drives
one two-beat result record for every muon it accepts. Coefficients, seeding
windows and the lane schedule are written over a daisy-chained register ring
that runs on its own clock.

Every stream is valid-only. No port can stall its sender, and every rule
below that drops a word says so and names the flag that reports it.

All signed fields are two's complement. Bit 0 is the least significant bit
of every field, and a field ``[17:0]`` of a word occupies the word bits
given in its table.

2. Ports
========

The ports of ``matcher`` are listed below. Edges are those of the floorplan
in the specification.

=================  ====  =====  =========  =====  ==============================================
Port               Dir   Width  Clock      Edge   Description
=================  ====  =====  =========  =====  ==============================================
core_clk           in    1                 north  Core clock, 1.122 GHz (891 ps)
ring_clk           in    1                 north  Ring clock, 40.08 MHz, asynchronous to core_clk
core_rst_n         in    1      async      north  Core domain reset, active low
ring_rst_n         in    1      async      north  Ring domain reset, active low
trk_valid          in    1      core_clk   west   Track word valid
trk_data           in    128    core_clk   west   Track word (section 3)
mu_valid           in    1      core_clk   east   Muon word valid
mu_data            in    160    core_clk   east   Muon word (section 4)
res_valid          out   1      core_clk   south  Result beat valid
res_data           out   64     core_clk   south  Result beat (section 9)
ring_in_valid      in    1      ring_clk   north  Ring word valid
ring_in_start      in    1      ring_clk   north  First word of a frame
ring_in_data       in    16     ring_clk   north  Ring word (section 10)
ring_out_valid     out   1      ring_clk   north  Ring word valid to the next sector
ring_out_start     out   1      ring_clk   north  First word of a frame to the next sector
ring_out_data      out   16     ring_clk   north  Ring word to the next sector
scan_en            in    1                 north  Scan shift enable and clock gate test enable
scan_in            in    8                 north  Scan chain inputs
scan_out           out   8                 north  Scan chain outputs
=================  ====  =====  =========  =====  ==============================================

A word is taken at a rising edge of its clock when its valid input is high
at that edge. In this document the edge at which a word is taken is its
capture edge. ``scan_in`` is unread and ``scan_out`` is driven low until
scan insertion connects the chains. ``scan_en`` must be low in functional
operation.

3. Track word
=============

The track finder sends up to 16 tracks per bunch crossing, one word per
cycle at most. The tracks of one crossing are sent in consecutive words
(gaps are allowed), and crossings follow each other in order. The fields of
a track word are given below.

===========  =========  ======  ================================================
Bits         Field      Type    Use
===========  =========  ======  ================================================
[17:0]       qpt        signed  q/pT, residual r0
[35:18]      phi0       signed  phi at the beam line, residual r1 and phi window
[53:36]      cot        signed  cot theta, residual r2 and cot window
[71:54]      z0         signed  z0, residual r3
[79:72]      quality    uint    compared with QUALITY_MIN
[87:80]      crossing   uint    bunch crossing number, modulo 256
[127:88]     reserved            unread, kept for the track finder's own use
===========  =========  ======  ================================================

3.1 Slot numbering
------------------

The block numbers the tracks of a crossing in arrival order as slots 0 to
15. A captured track word whose crossing number differs from that of the
previous captured track word, or the first track word after a core reset,
starts a new crossing. Starting crossing ``c`` restarts the count entry of
``c[3:0]``: its tag becomes ``c``, its count becomes 1 and its age 0, and
the word takes slot 0. A later word of the same crossing takes the slot
equal to the entry's count, and the count steps by one.

A seventeenth track word of one crossing is dropped. It changes no entry
and no stored word, and it sets the track overflow flag (section 9.3).

3.2 Count entries and age
-------------------------

There are 16 count entries, one for each value of ``crossing[3:0]``. Each
holds an 8-bit tag, a count from 0 to 16 and an age from 0 to 32.
Counting the first core_clk edge after core_rst_n rises as edge 1, the age
of every entry below 32 steps by one at edge 29 and at every 28th edge
after it. A step at edge S ages an entry whose last track was captured
before S, and a muon that finds the queue and seeding empty sees the steps
up to its own capture edge. A track write clears the age of its entry in
the same cycle, and the clear wins over a step. An entry is
expired when its age is 32. A core reset sets every count to 0 and every
age to 32.

The age protects against a crossing number that has wrapped (256
crossings). It counts to 32 and not to 16 because the step counter has no
fixed phase to the crossings. An entry can therefore be up to 17 steps old
while its crossing is still one of the 16 stored.

3.3 Track buffer layout
-----------------------

Each track is written in its capture cycle as two 64-bit words on two
different two-port SRAMs. Slot ``t`` of crossing ``c`` uses the rows below,
with ``c4 = c[3:0]``.

===========  ===============  ==================  =============================================
Word         SRAM             Row                 Content
===========  ===============  ==================  =============================================
Seed word    ``t mod 4``      ``8*c4 + t div 4``  [17:0] qpt, [35:18] phi0, [53:36] cot,
                                                   [61:54] quality, [63:62] zero
Second word  ``(t+2) mod 4``  ``8*c4 + 4 +        [17:0] z0, [25:18] crossing, [63:26] zero
                              t div 4``
===========  ===============  ==================  =============================================

A read and a write of one row in the same cycle return the old word.

4. Muon word
============

The muon system sends up to two candidates per bunch crossing. Station
``s`` (0 to 3 for stations 1 to 4) occupies bits ``[27*s+26 : 27*s]`` of
the muon word. The fields are given below.

=====================  ===========  ======  ================================================
Bits                   Field        Type    Use
=====================  ===========  ======  ================================================
[27s+17 : 27s]         phi[s]       signed  station phi, residual r(4+s)
[27s+25 : 27s+18]      bend[s]      signed  unread, kept for a charge cut outside this block
[27s+26]               valid[s]     bit     station present
[125:108]              cot          signed  cot theta, eta bin and cot window
[143:126]              phi_vertex   signed  phi at the vertex, phi window
[151:144]              crossing     uint    bunch crossing number, modulo 256
[159:152]              reserved             unread
=====================  ===========  ======  ================================================

4.1 Muon index
--------------

The muon index is 0 for a muon whose crossing number differs from that of
the previous captured muon word, and for the first muon after a core reset.
It is 1 otherwise. A dropped muon word counts as captured for this rule.

4.2 Bin
-------

The eta bin ``e`` (0 to 7) is the number of thresholds ``ETA_THRESHOLD[k]``
(k = 0 to 6, signed) for which ``cot >= ETA_THRESHOLD[k]``. The station
pattern ``p`` is 0 when all four stations are valid and ``s+1`` when only
station ``s`` is missing. The bin is ``b = 5*e + p`` (0 to 39). A muon with
fewer than three valid stations has no bin and gets an unmatched record.
The thresholds in force at the muon's capture edge apply.

4.3 Muon queue
--------------

Captured muons wait in a four-entry queue until their seeding starts. A
muon word captured while four muons wait is dropped, and it sets the muon
overflow flag (section 9.3). Muons leave the queue in capture order, and
records leave the result port in the same order.

5. Seeding
==========

Seeding reads the count entry of the muon's ``crossing[3:0]``. The muon sees
no tracks if the entry's tag differs from the muon's crossing number, if
the entry is expired, or if the muon has fewer than three valid stations.
Otherwise it scans the seed words of slots 0 to count-1, four slots a cycle.

A track is a candidate when all three conditions hold, with the differences
taken at 19 bits so that they never wrap:

* ``|phi0 - phi_vertex| <= PHI_WINDOW``
* ``|cot_track - cot_muon| <= COT_WINDOW``
* ``quality >= QUALITY_MIN``

The two candidates with the smallest ``|phi0 - phi_vertex|`` are selected,
and of equal differences the lower slot wins. The best candidate forms
pair 0 and the second forms pair 1. The second words of the selected tracks
are then read. If the crossing field of either second word differs from the
muon's crossing number, or the entry's tag no longer equals it, the muon
gets an unmatched record.

5.1 Tracks still arriving
-------------------------

A muon sees every track of its crossing that was captured at or before the
muon's capture edge, unless another crossing has restarted the entry. A
track captured after the muon's capture edge may or may not be seen.

For a muon that finds the queue and seeding empty, a restart of its entry
by a track of another crossing captured from its own capture edge to four
edges later gives an unmatched record. A restart captured ten or more edges after the muon's
capture edge does not change the record. Between those, either outcome can
occur.

6. Residuals
============

A muon-track pair has eight residuals, each 18 bits signed. The first four
are the track's parameters.

======  ==================================================================
Term    Value
======  ==================================================================
r0      qpt
r1      phi0
r2      cot
r3      z0
r4+s    station residual of station s (s = 0 to 3), zero if station s is
        missing
======  ==================================================================

The station residual uses the slope ``m[s]`` of the muon's bin, a signed
16-bit value with 12 fractional bits. With ``d = phi[s] - phi0`` computed
exactly at 19 bits and the product ``m[s] * qpt`` exact at 34 bits, the
residual is

``r(4+s) = sat18( ((d << 12) - m[s]*qpt + 2048) >>> 12 )``

where ``>>>`` is an arithmetic shift, so the sum is rounded half up, and
``sat18`` clamps to the range -131072 to 131071.

7. Refit
========

7.1 Output rows
---------------

The refit forms twelve output rows from the residuals and the coefficients
of the muon's bin. Coefficients are signed 16-bit values in Q1.15.

=====  ===========  ========  ===================================
Row    Name         Terms     Result
=====  ===========  ========  ===================================
0      G0           r0 to r7  refined qpt
1      G1           r0 to r7  refined phi0
2      G2           r0 to r7  refined cot
3      G3           r0 to r7  refined z0
4+i    W(i)         r0 to ri  weighted residual w(i), i = 0 to 7
=====  ===========  ========  ===================================

There are 68 products in all. Each product is exact at 34 bits, and the
products of a row are summed exactly in a 40-bit accumulator. Each row sum
``a`` is then rounded and saturated,

``v = sat18( (a + 16384) >>> 15 )``

which gives the four refined parameters and ``w(0)`` to ``w(7)``. The
chi-square is

``chi2 = min( 65535, (w(0)^2 + ... + w(7)^2) >> 6 )``

with the squares and their sum exact (unsigned, at most 38 bits).

7.2 Lanes and the reference schedule
------------------------------------

``LANES`` lanes (12 in this design, 10 to 14 accepted) each compute one
product per lane cycle. A pair takes ``C = ceil(68 / LANES)`` lane cycles
(6 at 12 lanes). The 68 terms are laid out in this fill order: rows G0, G1,
G2, G3, W7, W6, W5, W4, W3, W2, W1, W0, and within a row terms r0 upwards.
Term ``n`` of the fill order goes to lane ``n div C`` in lane cycle
``n mod C``. Slots with ``n >= 68`` take part in no row. This allocation is
fixed when the design is elaborated.

Lane ``l`` in lane cycle ``k`` multiplies the coefficient in field ``l`` of
coefficient row ``k`` of the bin (section 8) by the residual that entry
``(k, l)`` of the schedule table names. A row's value is the sum over all
its slots. The reference schedule table, which a core reset restores, holds
for each slot the residual index ``j`` of its term in the fill order, and 0
for unused slots.

At 12 lanes the layout is as follows (row name and residual index per lane
cycle).

====  ======  ======  ======  ======  ======  ======
Lane  k=0     k=1     k=2     k=3     k=4     k=5
====  ======  ======  ======  ======  ======  ======
0     G0 r0   G0 r1   G0 r2   G0 r3   G0 r4   G0 r5
1     G0 r6   G0 r7   G1 r0   G1 r1   G1 r2   G1 r3
2     G1 r4   G1 r5   G1 r6   G1 r7   G2 r0   G2 r1
3     G2 r2   G2 r3   G2 r4   G2 r5   G2 r6   G2 r7
4     G3 r0   G3 r1   G3 r2   G3 r3   G3 r4   G3 r5
5     G3 r6   G3 r7   W7 r0   W7 r1   W7 r2   W7 r3
6     W7 r4   W7 r5   W7 r6   W7 r7   W6 r0   W6 r1
7     W6 r2   W6 r3   W6 r4   W6 r5   W6 r6   W5 r0
8     W5 r1   W5 r2   W5 r3   W5 r4   W5 r5   W4 r0
9     W4 r1   W4 r2   W4 r3   W4 r4   W3 r0   W3 r1
10    W3 r2   W3 r3   W2 r0   W2 r1   W2 r2   W1 r0
11    W1 r1   W0 r0   unused  unused  unused  unused
====  ======  ======  ======  ======  ======  ======

7.3 Pair slots
--------------

The refit runs in pair slots of ``C + 1`` cycles (7 at 12 lanes). In cycles
0 to C-1 of a slot the four coefficient SRAMs read the rows of the pair's
bin. Cycle C leaves them free for one slope read or one ring write (section
11). Slots follow each other without a gap while pairs are waiting.

An empty slot reads no row, so all of its cycles are free cycles.
A muon with two selected tracks takes two consecutive slots, pair 0 first.
A muon with one takes one slot. A muon with none, with fewer than three
stations or with a failed second-word check takes one empty slot, in which
no row is read, so every record keeps its place in capture order.

8. Coefficient store
====================

Four 256x64 single-port SRAMs hold the coefficients and slopes. A
coefficient row is the four words at one address, 256 bits, with field
``l`` (16 bits, lane ``l``) in bits ``[16*(l mod 4)+15 : 16*(l mod 4)]`` of
SRAM ``l div 4``. Fields ``LANES`` to 15 are not read at 12 lanes or more.

=====================  ==============================================  ===========
Rows                   Content                                          Address
=====================  ==============================================  ===========
Coefficient rows       bin ``b``, lane cycle ``k``                     ``R*b + k``
Slope rows             slopes of bin ``b`` in SRAM ``b mod 4``,        ``240 + b div 4``
                       ``m[s]`` in bits ``[16*s+15 : 16*s]``
=====================  ==============================================  ===========

``R`` is 6 at 10 to 13 lanes and 5 at 14 lanes. At 10 or 11 lanes the
coefficients of lane cycle 6 are taken from the fields above ``LANES`` of
rows 0 to 5 of the bin, lane ``l`` from field ``LANES + (l mod (16-LANES))``
of row ``l div (16-LANES)``. SRAM contents are not initialized and are kept
through either reset.

9. Result record
================

Every muon that is accepted at the muon port gets exactly one record of two
beats on consecutive cycles, unless a core reset clears it first or cuts
it after its first beat.
``res_valid`` is high for both beats, and
``res_data`` is zero in every cycle in which ``res_valid`` is low. Records
leave in the order in which their muons were captured.

9.1 First beat
--------------

The first beat carries the chi-square, the refined q/pT and the flags.

=========  ================  ==================================================
Bits       Field             Value
=========  ================  ==================================================
[15:0]     chi2              chi-square of the chosen pair, 65535 if unmatched
[33:16]    qpt               refined q/pT of the chosen pair, 0 if unmatched
[37:34]    slot              track slot of the chosen pair, 0 if unmatched
[45:38]    crossing          the muon's crossing number
[46]       matched           1 if the muon had at least one pair
[47]       muon_index        section 4.1
[48]       muon_overflow     a muon word was dropped (section 9.3)
[49]       track_overflow    a track word was dropped (section 9.3)
[50]       ring_drop         a ring command was dropped since the ring reset
[63:51]    zero
=========  ================  ==================================================

9.2 Second beat
---------------

The second beat carries the other refined parameters of the chosen pair,
all zero if unmatched.

=========  ==========  ====================
Bits       Field       Value
=========  ==========  ====================
[17:0]     phi0        refined phi0
[35:18]    cot         refined cot theta
[53:36]    z0          refined z0
[63:54]    zero
=========  ==========  ====================

The chosen pair is the one with the lower chi-square. On equal chi-square
pair 0 wins. An unmatched record has matched low, chi2 65535 and every
parameter and the slot zero.

9.3 Flags
---------

A dropped muon word sets the muon overflow flag, and a dropped track word
sets the track overflow flag. A word presented at edge ``E`` that is
dropped sets its flag for the first record whose first beat is driven at
edge ``E+3`` or later, and that record clears it. The ring_drop flag is a
copy of a sticky flag of the ring domain (section 10.3), passed through a
two-flop synchronizer, and it is carried by every record while it is set.

9.4 Latency and throughput
--------------------------

Latency is counted from a muon's capture edge to the edge that drives the
first beat of its record. For a muon that finds the queue, the seeding and
the pair slots empty it is at most 36 cycles. With a new muon of two
matching tracks every 14 cycles, one pair completes every ``C + 1`` cycles.
Seeding starts a muon at most once every 10 cycles (11 after a muon whose
two tracks have their second words in one track SRAM), so muons with fewer
than two pairs leave a full queue at one every 10 cycles or slower. At the
rated input of two muons per crossing no muon is lost.

10. Register ring
=================

10.1 Frames
-----------

The ring carries frames of five words: a header with ``ring_in_start``
high, followed by four data words with ``ring_in_start`` low, on
consecutive ring_clk cycles with ``ring_in_valid`` high. The header fields
are given below.

========  ==========  =====================================================
Bits      Field       Value
========  ==========  =====================================================
[3:0]     hop         hop count, 0 selects this sector
[5:4]     target      0 coefficient SRAM, 1 configuration register,
                      2 schedule table, 3 none
[7:6]     select      coefficient SRAM number (target 0)
[15:8]    address     row, register or lane cycle
========  ==========  =====================================================

Data word ``i`` (0 to 3) carries bits ``[16*i+15 : 16*i]`` of the 64-bit
payload.

10.2 Forwarding and taking
--------------------------

Every word that arrives with ``ring_in_valid`` high is driven on
``ring_out_*`` one ring_clk cycle later, unchanged except that the hop
field of a header is decremented modulo 16. The outputs are low in cycles
with no word to forward and from the first ring_clk edge after ring_rst_n
falls until the ring reset ends (section 12).

A frame whose header arrives with hop 0 is taken when its four data words
follow on the next four cycles. A frame that is cut short, by an idle cycle
or by another start flag before its fourth data word, is forwarded and
taken by nobody. A start flag that cuts a frame is itself the header of a
new frame. A word without start outside a frame is forwarded and
ignored. After the ring reset ends, the sector forwards nothing until the
next word with the start flag, which it treats as a header. Frames of
target 3 are taken and discarded. The chain of sectors must be open (the
last sector's ring output is not fed back to the first), because hop counts
wrap modulo 16.

10.3 Command FIFO
-----------------

A taken frame becomes a 76-bit write command (target, select, address and
payload) in a four-entry dual-clock FIFO. A command taken while the FIFO
is full is dropped and sets the sticky ring_drop flag, which only a ring
reset clears. A command taken while the FIFO's write side is held by the
core reset (section 12) is lost and sets no flag.

11. Write commands in the core
==============================

The core applies commands in FIFO order, one at a time.

11.1 Coefficient SRAM writes
----------------------------

A command of target 0 writes the payload to row ``address`` of SRAM
``select``. The write uses a free cycle of the coefficient SRAMs (cycle C
of a pair slot, or any cycle with no slot running). A slope read of the
next muon takes such a cycle first, except that a command which has
already let one free cycle pass to a slope read goes first at the next free
cycle that its own rule allows.

A write to a coefficient row of bin ``b`` waits while a muon of bin ``b``
is between its first and its last row read, so both pairs of a muon use one
version of its bin. A write to a slope row never waits, because a muon
reads its slopes once. A write to any other row waits for nothing.

11.2 Configuration registers
----------------------------

A command of target 1 writes the register at ``address`` from the low bits
of the payload. It waits while a seeding scan is running, so each muon is
scanned with one set of windows. Eta thresholds written at or before a
muon's capture edge apply to that muon. Writes to other addresses are ignored.

=======  ===============  =====  ======  ========================
Address  Register         Bits   Type    Reset value
=======  ===============  =====  ======  ========================
0        PHI_WINDOW       18     uint    2048
1        COT_WINDOW       18     uint    4096
2        QUALITY_MIN      8      uint    0
3 to 9   ETA_THRESHOLD    18     signed  ``(k-3) * 16384`` for
         k = 0 to 6                      k = address-3
=======  ===============  =====  ======  ========================

11.3 Schedule table
-------------------

A command of target 2 writes lane cycle ``address`` (0 to C-1) of the
schedule table, with the residual index of lane ``l`` in payload bits
``[3*l+2 : 3*l]``. It waits while any muon is between its first and last
row read. Writes to other addresses are ignored.

12. Resets
==========

Both reset inputs are asynchronous, active low, and pass a two-flop reset
synchronizer in their own domain. Its first stage is set as soon as the
input falls, and its output register takes the first stage at every clock
edge, so the synchronized reset asserts at the first edge after the input
falls and releases at the second edge after it rises. Where the input
falls within the output register's setup and hold window, the reset
asserts at that edge or at the next one. Each synchronized reset is also
passed into the other domain through a two-flop synchronizer on that
domain's clock, where it holds that side of the command FIFO.

=======================  ==================================================
Reset                    Clears
=======================  ==================================================
core_rst_n alone         muon queue, seeding, operand sets, pair slots,
                         result port, count entries, overflow flags,
                         configuration registers and schedule table (to
                         their reset values), and the command FIFO
ring_rst_n alone         ring stage, command FIFO and ring_drop flag. The
                         core keeps running, and the schedule table,
                         configuration registers and SRAMs keep their
                         contents.
=======================  ==================================================

SRAM contents survive both resets. A core reset restores the configuration
registers and the schedule table, so a user who has changed either must
write them again before sending muons.

The edges of a reset are given below for the core domain. The ring domain
follows the same steps on ring_clk edges.

==========================================  ===================================
Edge                                        Effect
==========================================  ===================================
First core_clk edge after core_rst_n falls  Synchronized reset asserts.
                                            ``res_valid`` and ``res_data`` are
                                            low from this edge. Words at the
                                            muon and track ports are still
                                            captured at it, and lost at the
                                            next edge.
Second edge                                 Every register of the domain
                                            outside the clock gates takes its
                                            reset, and every gate opens.
Third edge                                  The gated registers take their
                                            reset.
First and second edge after core_rst_n      Synchronized reset still
rises                                       asserted, port words ignored
Third edge after core_rst_n rises           First port word captured
==========================================  ===================================

Each group of registers that an SRAM, the next sector or the trigger reads
together is cleared at one edge, so it leaves the last edge before the
reset whole and is otherwise at its reset value. A coefficient write that
the core started before the reset asserts is completed with its own row
and words, and none other changes. A record can be cut after its first
beat (section 9). A frame that ``ring_out_*`` was forwarding when
``ring_rst_n`` fell reaches the next sector cut short, and that sector
takes nothing from it (section 10.2).

A ring reset reaches the core side of the FIFO at the second or third
core_clk edge after the ring domain's synchronized reset asserts. A
command that the core has taken by then is completed with its own words,
and the commands still waiting are lost. A core reset reaches the ring
side at the second or third ring_clk edge after the core domain's
synchronized reset asserts. A frame that ends before then is lost with
the FIFO and sets no flag, because the ring side's copy of the read
pointer passes a third register that the same passage clears.

The minimum assertion of either reset is four ring_clk cycles (99.8 ns),
which covers both synchronizers and the passage into the other domain.
Both clocks must run while either reset is asserted, because every
synchronized reset and every passage asserts on an edge of its clock.
ring_clk can stop while neither reset is asserted. The core keeps
running, and a frame enters the command FIFO at the first ring_clk edge
after its last word.

No port accepts a transfer while the logic behind it is in reset.
``res_valid`` is low and ``res_data`` zero from the first core_clk edge
after core_rst_n falls until the core reset ends, and ``ring_out_*`` are
low likewise from the first ring_clk edge after ring_rst_n falls. Ring
words are ignored for two ring_clk edges after ring_rst_n rises, and the
third edge takes a word. While the synchronized core reset is asserted
every clock gate is open, so synchronous resets reach every flop.

13. Requests that meet
======================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=============================================  ===========================================
Case                                           Outcome
=============================================  ===========================================
Track-buffer read and write of one row          The read returns the old word
in one cycle
Muon whose crossing's tracks are still          Section 5.1
arriving
Coefficient write to the bin of a muon in       The write waits (section 11.1); the muon
flight                                          uses the old or the new row, never both
Configuration write during a scan               The write waits for the scan to end
Muon word with four muons waiting               Dropped, muon overflow flag (section 9.3)
Seventeenth track of a crossing                 Dropped, track overflow flag
Command with the FIFO full                      Dropped, ring_drop flag (section 10.3)
Ring frame cut short                            Forwarded, taken by nobody (section 10.2)
Slope read and ring write in one free cycle     Slope read first, with the exception in
                                                section 11.1
=============================================  ===========================================
