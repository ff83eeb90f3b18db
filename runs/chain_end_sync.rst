.. ===========================================================================
.. chain_end_sync.rst  Scan chain ending on a synchronizer first stage
.. ===========================================================================

==============================================
Run Record: Chain End on a Synchronizer Stage
==============================================

1. Finding
==========

The sign-off checks ``structure`` and ``crossings`` were run on the placed
database of commit 87b8712 with the crossing and structure entries of
commit 42ef88c. Structure passed. Crossings failed on one item, reported as
follows.

.. code-block:: text

   fail synchroniser/u_ring_fifo.drop_flag: u_ring_fifo.drop_flag to
   u_ring_fifo.u_drop_sync.meta: stage 1 of 2 (u_ring_fifo.u_drop_sync.meta)
   must feed one flip-flop of its own clock and nothing else, and feeds
   scan_out[4], u_ring_fifo.u_drop_sync.data_out

2. Cause and Fix
================

Chain 4 ended on the first stage of the drop flag synchronizer, so its QN
also drove ``scan_out[4]``. The stitch script already moved a flop whose
D comes from the other clock domain to the start of its chain, but it
looked only at the cell that drives D, and that cell is the synchronous
reset gate of ``sync_2ff``, not a flop. The script now knows a
``sync_2ff`` first stage by its name and otherwise follows D back through
buffers and inverters.

3. Result
=========

``make ci-flow WORK=build/flow_check THREADS=4`` was run on commit 42ef88c
and both checks were run again on its globally placed database.

=================  ===================  ===================
Check              Placed, 87b8712      Global place, 42ef88c
=================  ===================  ===================
structure          7 of 7               7 of 7
crossings          7 of 8               8 of 8
=================  ===================  ===================

The clock tree and routing run that was started from the placement of
87b8712 still holds the old chain order, so its crossings figure is that
of the left column.
