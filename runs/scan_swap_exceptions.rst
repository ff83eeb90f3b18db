.. ===========================================================================
.. scan_swap_exceptions.rst  Crossing exceptions lost in the scan swap
.. ===========================================================================

=================================================
Run Record: Crossing Exceptions Lost in Scan Swap
=================================================

1. Symptom
==========

The first placement of the real RTL (``make place``) met core_clk after
global placement but failed ring_clk on the Gray read pointer synchronizer,
whose paths the functional SDC bounds to one core period. The global
placement report reads as follows.

.. code-block:: text

   worst slack max -120.84
   tns max -356.89
   u_ring_fifo/u_read_pointer_sync/meta[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 24895.10 25015.95 -120.84 (VIOLATED)

The same SDC, read again by the resize step, gave OpenSTA's warning that an
exception had neither start nor end, and the exception was dropped.

.. code-block:: text

   [WARNING STA-0437] -from, -through or -to required.

2. Cause
========

The scan swap replaces every DFFHQN flop by an SDFH flop of the same name.
``dbInst::swapMaster`` refuses masters with different pins (ODB-0045), so
the script destroys each flop and creates its scan twin. The exceptions on
the FIFO words and the synchronizer inputs named the destroyed instances
and lost them. The required time then fell back to the edges of the two
asynchronous clocks, 24,950 ps against 891 ps.

3. Fix
======

The floorplan hook now reads the functional SDC again after the swap, and
STA-0437 is an error in the flow's sessions, as is an SDC object that
matches nothing.

Once the crossing exceptions were narrowed to name the receiving or the
launching clock (``-to [get_clocks core_clk]``), an exception whose flops
were destroyed kept its clock end, and ``write_sdc`` wrote it with an empty
``-from``, which the next step could not read.

.. code-block:: text

   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
   Error: 2_1_floorplan.sdc, 830 STA-0562

Deleting a clock with such a stale exception crashed OpenROAD. The hook
therefore deletes the clocks before the swap, which removes every exception
that names a clock, swaps the flops, and reads the SDC again. Each crossing
exception names a clock at one end for this reason.

The figures before and after the fix are given below (global placement,
slow corner, ideal clocks).

=====================  ===========  ==========
Figure                 Before       After
=====================  ===========  ==========
WNS (ps)               -120.84      +19.25
TNS (ps)               -356.89      0
=====================  ===========  ==========

4. Not Checked
==============

The run before the fix stopped at the resize step, so no detailed placement
figure exists for it.
