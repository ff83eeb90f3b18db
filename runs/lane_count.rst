.. ===========================================================================
.. lane_count.rst  Choice of the lane count after the first synthesis
.. ===========================================================================

==================================
Run Record: Lane Count
==================================

1. Count
========

The first synthesis of the complete RTL with ``LANES = 12`` (run recorded
in "Run Record: First Synthesis and Block Outline") gave 69,922 cells, and
the placement of commit ac11193 held 71,098 standard cells without taps.
Both lie well above the figure of about 48,000 cells as placed that the
requirements give as an estimate.

A generic Yosys mapping to ASAP7 RVT at SS of the refit units gave the
split below, against the estimate of the specification.

==========================  ==============  ==============
Unit                        Synthesized     Estimate
==========================  ==============  ==============
mac_lane (12 copies)        18,136          9,000
operand_network             6,741           2,700
reduction                   6,780           6,500
linearize                   8,453 (1)       3,500
seed_match                  7,558 (1)       1,500
==========================  ==============  ==============

(1) Generic gates before technology mapping, so larger than mapped cells.

2. Choice
=========

The lane count sets the pair slot at ``ceil(68 / LANES) + 1`` cycles. At 10
and 11 lanes the slot is 8 cycles, which misses the specification's limit of
7 cycles per pair that the testbench's ``pair_cycles`` figure is held to. At
13 lanes the slot stays at 7 cycles and at 14 it falls to 6, and each added
lane costs about 1,500 cells. Every count from 10 to 14 lies above 48,000
cells, so the count nearest to it that keeps the throughput limit is 12.

``LANES`` therefore stays at 12. The RTL elaborates and passes its unit
testbench at every count from 10 to 14, so the choice can be changed in
``rtl/matcher_pkg.sv`` alone.

3. Open Points
==============

The cell count stays about 1.5 times the estimate of the requirements. The
largest excess is in the lanes and the operand network, whose sizes follow
from the multiply width and the 16-to-1 crossbar of the specification, and in
linearize, which holds four slope multipliers. Sharing one slope multiplier
over the four stations would save cells at the cost of latency, which has
two cycles of margin (34 of 36). This was not tried.
