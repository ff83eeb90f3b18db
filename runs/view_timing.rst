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

2. First Results
================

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
script keeps both settings of the final run.

3. OCV in the Views
===================

Two causes were found in the paths of section 2. ``write_timing_model``
gives the setup and hold arcs of the inputs the nominal difference of the
data path and the capture clock inside the block, and a cell derate set in
the wrapper does not reach a check arc. The FF clock-to-output tables lie
about 5% above the flat block's nominal early path, while the FF view is
used for hold, which needs the early one. Why ``write_timing_model``
writes them so was not found.

``flow/matcher/views.tcl`` now records, after ``write_timing_model``, the
worst slack of every input of the flat block with the derates of
``func.sdc`` and again after ``unset_timing_derate``, setup in the SS
session and hold in the FF session. The port delays count from a
reference register, whose clock arrival moves with the derates as well,
so that shift (14.8 ps at SS and 8.5 ps at FF on core_clk) is taken out of
the difference. The FF session also records the nominal early arrival at
every output. ``flow/matcher/view_derate.py``, run by ``make handoff``
after each corner, adds the remaining difference to every value of the
port's setup (SS) or hold (FF) tables, and lowers every FF clock-to-output
table of an output by the gap between the table at the port's load and
that early arrival. The SS clock-to-output tables are left as written,
because the chip derates delay arcs itself. The script fails where a port
with a check or clock-to-output arc has no flat figure. On a copy of the
port file with ``trk_valid`` blanked it printed the line below and left
the Liberty file unchanged.

.. code-block:: text

   view_derate: FAIL trk_valid has a setup arc in the view but no flat setup slack

The adders by port group are given below.

.. code-block:: text

   view_derate: SS adders written to build/handoff/matcher_ss.lib (ps)
     ports           arc            count    least     most
     core_rst_n      setup_rising       1      1.3      1.3
     mu_data         setup_rising     120     17.1     22.5
     mu_valid        setup_rising       1     26.2     26.2
     ring_in_data    setup_rising      16      9.6     12.9
     ring_in_start   setup_rising       1     25.6     25.6
     ring_in_valid   setup_rising       1     24.4     24.4
     ring_rst_n      setup_rising       1      1.0      1.0
     scan_in         setup_rising       8      8.1     24.5
     trk_data        setup_rising      88     21.5     27.3
     trk_valid       setup_rising       1     30.9     30.9
   view_derate: FF adders written to build/handoff/matcher_ff.lib (ps)
     ports           arc            count    least     most
     mu_data         hold_rising      120     10.9     14.5
     mu_valid        hold_rising        1     13.3     13.3
     res_data        rising_edge       54    -15.1    -11.2
     res_valid       rising_edge        1    -13.2    -13.2
     ring_in_data    hold_rising       16      5.0      5.6
     ring_in_start   hold_rising        1      5.4      5.4
     ring_in_valid   hold_rising        1      5.3      5.3
     ring_out_data   rising_edge       16     -6.3     -6.0
     ring_out_start  rising_edge        1     -5.8     -5.8
     ring_out_valid  rising_edge        1     -5.9     -5.9
     scan_in         hold_rising        8      4.7     14.9
     scan_out        rising_edge        8    -18.3     -5.7
     trk_data        hold_rising       88     13.1     16.7
     trk_valid       hold_rising        1     13.7     13.7

``make handoff-views`` wrote the views from the same final database and
SPEF, and ``make check-views`` passed at both corners. Its lines are
given below.

.. code-block:: text

   view_timing: SS setup, worst slack by port group (ps)
     group     ports    timed      view      flat     gap   port gap
     trk       129         89      78.3      78.3     0.0        0.0
     mu        161        121     138.6     138.6    -0.0        0.0
     ring_in   18          18   14465.1   14465.1     0.0        0.0
     res       65          55     181.4     181.1     0.4        2.9
     ring_out  18          18   14810.1   14809.8     0.3        0.7
   view_timing: PASS SS setup slacks of the view within 5.0 ps of the flat block
   view_timing: FF hold, worst slack by port group (ps)
     group     ports    timed      view      flat     gap   port gap
     trk       129         89      15.5      15.5     0.0        0.0
     mu        161        121       6.3       6.3     0.0        0.0
     ring_in   18          18       9.8       9.8     0.0        0.0
     res       65          55      50.0      52.2    -2.3        4.2
     ring_out  18          18      42.1      42.4    -0.3        0.8
   view_timing: PASS FF hold slacks of the view within 5.0 ps of the flat block

The largest gap at any port, before and after, is given below.

==========  ==============  ==============  =============  =============
Group       SS setup,       SS setup,       FF hold,       FF hold,
            before          after           before         after
==========  ==============  ==============  =============  =============
trk         30.9 ps         0.0 ps          16.7 ps        0.0 ps
mu          26.2 ps         0.0 ps          14.5 ps        0.0 ps
ring_in     25.6 ps         0.0 ps          5.6 ps         0.0 ps
res         2.9 ps          2.9 ps          12.3 ps        4.2 ps
ring_out    0.7 ps          0.7 ps          5.7 ps         0.8 ps
==========  ==============  ==============  =============  =============

The input groups agree exactly, because the adders come from the same
flat slacks that the check reads. What the check adds there is that the
written arcs, with the adder, give the flat figure at every port. The
outputs are independent of it. The FF result tables now give up to
4.2 ps less slack than the flat block (2.3 ps at the worst port), which
is pessimistic and within the limit, but it is the closest figure to the
limit.

4. Fault Run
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

It was run again on the views of section 3, against the flat results of
the passing run, and gave the same res line and message.

5. Clock Insertion Delay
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

6. Not Checked
==============

The view session takes its reference arrivals from the flat session, so
the two are not independent, and ``check-views-fault`` needs the flat
results of an earlier ``check-views``. Shift mode, scan ports and the
reset inputs are not compared. The figures rest on one SPEF for both
corners, as sign-off extracts them.

The adders cover only the check that each view is used for. The hold arcs
of the SS view and the setup arcs of the FF view carry none, and the SS
clock-to-output and the clock tree path arcs are as written. Each adder
is one constant for the rise and fall tables, taken from the port's worst
path with no driving cell, so a chip-level input slew or load far from the
block's own constraints is not covered. The scan and reset inputs get
adders but are not compared. The views session reads the SDC before the
SPEF, and there the flat setup slack of ``trk_valid`` at SS was 70.2 ps,
against 78.3 ps in the check's flat session. The cause was not looked
into. Each adder is a difference within one session.
