.. ===========================================================================
.. design_review.rst  Review findings of the architecture and their fixes
.. ===========================================================================

==============================================
Cooper-MTM Sector Matcher: Design Review
==============================================

1. Findings
===========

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
