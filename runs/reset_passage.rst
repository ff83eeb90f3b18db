.. ===========================================================================
.. reset_passage.rst  Ring reset against a command being taken
.. ===========================================================================

==================================================
Run Record: Ring Reset Against a Taken Command
==================================================

1. Cause
========

A ring reset alone must leave the schedule table, the configuration
registers and the coefficient SRAMs as they are ("Cooper-MTM Sector
Matcher: Interface", section 12). Up to commit ad11016 each synchronized
reset entered the other domain through a ``reset_sync``, which asserted
without a clock. Every other flop resets synchronously, so the passage's
output reached the core's logic at any phase of core_clk. ``read_rst``
cleared ``read_binary`` one gate deep, while its path through
``command_valid``, ``head_live`` and ``schedule_go`` to the D input of
``schedule_busy`` was many gates deep. A ring reset that arrived inside
that spread cleared the read pointer and still started the schedule write.
The write reads ``command_data`` a cycle later, which then came from FIFO
entry 0 and its older configuration command, so a wrong schedule row was
written. The wrong row stays until a core reset or a rewrite of the table,
and every later pair of the sector is refitted with wrong lane operands
without a flag.

No timing check covers this path. The constraints bound only the path into
the passage, and the zero-delay testbench cannot show the fault.

2. Fix
======

Both passages are now ``sync_2ff`` instances with no reset (commit
d585b89), so the other domain's reset reaches each side of the FIFO only
on an edge of that side's clock. Both clocks already run while either
reset is asserted, and the minimum reset of four ring_clk cycles still
covers the passage, which now asserts at the second edge and clears at
the third ("Cooper-MTM Sector Matcher: Specification", section 4.3).
The constraints, the crossing entry of the sign-off configuration and the
scan stitching (which now knows a passage's first stage by its name)
follow the new structure.

3. Test
=======

``make reset-passage`` (``tests/reset_passage``) synthesizes the RTL into
Yosys generic gates of 20 ps each, with flops of no delay, and simulates
the netlist in Icarus with core_clk at 891 ps and ring_clk at 24.95 ns.
Each of three commands follows an earlier command of another target in
the FIFO. A first trial without a ring reset finds the core_clk edge N
that takes the command, and ring_rst_n then falls 0 to 300 ps before N in
10 ps steps and stays low for 120 ns. After each trial the six schedule
rows, the ten configuration registers and all 1,024 coefficient rows must
hold their earlier values, except the addressed one, which may hold its
old or its new value. The results on this machine are given below (both
runs on the RTL of d585b89, the second with
``tests/faults/reset_passage_async.patch``, which restores the old
passages).

====================================  ==================  ===============================
Command (earlier command in entry 0)  Old passages        Clocked passages
====================================  ==================  ===============================
Schedule write, lane cycle 0          FAIL at 60 to 130   pass at every offset
(configuration write, address 3)      ps: row 3 holds
                                      0x000012345, was
                                      0x064bcbbcb
Configuration write, address 1        pass                pass at every offset
(coefficient write)
Coefficient write, SRAM 3 row 200     pass                pass at every offset
(schedule write)
====================================  ==================  ===============================

The configuration and coefficient writes capture their address and data
at edge N, so on these gates they were applied whole or dropped whole
with the old passages too. Their strobes and selects still saw the
asynchronous edge, and how they come out on the routed layout was not
simulated. The failing window (60 to 130 ps) depends on the gate
mapping.

A run takes about 75 seconds at three processes. CI runs it, and the
sign-off configuration's fault entry runs it once more on the old
passages, where it must print ``PASSAGE FAIL``.

4. Layout run
=============

The change needs a new layout. ``make signoff`` at 8 threads on a fresh
clone of d585b89 with an empty build folder ran every stage from
synthesis. Sign-off passed 28 checks, among them ``crossings`` with the
passages as synchronizers, ``equiv``, ``gatesim`` and ``slack``. It failed
``rebuilt``, because the committed views were those of the layout before
the change, and held ``goals`` open on that commit's testbench row for
the workload figure. Its figures against the repair stage of the earlier
state (9a35514 on the routed database of df26cd2) are given below.

==============================  ==================  ==================
Figure                          Earlier state       d585b89
==============================  ==================  ==================
Setup at SS, func (sign-off)    +17.00 ps           +18.33 ps
Hold at FF, func (sign-off)     +15.02 ps           +14.62 ps
Port register offset at FF      25.5 ps             32.7 ps
core_clk skew, own script, SS   65.3 ps             77.7 ps
Static IR drop VDD / VSS        1.37 / 1.27%        1.38 / 1.76%
Cells as placed (sign-off)      76,314              76,571
Wire length                     402,989 um          403,111 um
==============================  ==================  ==================

A clean run of 4da0961, which holds this run's views and fingerprints,
repeated every stage's layout digest and all nine views byte for byte,
and its sign-off passed 30 checks, ``rebuilt`` included.

The layout is new from global placement on, so the pins moved along
their edges (225 of 414, up to 12.2 um) and one more spare cluster was
needed. The rise of the skew and of the VSS drop was not looked into.

5. Not checked
==============

The sweep covers ring resets against commands being taken. Core resets
that enter the ring domain were reasoned about, not simulated at gate
level. The routed netlist with extracted delays was not simulated.
