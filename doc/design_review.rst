.. ===========================================================================
.. design_review.rst  Review findings and their fixes
.. ===========================================================================

==============================================
Cooper-MTM Sector Matcher: Design Review
==============================================

1. Architecture
===============

The architecture was reviewed against the requirements before design
work, by working concrete cases through it and recomputing its budgets.
Each accepted fix is part of "Cooper-MTM Sector Matcher: Specification"
and "Cooper-MTM Sector Matcher: Interface". The findings, their fixes and
what covers them are given below. Testbench runs are named as
``run/case``, and the project's scripts and the sign-off checks by
name.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - Crossing 5 has one track (slot 0) captured at edge 100, and slot 0
       of crossing 6 follows at edge 101. At edge 102 u_track0 must take
       the second word of the first track and the seed word of the next
       on its one write port, so a word is lost. Crossings of 1, 5, 9 and
       13 tracks all fail this way.
     - high
     - Both words of a track are written in its capture cycle, the seed
       word into SRAM ``t mod 4`` and the second word into SRAM
       ``(t+2) mod 4``.
     - ``boundaries/tracks_count``: crossings of 1, 5, 9 and 13 tracks,
       each followed by a track in the next cycle
   * - DR2
     - Muons captured at edges 0 and 7 have two tracks each. The second
       pair of the first muon waits in set B while the lanes read set A,
       and both pairs of the second muon are sent to the set not being
       read, so its second pair overwrites its first.
     - high
     - Each operand set has a full flag. Sets are written alternately and
       only when empty, and linearization stalls otherwise.
     - ``hazards/dr2_offsets``: two muons of two tracks at every offset
       from 0 to 14 cycles
   * - DR3
     - With the muon queue gated and its enable registered a cycle ahead,
       a single-cycle ``mu_valid`` after idle reaches a closed gate and
       the word is not captured.
     - high
     - The muon port register is on the free branch. The queue gate's
       enable flop takes ``mu_valid`` from the pin and the registered valid,
       so the gate passes the stage edge and the entry edge after a capture.
     - ``hazards/dr3_idle``: one muon after at least 200 idle cycles, and
       muons on consecutive cycles after idle
   * - DR4
     - A core reset arrives while two muons wait in the gated, idle queue.
       The enable flop resets to 0, the queue gets no edge, and the old
       muons later produce records. At power-up the valid bits stay
       unknown.
     - high
     - All gates are forced open while the synchronized core reset is
       asserted.
     - ``reset_core/reset_base`` with muons in the queue, and the
       four-state reset simulation (``make reset-xcheck``)
   * - DR5
     - Frames were found by counting valid words modulo five. A ring reset
       of one sector during the last two words of a frame makes all later
       sectors take the next header as data, and data words with a zero hop
       field are then written as commands.
     - high
     - A start flag on a separate port (``ring_in_start``,
       ``ring_out_start``). A cut frame is taken by nobody, and a ring
       stage leaving reset forwards nothing until the next start flag.
     - ``reset_ring``: ring reset in each word of a frame, then a good
       frame that must be taken, and ``ring`` for forwarding
   * - DR6
     - At 27,000 cells the netlist is about 4,300 um2, which gives a
       134 um core at 46%, while four stacked regfiles are 134.4 um tall.
       A 156 um core would give 32 to 34% and fail the floorplan check.
     - high
     - The outline is derived from the synthesized area at 46%, and the
       track buffer is two stacks of two.
     - Floorplan script and ``make check-floorplan`` (utilization)
   * - DR7
     - Crossing 3 leaves entry 3 with tag 3 and count 2. If no tracks
       arrive for crossings 19 to 243, the muon of crossing 259 (tag 3
       again) is matched against tracks 6.4 us old. A track of crossing
       ``c+16`` can also overwrite a second word between a muon's scan and
       its second-word read.
     - medium
     - Each count entry has an age that a write clears and a 28-cycle
       step advances, an expired entry reads as empty, and the tag is
       checked again at the second-word read.
     - ``hazards/dr7_age``: a muon 16 or more crossings after its entry
       was written, and new tracks of the same entry during a scan
   * - DR8
     - A command for a row of bin 17 reaches the core in the free cycle
       between the two pairs of a muon of bin 17. The pairs are scored
       with different rows, and the outcome depends on synchronizer
       timing.
     - medium
     - A write to a bin waits while a muon of that bin is in its row reads
       (narrowed further in DR14).
     - ``coefficients/dr8_inflight``: a write to the bin of a muon in
       flight in every cycle of that muon, checked bit-exact
   * - DR9
     - With 14 lanes a row word would need 4 x (16 + 3) = 76 bits, and
       with 10 lanes a bin needs 7 rows (290 in all), so only 12 lanes
       fit, while the requirements accept 10 to 14.
     - medium
     - Term indices move to a schedule table that resets to the reference
       schedule and can be written over the ring. Rows hold only
       coefficients, and at 10 or 11 lanes the seventh lane cycle uses
       spare fields.
     - ``coefficients/config`` (schedule table writes), and the trial
       synthesis run that sets ``LANES``
   * - DR10
     - With all gates at the north edge, the reduction subtree ends about
       150 um away and the seeding subtree 30 um away, two BUFx12 stages
       (about 70 ps) apart plus 29 to 44 ps of gate delay, against an
       80 ps limit.
     - medium
     - The trunk runs to a central tap where the gates sit. The tree is
       built by script with the gated nets listed and the SRAM clock pins
       on the register tree, and short subtrees are padded to within
       40 ps.
     - Clock skew script after clock tree synthesis, at SS and FF
   * - DR11
     - The fakeram views are typical (218 ps clock to output), and the
       kit's cells slow by about 1.33 to SS, so a 10% derate leaves the
       SRAM figures about 50 ps optimistic.
     - medium
     - The SDC derates the SRAM arcs by 35% for setup, and SRAM figures
       are marked as estimates.
     - Sign-off timing with the derate in the SDC
   * - DR12
     - The result path was taken to leave only 891 - 445 - 27 ps for clock
       insertion, clock to output and the port buffer.
     - rejected
     - No fix. Port budgets count from the mean clock arrival at the
       registers, so insertion cancels and the path keeps about 300 ps.
       The related rule holds, and all port registers stay on the free
       branch.
     - Sign-off clocks check (port registers near the mean arrival)
   * - DR13
     - (7,000 + 3,933) / 0.46 gives a 154 um core, not 156. Two slope
       reads can take consecutive free cycles, so the drain bound was
       understated. M6 straps run parallel to the SRAMs' M4 power pins
       and cannot reach them.
     - low
     - The figures are corrected, and the SRAM straps are on M5.
     - Figures of "Cooper-MTM Sector Matcher: Specification", sections
       2.4 and 7, and ``make check-floorplan`` (strap layer)
   * - DR14
     - Muons of one bin follow each other at full load. With the
       interlock spanning a muon from its slope read to its last row read,
       some muon of the bin is always inside a span, so a coefficient write
       never proceeds. The FIFO fills, later commands are dropped, and the
       sticky drop flag reaches no port.
     - high
     - The interlock spans only a muon's first to last row read, and slope
       writes do not wait. A command that lost a free cycle to a slope
       read goes first at its next allowed free cycle. The drop flag is
       carried in every record (``ring_drop``).
     - ``coefficients/starve``, ``coefficients/slope_first`` (a slope
       read and a command meet in one free cycle), and the FIFO-full part
       of ``overflow``
   * - DR15
     - Records of unmatched muons had no place in the pair pipeline and
       could leave out of order or collide with the record of a matched
       muon at the result port.
     - high
     - Records leave in capture order. An unmatched muon passes the pair
       pipeline as one empty pair slot.
     - ``random`` (seeds 1 and 2) and ``boundaries``
   * - DR16
     - A core reset alone restored the reference schedule table, while
       the coefficients, which survive the reset, stayed arranged for the
       table written before it. Each pair after the reset then multiplied
       coefficients by the wrong residuals.
     - medium
     - A core reset restores the configuration registers and the schedule
       table to their reset values, and both must be written again before
       muons are sent.
     - ``reset_core/reset_restore_a`` and ``reset_core/reset_restore_b``
   * - DR17
     - With an age limit of 16, the oldest of the 16 stored crossings can
       read as expired, depending on the phase of the 28-cycle step
       counter to the crossings.
     - medium
     - The age counts to 32, and an entry expires only there.
     - ``hazards/dr7_age``, age-phase part

