.. ===========================================================================
.. view_timing.rst  Hand-off view check and clock insertion delay
.. ===========================================================================

==============================================
Run Record: Hand-off View Check and Latency
==============================================

1. Check
========

``make check-views`` runs ``tests/flow/view_timing.tcl`` twice for each
corner, each time in a fresh OpenROAD session. The flat session reads the
final database with sign-off's SPEF of that corner and ``func.sdc`` as the
views are written (tree built, no driving cell), and records the worst
slack of every port of the groups trk\_\*, mu\_\*, ring_in\_\*, res\_\* and
ring_out\_\*, setup at SS and hold at FF. It also records the clock
arrival, early and late, at the reference register that the SDC's port
delays count from. The view session reads the kit's cells of the corner,
the view's Liberty and LEF, and a one-instance wrapper generated from the
block's port list into ``build/view_timing/``. It applies the delays of
the resolved ``matcher_func.sdc`` shifted by that arrival, with 5% cell
derates, and compares. A gap above 5 ps at any group or any port fails,
and so does a group with no timed path or a port timed on one side only.

The inputs were those of the second pass (final database of commit
09d52bf), its hand-off views and sign-off's extraction.

2. Results
==========

The check fails at both corners. Its lines are given below.

.. code-block:: text

   view_timing: SS setup, worst slack by port group (ps)
     group     ports    timed      view      flat     gap   port gap
     trk       129         89     109.2      78.3    30.9       30.9
     mu        161        121     164.8     138.6    26.2       26.2
     ring_in   18          18   14490.7   14465.1    25.6       25.6
     res       65          55     181.4     181.1     0.4        2.9
     ring_out  18          18   14810.1   14809.8     0.3        0.7
   view_timing: FF hold, worst slack by port group (ps)
     group     ports    timed      view      flat     gap   port gap
     trk       129         89      28.6      15.5    13.1       16.7
     mu        161        121      17.9       6.3    11.6       14.5
     ring_in   18          18      14.8       9.8     5.0        5.6
     res       65          55      63.3      52.2    11.1       12.3
     ring_out  18          18      48.0      42.4     5.6        5.7

Forty ports of each input stream have no path on either side, because
their bits reach no logic (the reserved fields and the unread bits of the
muon word).

The worst paths were read on both sides. At ``trk_valid`` (SS setup) the
flat block has 343.97 ps of data path and 276.7 ps of capture clock, both
derated, and 16.7 ps of setup. The view's setup arc is 53.0 ps, which is
the same difference without the derates (327.6 less 291.3 plus 16.7). A
cell derate set at the wrapper does not reach a timing check arc, so the
view is 31 ps optimistic. The FF hold arc of ``trk_data[33]`` is
124.67 ps against 137.8 ps derated in the flat block, for the same cause.
The clock-to-output arcs take the derate and agree within 2.9 ps at SS.
At FF the table of ``res_data[17]`` holds 244.9 ps at its load, the
early derate makes 232.7 ps of it, and the flat block's early path is
221.5 ps. Why the FF table sits 5% above the flat early path while the SS
tables agree was not found.

A first trial with ideal clocks at the wrapper gave gaps of 64 to 340 ps,
and one without derates left the output groups 12 to 26 ps optimistic. The
script keeps both settings of the final run. The views and their script
are unchanged, and the miss stands in ``signoff/pending``.

3. Fault Run
============

``make check-views-fault`` copies the views to ``build/view_timing/damaged``
with the two delay tables of ``res_valid`` in the SS Liberty raised by
50 ps, and runs the view sessions against the flat results of the run
above. It must find the res line below and did.

.. code-block:: text

     res       65          55     181.4     181.1     0.4       52.2
   view_timing: FAIL SS res has a port whose setup slack differs by 52.2 ps
   check-views rejected the slowed res_valid arc

``res_valid`` is not the worst port of its group, so the group's worst
slack moved by 0.4 ps only. The per-port comparison is what caught it.

4. Clock Insertion Delay
========================

``make check-latency`` runs ``tests/flow/clock_latency.tcl`` at SS and FF
on the same inputs, in func mode, without derates. It writes
``build/clock_latency/slow.rpt`` and ``fast.rpt``, given below.

.. code-block:: text

   clock     tag  sinks      count     mean  minimum  maximum     skew
   core_clk  SS   registers   6953    286.8    252.9    314.0     61.1
   core_clk  SS   srams         12    276.8    262.6    302.0     39.4
   ring_clk  SS   registers    479     98.6     95.3    102.8      7.5
   core_clk  FF   registers   6953    181.0    156.4    213.0     56.6
   core_clk  FF   srams         12    183.9    174.1    198.9     24.8
   ring_clk  FF   registers    479     64.0     60.8     68.2      7.4

The report has no limit and no fault run.

5. Not Checked
==============

The view session takes its reference arrivals from the flat session, so
the two are not independent, and ``check-views-fault`` needs the flat
results of an earlier ``check-views``. Shift mode, scan ports and the
reset inputs are not compared. The figures rest on one SPEF for both
corners, as sign-off extracts them.
