.. ===========================================================================
.. fifo_fill.rst  Command FIFO filled at slow core clocks
.. ===========================================================================

=============================================
Run Record: Command FIFO Fill and Drain
=============================================

1. Cause
========

A command taken while the command FIFO holds four entries is dropped and
sets ring_drop ("Cooper-MTM Sector Matcher: Interface", section 10.3). The
ring side decides this from the core's read pointer after two synchronizer
flops and the third register ``read_gray_ring``. The mutants check of
sign-off lists this mutant as survived:

.. code-block:: text

   3,all,survived,,"rtl/ring_fifo.sv:86: bit 1 of the value after
   'read_gray_ring <= 3'd0;' stuck at 0, in the logic of
   u_ring_fifo.read_gray_ring (Yosys's $mux, pin Y, bit 1 of 3)"

With Gray bit 1 held at 0 the ring side takes read pointer 2 for 1, 3 for
0, 4 for 7 and 5 for 6. The first two make the FIFO look full with free
entries (a false drop), the last two make it look free while it is full
(an unread entry is overwritten). The main testbench runs both clocks at
their specified periods, at which the core drains the FIFO within a few
core_clk cycles, so the FIFO is never full and the mutant is not seen.

2. Test
=======

``tests/fifo_fill`` elaborates the RTL of the design's file list with
Yosys, as the four-state reset check does, and simulates it in Icarus with
ring_clk at 24.95 ns. core_clk is slowed in four segments of 150, 80, 400
and 1,000 ns, and each segment lasts until the read pointer has wrapped 16
times. The core pops one command every second core_clk cycle, so the FIFO
fills at every period except 80 ns, where it is nearly balanced against
back-to-back frames. Both resets are released before the first frame.
Frames of hop 0 are sent in bursts of 1 to 10, mostly back to back, with
a gap after each burst of up to ten core_clk cycles. Half are discard
frames (target 3), half are configuration writes to addresses 0 to 11,
and every payload is random.

A scoreboard watches the FIFO from inside the design. It checks the rules
below, and the run fails at the first miss.

============================  ==============================================
Rule                          Check
============================  ==============================================
Frame to push                 every push carries the next frame sent, in
                              order and with its own words
Stored or dropped             every push moves the write pointer by one or
                              leaves it, and nothing else moves it
No overwrite                  no push is stored while the binary pointers
                              show four entries held
No early drop                 a drop needs four entries held against the
                              read pointer of three ring_clk edges before,
                              which is the latency of the ring side's copy
Drop flag                     set at every drop, never before the first
Pop order                     every pop reads the oldest stored command
                              with its own words, and command_valid is low
                              with nothing stored
Drain                         every frame is pushed and every stored
                              command popped by the end
Registers                     the ten configuration registers hold the last
                              value that a popped command wrote
ring_drop                     high at the end exactly when a drop happened
Coverage                      a drop at each of the eight read pointer
                              values, and four entries held at least once
============================  ==============================================

Core and ring edges never share a time step, because every core half
period is a whole number of 10 ps and the ring edges are not, so the
monitors read the other domain's registers without a race. A simulation
that stops without a verdict line makes ``run.sh`` exit 1 without one, and
each simulation has a time limit of 2 ms of simulated time and 300 s of
wall time.

3. Results
==========

The test was run on the tree of commit 5501c33 with the uncommitted
changes that it carries, and on a copy with
``tests/faults/fifo_fill_pointer_bit.patch``, which holds bit 1 of
``read_gray_ring``'s next value at 0:

.. code-block:: text

   bash tests/fifo_fill/run.sh build/fifo_fill

   rm -rf build/fifo_fill_fault && mkdir -p build/fifo_fill_fault/tree
   cp -r design.json rtl tests build/fifo_fill_fault/tree/
   patch -s -d build/fifo_fill_fault/tree -p1 < tests/faults/fifo_fill_pointer_bit.patch
   cd build/fifo_fill_fault/tree && ! bash tests/fifo_fill/run.sh ../out > ../run.log 2>&1

Both ran seeds 1 to 4, two at a time. The results are given below.

=====  ============================  ======================================
Seed   Current RTL                   Bit 1 held at 0
=====  ============================  ======================================
1      PASS, 1,193 frames, 514       FAIL at 4,221 ns, push 8 dropped with
       stored, 679 dropped           3 entries held
2      PASS, 1,206 frames, 516       FAIL at 4,246 ns, push 7 dropped with
       stored, 690 dropped           3 entries held
3      PASS, 1,263 frames, 517       FAIL at 5,044 ns, push 7 dropped with
       stored, 746 dropped           3 entries held
4      PASS, 1,170 frames, 516       FAIL at 4,445 ns, push 8 dropped with
       stored, 654 dropped           3 entries held
=====  ============================  ======================================

Every passing seed wrapped the read pointer 64 times and dropped at all
eight read pointer values. The faulty copy fails within its first eight
frames, at read pointer 2, as in this line of seed 1:

.. code-block:: text

   FILL FAIL push 8 dropped with 3 entries held, read pointer 2, 2 at 3 edges before

The clean run took 5.2 s and the faulty one 4.1 s of wall time, each with
about 2.3 s of elaboration. Seeds 1 to 24 also passed on the current RTL
in 16 s. At 80 ns, 21 of these 24 seeds dropped at least once, 40 drops in
all.

Other checks were seen to fail once on copies of the tree with a single
change each, run with seed 1 only. These copies are not kept.

================================================  ==========================
Change                                            Verdict
================================================  ==========================
``full`` tied to 0                                FAIL, push 6 stored over
                                                  an unread entry
``command_data`` read from the wrong entry        FAIL, pop 1 reads the
                                                  wrong words
``drop_flag`` never set                           FAIL, push 5 dropped
                                                  without the drop flag
Bench verdict line removed                        no verdict, exit 1
================================================  ==========================

4. Not covered
==============

The test runs the RTL as Yosys elaborates it, without delays, so the
synchronizers never go metastable and the ring side's copy of the read
pointer lags by exactly three ring_clk edges. A drop that comes more edges
after the FIFO was last full would fail here, although metastability in
silicon can add an edge. A push stored earlier than the design's latency
allows is not an error for this test. It runs no muons or tracks, no
coefficient or schedule commands (whose pops wait for the SRAMs and the
open muon), no reset during traffic and no ring_clk stop. The core clock
is far slower than specified, so the test does not show whether the FIFO
can fill at 891 ps. The mutants check of sign-off uses only the main
testbench, so this test does not change its count, and the check was not
run again.