2. Duplicate-Track Change
=========================

The change of release 1.3, that a track of quality 255 is never a seeding
candidate, and its plan ("Cooper-MTM Sector Matcher: Duplicate-Track
ECO") were reviewed apart from their design, against the requirements,
the specification and the interface. The review ran cases of its own on
the patched RTL and model, a SAT proof (Yosys ``sat -prove``) of the
merge sets on each slot's candidate cone of the release 1.1 netlist, a
timing session of release 1.1 at SS with its hand-off extraction, and a
query of the spare clusters on a global-routed database of the 1.2 trial
flow. Cases named ``review_*`` were run in a scratch copy and are not in
the repository. The findings are given below. Where the fix column names
a change, the row says whether it has been made.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR18
     - QUALITY_MIN 0. Crossing 0x22 has three tracks at edges 100 to 102,
       slot 1 the best fit. Its muon is captured at edge 105 with the
       queue and seeding empty. A duplicate of crossing 0x32 (count entry
       2, as 0x22) is captured at edge 107. The new sentence of
       "Cooper-MTM Sector Matcher: Interface", section 5.1, expects the
       record without the duplicate (matched, slot 1). The RTL gives an
       unmatched record, as the restart rule of the same section demands
       for a restart two edges after the capture. Found by a run
       (``review_restart`` record 1 equals the model's unmatched record,
       reason restart, and the model gives slot 1 with the duplicate
       removed).
     - medium
     - The sentence now says that a duplicate captured after the muon's
       capture edge is never seeded, and that it can still change the
       record through the restart, age and overflow rules (sections 3.2,
       5.1 and 9.3). Made in the change's interface text.
     - none yet (a restart by a duplicate within four edges of an
       uncontended muon)
   * - DR19
     - Crossing 0x50 has 16 tracks at edges 10 to 25, slot 3 the best
       fit. Its muon is captured at edge 28 and a duplicate of 0x50 at
       edge 30 is the seventeenth track, so it is dropped. By section
       9.3 of the interface the flag goes to the first record whose first
       beat is driven at edge 33 or later, which is this muon's record,
       while the new sentence says its record never changes. The RTL
       record has ``track_overflow`` set (matched, slot 3). Found by a
       run (``review_overflow`` record 0, ``track_overflow expected 0
       received 1``). The model places the flag on the next captured muon
       instead and refuses such stimulus under its drop-quiet rule, which
       is older than this change.
     - medium
     - The wording of DR18 covers it (made).
     - none yet
   * - DR20
     - Crossing 0x60 has three tracks at edges 10 to 12, slot 1 the best
       fit, and no track word follows, so its entry has expired (age 32)
       when a muon of 0x5F is captured at edge 945 and the muon of 0x60
       at edge 946, waiting behind it. A duplicate of 0x60 at edge 948
       takes slot 3 and clears the entry's age before the seeding starts.
       Expected by the new sentence: unmatched, as for the same timing
       without a duplicate (crossing 0x61 in the same case). The RTL gives
       matched, slot 1, chi-square 1779. Found by a run
       (``review_age`` record 1). The model answers "expired" and refuses
       such stimulus only through its track-lead rule, which the interface
       does not state.
     - low
     - The wording of DR18 covers it (made). Nearly 900 cycles without a track
       word are not expected in operation.
     - none yet
   * - DR21
     - The plan merges at the cut pins with the least slack (``_13451_/C``
       at 68.8 ps, 14 ps left for the detour, ``_12971_/A`` at 75.3 ps,
       ``_14311_/A`` at 89.2 ps), although they are not needed. On the
       release 1.1 netlist, two OR merges with ``duplicate`` at the gate
       where the top quality bit meets QUALITY_MIN bit 7 give exactly the
       old next state AND NOT duplicate in every slot: ``_12944_/A`` and
       ``/B`` (446.1 and 329.3 ps), ``_13430_/A1`` and ``/A2`` (372.5,
       287.0 ps), ``_13835_/A1`` and ``/A2`` (340.7, 240.3 ps),
       ``_14286_/A1`` and ``/A2`` (327.8, 232.4 ps), setup slack at SS,
       the lower of the pin slack and the worst path through the pin.
       Found by a run (SAT proof of each slot's candidate cone, 789 to 890
       gates, and the timing session at SS). The tight pins alone
       also prove, so each slot carries two sufficient merge sets and the
       plan builds both. The redundancy also hides a merge of the wrong
       polarity at ``_13451_/C``, which still proves.
     - medium
     - The search also reports, inside the compare cone, the gate whose
       top-bit inputs fix its output, and the ECO takes those eight
       merges once the equivalence check passes on them. The tree path
       into these pins then sets the budget. At ``_13835_/A2`` the
       required time is about 761 ps and the quality QN of slot 2 switches
       at 464.6 ps, so with four cells of 45 ps about 106 ps are left for
       wires after the 10 ps target (estimate). Made in the ECO script
       (smaller forced sets, plan section 3.4), which on the second 1.2
       trial layout forced these pins in slots 1 to 3 and the top cell of
       the carry chain in slot 0.
     - Equivalence check of the ECO configuration, passed on the
       rehearsal of the second 1.2 trial layout (7,418 registers); the
       proof of this review is not in the repository
   * - DR22
     - Section 5 of the plan names the output merges of its section 3.2 as
       the second choice when the spares near the cut gates of slots 0
       and 1 are too far. In slot 1 the output merge on ``_06355_``
       (59.1 ps, 4 ps left after a 45 ps cell and the 10 ps target)
       replaces the merges on ``_13430_/A1`` and ``/A2`` (372.5 and
       315.7 ps in the plan's table), while
       ``_13451_/C`` keeps its own merge, so the fallback tightens slot 1
       and leaves slot 0 as it was. Slot 3 is the same (``_07206_`` at
       58.3 ps against 327.8 and 261.2 ps). Found by reasoning on the
       slacks of section 3.2, reproduced by the timing session.
     - low
     - The sentence is removed. The output merges only save two cells.
       The fallback for a far spare is the set of DR21. Made in the plan,
       section 5.
     - none yet
   * - DR23
     - Section 4 assumes that a cluster holds one cell of each kind and
       derives at least twelve clusters. A cluster holds 4 ``NAND2x1``,
       3 ``NOR2x1``, 2 ``AND2x2`` and 2 ``OR2x2`` ("Cooper-MTM Sector
       Matcher: Specification", section 7.4). The rehearsal mix of
       33 ``OR2x2`` then needs 17 clusters and the shifted mix
       (19 ``NOR2x1``) needs 7. Under the plan's own premise the bound is
       15, not 12, because its mapping uses at most 8 ``NAND2x1``. In the
       global-routed layout of the 1.2 trial flow, 4 clusters lie within 10.2 um of
       the region of the quality registers and cut gates (24.7 to 55.5 by
       148.2 to 162.0 um), the seventh at 31.1 um and the seventeenth at
       82.0 um. Found by a run (cluster query) and by counting. The
       statement of section 9 that the mix was unknown is out of date.
     - medium
     - The tree is mapped to the mix. The QN outputs make the first level
       ``NOR2x1`` (or ``OR2x2``), the levels above ``AND2x2`` or
       ``NAND2x1``, and a merge ``OR2x2``, or an inverter and a
       ``NAND2x1`` where slack allows. By count, the ten merges of the plan
       or the eight of DR21 then fit in 4 clusters. The sizing note of the
       specification (five ``NAND2``, two ``NOR2``, one ``AND2``) assumes
       Q outputs and should say that QN outputs swap the two kinds. The
       mapping is made in the ECO script, which put each slot's tree in
       one cluster (36 spares in five clusters on the second 1.2 trial
       layout). The note in the specification is not changed yet.
     - ECO steps 3 and 4 on the second 1.2 trial layout (the ECO's run
       record)
   * - DR24
     - ``eco/cut_points.tcl`` and the plan take every quality and
       QUALITY_MIN register's QN as the complement of its bit and do not
       check it. If synthesis held one quality bit inverted (slot 1 bit 7
       stored as its complement, QN equal to the bit), ``keep`` would
       read 1 at quality 255 and 0 at quality 127, so the duplicate would
       be seeded and a track of quality 127 dropped. Release 1.1 holds all
       32 quality registers in true form (``D = load ? read bit : not
       QN``, found by a run over the netlist), and the synthesized
       netlist of release 1.2 is byte-identical to that of release 1.1.
       Found by reasoning.
     - low
     - The search checks the form of each register's D input and stops
       on an inverted one. Not made yet.
     - Equivalence check of the ECO configuration
   * - DR25
     - The project's cases place a duplicate that decides a record in 10
       of the 16 slots, none in slot 2 (row 0, compare slot 2), slots 8,
       9 and 11 (row 2, compare slots 0, 1 and 3), or slots 12 and 13
       (row 3, compare slots 0 and 1). No case has a duplicate that makes
       a later track the seventeenth, although the interface now states
       it. Found by replaying the cases on the model with the old rule.
       Both are gaps, not faults. ``review_every_slot`` (a nearest
       duplicate in each slot, 16 muons) and ``review_seventeenth``
       passed on the patched RTL.
     - low
     - Both layouts are added to the case ``duplicates``. Not made yet.
     - none yet in the repository
   * - DR26
     - The hold column of slot 2 in the plan's budget table (section 5) gives
       158.4 ps, the hold slack of ``_13835_/A1``, which is not among the
       chosen cuts. The chosen pins ``_13838_/A1`` and ``/A2`` have
       124.2 and 126.4 ps in the table of section 3.2 (found by reading).
       The 430 ps of section 5 is the QN of the QUALITY_MIN bit 1 register
       on the slot 1 path, not a quality register (442.8 ps for slot 0
       bit 7, found by the timing session at SS).
     - low
     - The figures are corrected. The conclusions do not change. Made in
       the plan, section 5.
     - none needed

The checks below found no fault in the change or the plan.

.. list-table::
   :header-rows: 1
   :widths: 44 8 48

   * - Check
     - Result
     - How
   * - The RTL patch adds ``duplicate = &quality`` on seed word bits
       [61:54] and ``!duplicate`` to ``in_window`` in each compare slot,
       and nothing else
     - no fault
     - Read. The patched copy's twelve runs and the extra bench passed
       (16 of 16 items) in a bench run
   * - The cut search of the plan's section 3.1, repeated outside OpenROAD on the
       release 1.1 netlist, finds the same eleven pins, nets and failing
       values as section 3.2. Each output net of the three fixed gates
       has one load
     - no fault
     - Run (netlist and Liberty functions)
   * - Forcing each cut pin to its value at quality 0 and QUALITY_MIN 255
       (AND with ``keep`` where it fails at 0, OR with ``duplicate``
       where it fails at 1) keeps the old next state for every quality
       but 255, at every QUALITY_MIN (0, 254 and 255 included). This
       holds for the plan's ten merges, for all eleven input merges and
       with output merges in slots 1 to 3
     - no fault
     - Run (SAT proof per slot). Sets with a merge left out or of the
       wrong polarity where no other merge covers it fail
   * - ``keep``, the OR of the eight QN outputs, is exactly "quality is
       not 255" on release 1.1
     - no fault
     - Run (form of the D input of all 32 quality registers)
   * - Cut pin slacks of section 3.2 and the worst slacks of that session
       (+18.35 ps setup, +30.23 ps hold at SS)
     - no fault
     - Run (timing session with the inputs of ``make eco-cut-points``),
       equal to 0.1 ps. FF was not run
   * - The tree path into a cut pin has room. At ``_12971_/A`` the
       required time is about 1,003 ps after the launch edge and the
       quality QN switches at about 443 ps, which leaves about 550 ps for
       three levels, the merge and wires
     - no fault
     - Run (timing session), with the cell delays of the plan as an
       estimate
   * - Cell and net counts of section 4 (39 cells, 33 ``OR2x2``,
       3 ``NOR2x1``, 3 ``AND2x2``, 37 with output merges, 39 nets added
       and 39 changed)
     - no fault
     - Recounted from the merge choice
   * - The generator change alters 8 track words of 6 old cases and no
       expected record, and the committed cases equal the generator's
       output
     - no fault
     - Read (case patch) and run (``make eco-cases``, 28 cases)
   * - The late-track waiver of the model is right for a duplicate of
       the muon's own crossing that neither restarts, overflows nor
       refreshes the entry. Restarts are resolved by the model itself,
       and the other two are refused by its drop-quiet and track-lead
       rules
     - no fault
     - Reasoning on the model, and ``duplicates_late`` in the bench run

Not checked by the review: FF and hold timing, the faults, mutant,
coverage and gate-level checks of the change, and any figure of release
1.2's final database, which did not exist yet. Two timing differences of
release 1.1 were not traced: a session reading sign-off's copy of the
layout gave +9.68 ps of worst setup at SS against +18.35 ps from the
build's copy, with equal cut pin slacks, and for the QUALITY_MIN bit 7
pins the worst path reported through the pin lies up to 29 ps below the
pin slack that the plan quotes.

3. Reset Passage Change
=======================

The change of release 1.2 that makes both reset passages of the command
FIFO two-flop synchronizers on the clock they enter
("Cooper-MTM Sector Matcher: Specification", section 4.3) was reviewed
apart from its design, against the requirements, the specification, the
interface and the integration notes. The review read the RTL, the
crossing constraints and the sign-off crossing entries, and ran Icarus
simulations of its own on the RTL and on a Yosys generic-gate netlist
with 20 ps gates, in a scratch folder that is not in the repository. In
some of them a route delay was put on a passage's first-stage input, or
that stage was forced to settle late. The findings are given below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR27
     - Both FIFO pointers stand at 4 (Gray 110) after four discarded
       frames. core_rst_n falls 50 ps before a core_clk edge C that lies
       330 ps before a ring_clk edge R. The read pointer is zero from C
       and passes its ring synchronizer at R. The synchronized core reset
       reaches the ring passage 850 ps after it asserts, inside the
       891 ps bound, so the passage takes it only at R+1. In the cycle
       after R+1 the ring side compares a read pointer of 0 with a write
       pointer of 4 while ``write_rst`` is still low, so the FIFO looks
       full, and a frame whose last word arrives at R+1 sets
       ``ring_drop``, which stays set until a ring reset. The same
       happens whenever the passage's input arrives later than the
       pointer's new value and a ring_clk edge falls between the two. The
       asynchronous passage before this change held ``write_rst`` before
       the pointer could arrive.
     - medium
     - Fixed in 1.2.1. A third register after the ring side's read
       pointer synchronizer, cleared with the write side, makes the
       cleared pointer show no earlier than ``write_rst``, and the core
       reset now asserts on a core_clk edge, a cycle before the read
       pointer clears.
     - ``make reset-fifo``, case ``core_reset_drop``, which fails on the
       RTL of 1.2
   * - DR28
     - A coefficient command at the FIFO head yields a free cycle to a
       slope read, so ``yielded`` is set. A ring reset reaches the core
       before the command's next free cycle, and the command is lost.
       ``yielded`` is cleared only by a core reset or ``coef_go``, so the
       next coefficient command, possibly much later, takes the first
       free cycle that it shares with a slope read. For a write to the
       slope row of the muon's bin, the muon then uses the new slopes,
       where "Cooper-MTM Sector Matcher: Interface", sections 11.1 and
       13, give the slope read first. The fault is older than this
       change.
     - low
     - Fixed in 1.2.1. ``yielded`` clears in every cycle with
       ``command_valid`` low, because a command that has yielded stays
       valid until it goes.
     - ``make reset-fifo``, case ``lost_command_yield``, which fails with
       the old clear
   * - DR29
     - ring_rst_n falls 10 ps before a core_clk edge c1, so the passage's
       first stage takes the reset at c2, the passage asserts at c3 and
       the read side is cleared at c4. The specification said that the
       passage asserts at the second edge and that the core needs three
       edges (2.7 ns).
     - low
     - Section 4.3 now says the second or third edge, cleared one edge
       later, at most 3.6 ns after the fall.
     - Text
   * - DR30
     - Both reset synchronizers asserted without a clock into registers
       that reset synchronously, so at the first edge after a reset fell
       some registers of a group could take their reset value and others
       their next value. On the generic-gate netlist, with delays that no
       constraint forbade, a coefficient write then went to the row of
       the free-running row address register, a forwarded ring word left
       with ``ring_out_valid`` high and zero data, which the next sector
       took as a data word, and a record beat left as ``res_valid`` high
       with zero data. The fault is older than this change.
     - high
     - Fixed in 1.2.1. The output register of each ``reset_sync`` is a
       plain flop, so the synchronized reset changes only at clock edges
       and reaches every register on a timed path. The result and ring
       ports are gated by it, so they stay low from the first edge of a
       reset ("Cooper-MTM Sector Matcher: Specification", section 4.3).
     - ``make reset-groups``, three gate-level sweeps that fail on the
       RTL of 1.2

The checks that found no fault are given below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Covered by
   * - A ring reset against a schedule write over its busy cycle, a
       configuration write and a coefficient write through the SRAM input
       registers. The addressed item ends old or new and nothing else
       changes. A reset 1.8 ns or more before the strobe edge cancels the
       command, and a later one lets it complete with its own words
     - Review runs on the RTL (213) and on the generic-gate netlist (423),
       and ``make reset-passage``
   * - A ring reset whose write pointer jump reaches the core before the
       passage. With the passage input at 0.85 ns, ``command_valid`` is
       high for one cycle and nothing is written, because ``head_live``
       needs ``head_checked`` from the cycle before. At 1.8 ns, outside
       the constraints' 891 ps bound, a stale entry is applied again, so
       that bound now also keeps a ring reset from changing the
       configuration
     - Review runs at 0, 0.85 and 1.8 ns
   * - The core reset of 1.2, which asserted without a clock, against a
       coefficient write on the netlist as synthesized. No row but the
       addressed one changed, because the chip enable register saw the
       reset three gates ahead of the address and data registers. No
       constraint held that order (DR30)
     - Review run at 181 offsets on the generic-gate netlist
   * - Release order of the two resets, the minimum length, and the frames
       lost or applied around the end of a core reset (integration notes,
       section 10.2)
     - Reasoning on the RTL
   * - Scan with the passages scanned, the constraints and the crossing
       entries
     - Read

A core reset shorter than a ring_clk cycle can now pass between two
ring_clk edges unseen by the ring side, which is outside the specified
minimum length. Not checked by the review: the sign-off crossings,
gate-level simulation and timing checks of the change, and routed delays
of the passage and reset nets.
