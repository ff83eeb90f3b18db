.. ===========================================================================
.. reset_fifo.rst  RTL cases of a core reset and a lost command yield
.. ===========================================================================

==================================================
Run Record: Core Reset Drop and Lost Command Yield
==================================================

1. Cause
========

A core reset taken while the FIFO holds commands must lose the next frame
without setting ring_drop ("Cooper-MTM Sector Matcher: Interface", section
10.3). In release 1.2 the cleared read pointer and the core reset entered
the ring domain on separate two-flop paths. Where the passage input arrived
after the cleared pointer and a ring_clk edge fell between them, the ring
side compared a write pointer of 4 with a read pointer of 0 for one cycle
with ``write_rst`` still low, and a push in that cycle set ``drop_flag``.

A coefficient write that let one free cycle pass to a slope read sets
``yielded`` (section 11.1). In release 1.2 the flag was cleared only by the
write itself or a core reset, so a ring reset that removed the command left
it set, and a later slope row write went ahead of a slope read that should
have come first.

2. Fix
======

Commit 5501c33 clocks the output register of each reset synchronizer, adds
a third register after ``u_read_pointer_sync`` that the write side's reset
clears, and clears ``yielded`` in every cycle without a command.

3. Test
=======

``tests/reset_fifo/run.sh`` elaborates the RTL with Yosys and simulates it
in Icarus with core_clk at 891 ps and ring_clk at 24.95 ns. The delays of
the first case are cells in a copy of the RTL that the script edits.

The case ``core_reset_drop`` brings both FIFO pointers to 4 with four
frames of target 3, drops core_rst_n 50, 300 or 700 ps before a core edge C
for 120 ns, and takes the last word of a configuration frame at ring edge
R to R+3, with R from 200 ps before C to 1,100 ps after it in 20 ps steps
(792 trials per variant). One muon follows the reset. Its record must not
carry ring_drop, and ``drop_flag`` must stay low. Each variant must place
at least one push in the hazard window (read pointer cleared, write side
not yet held). The variants are given below.

=========  ====================  ================================  ================
Variant    Passage input delay   Clock of the core reset register  Read pointer path
=========  ====================  ================================  ================
route      850 ps                core_clk                          no delay
skew       890 ps                core_clk delayed by 80 ps         no delay
=========  ====================  ================================  ================

Both lie inside the constraints, which bound the passage to 891 ps from the
reset register's clock pin without clock latency and allow 80 ps of
core_clk skew. In the skew variant the passage input arrives up to 80 ps
after the read pointer that the same reset clears.

The case ``lost_command_yield`` fills every coefficient field with 0x0200
and the slope rows with 0. A frame writes SRAM 1 row 100 (bin 16) while a
stream of fourteen bin 16 muons, two pairs each, keeps the SRAMs busy. A
probe pass without a ring reset finds the edge at which ``yielded`` sets
and the edge at which the command is written. A ring reset is then taken
at a ring edge whose passage reaches the core between the two, and the
pass is run again. The clocked synchronizer reaches the core only on the
second core edge after a ring edge, one ring period after the command's
push, so the command must be held about 28 cycles. Only one stream start
(shift 179 of 170 to 195) does so, at each of four ring phases. A slope
row write of bin 20 (SRAM 0 row 245, 0x1000 in each field) and a muon of
crossing 7 are then timed to meet in one free cycle. The muon's record
must be the model's record with the old slopes (``tests/reset_fifo/expected.py``).

4. Results
==========

The current tree and each fault patch were run on the tree of 5501c33
with ``tests/reset_fifo/run.sh``. The lines of each run are given below.

==============================  ==================================  ==================================
Tree                            core_reset_drop                     lost_command_yield
==============================  ==================================  ==================================
5501c33                         PASS, route and skew                PASS, 4 hits
reset_fifo_two_stage.patch      FAIL, route 74 and skew 80 of 792   FAIL, passage at core edge 478
                                                                    or 479, not 482
reset_fifo_third_stage.patch    FAIL, route pass, skew 12 of 792    PASS, 4 hits
reset_fifo_yield.patch          PASS, route and skew                FAIL, 4 of 4 with the new slopes
==============================  ==================================  ==================================

The current tree printed::

    route  792 trials, 0 failing, 357 with a push in the hazard window
    skew  792 trials, 0 failing, 375 with a push in the hazard window
    CASE core_reset_drop PASS no ring_drop and no drop_flag in either variant
    CASE lost_command_yield PASS slope read before the slope row write at every hit
    RESET FIFO PASS

With the release 1.2 read pointer path and synchronizers, every failing
trial of the route variant took the frame's last word at R+1. The log
lists the first ten failures only. A coarser sweep of the same tree in
100 ps steps failed from 100 to 800 ps after C with the fall 50 ps before
C, as the 850 ps passage predicts::

    route  ring edge  200 ps after C  fall  50 ps before C  frame R+1  FAIL  record carries ring_drop (000400000000ffff)

With only the third register removed, the skew variant failed with the
ring edge 900 to 960 ps after C at all three falls, which is the window
from 891 ps (read pointer cleared) to 970 ps (passage input)::

    skew  ring edge  940 ps after C  fall 300 ps before C  frame R+1  FAIL  record carries ring_drop (000400000000ffff)

With the old clear of ``yielded``, the slope row write went first::

    ring 3217 ps  shift 179  reset at ring edge 18  FAIL  crossing 7 record 000041c0007207c0 0000072001c80072 has the new slopes

The model gives 0x000041c000b10a9a 0x00000b1002c400b1 with the old slopes
and 0x000041c0007207c0 0x0000072001c80072 with the new ones. A copy whose
``ring_fifo.sv`` edit did not match stopped with ``reset_fifo: edit of
rtl/ring_fifo.sv matches 0 times`` and printed no verdict.

The current tree took 150 s at three processes. Each fault run took about
440 s at one process.

5. Not checked
==============

The cases run on RTL with zero delay except the cells named above. The
read pointer path was not delayed, and ring_clk skew was not modelled. In
the yield case the release 1.2 synchronizers move the passage by three or
four core edges, so that tree fails on the timing of the scenario and not
on the flag. The yield case reaches the lost command at one stream start
only. The gate-level netlist and the routed layout were not simulated.
