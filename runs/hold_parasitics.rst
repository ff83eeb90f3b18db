.. ===========================================================================
.. hold_parasitics.rst  Hold repair on the routed extraction
.. ===========================================================================

==================================================
Run Record: Hold Repair on the Routed Extraction
==================================================

1. Cause
========

The repair stage of release 1.1 repaired hold to +15.01 ps against
sign-off's extraction of the database before the repair, and sign-off read
+9.70 ps at FF on the result. The loss had been put down to the nets that
the repair creates, which carry no parasitics in the repair's timer once
the SPEF is read (EST-0027). A placement estimate for them had stopped
``repair_design`` with EST-0104.

The final database of the clean run of 1.1 was timed twice in the repair
stage's own session setup (both corners loaded, ``read_spef -corner`` for
each). With sign-off's extraction of that database it gave +18.35 ps of
setup and +9.70 ps of hold, which are sign-off's own figures. With the
SPEF from before the repair, which is what the repair's timer had, it gave
+13.85 ps of hold (the 11 cells that the setup floor made faster are in
both). At FF, 48 endpoints lay under 15 ps on sign-off's extraction and 6
on the earlier one. Only 15 of the 48 have a hold buffer on their worst
path. The worst endpoints are given below, with the hold buffers on that
path.

==========================================================  ==========  ==========  =======
Endpoint (FF, func)                                         SPEF        Sign-off    Hold
                                                            before      SPEF        buffers
==========================================================  ==========  ==========  =======
``u_refit/u_result_select/best_value[45]$_SDFFCE_PP0P_/D``  +16.89 ps   +9.70 ps    0
``u_track_input/port_data[68]$_DFFE_PP_/SI``                +13.85 ps   +12.03 ps   3
``u_muon_queue/port_cot[0]$_DFFE_PP_/D``                    +14.55 ps   +13.11 ps   2
``u_muon_queue/port_crossing[1]$_DFFE_PP_/D``               +15.28 ps   +13.25 ps   0
``u_muon_queue/entry[3][47]$_DFFE_PP_/SI``                  +17.81 ps   +13.56 ps   1
==========================================================  ==========  ==========  =======

The path to ``best_value[45]`` lost 7.4 ps of data delay. The output net of
the inverter ``u_refit/u_reduction/_08947_`` was routed again, and its load
fell from 7.45 to 5.30 fF, so the inverter's delay fell from 19.46 to 15.88
ps and the following AO32's from 28.06 to 24.19 ps on the sharper slew.
Both clocks of the path arrived about 3.5 ps later, which cancels. The path
to ``entry[3][47]`` kept its data delay but its capture clock arrived 6.44
ps later against 3.53 ps for the launch clock, and the library hold time
rose from 7.66 to 9.33 ps with the capture clock's slew.

The wires of the two databases were then compared net by net (wire length
and entry count from the database). Of the 75,378 nets of the database
before the repair, 31,699 had another wire after it, 15,624 shorter and
16,032 longer, although the stage took out only 10,602. Of the 589 clock
nets, none of which the stage took out, 464 had another wire. The detailed
router rips up and routes nets beside the ones it must route, and
extraction of the two databases shows the effect on load: 60,430 of the
74,789 data nets present in both SPEF files changed their total
capacitance by more than 2% (quartiles -8.0% and +7.7%), and 393 of the
589 clock nets did (the ``core_clk_trunk`` net from 11.0 to 13.1 fF).

The input ports add a second loss, whose cause was found later
(section 6). On the
``mu_*`` inputs the stage's session setup, on sign-off's own SPEF, reads
about 3 ps more hold than sign-off. In 1.1 the path from ``mu_data[108]``
to ``port_cot[0]`` read +13.11 ps there and +10.33 ps at sign-off. After
the change below, the path from ``mu_data[95]`` to ``port_phi[68]`` read
as follows:

.. code-block:: text

   stage session, both corners      179.39  179.39   clock network delay (propagated)
                                     14.73   slack (MET)
   sign-off, FF alone                0.1764 ^ u_refit/u_result_select/res_data[9]$_SDFF_PP0_/CLK
                                     0.0117   slack (MET)

The data path and the capture clock agree within 0.05 ps, and the 3.0 ps
lie in the arrival of the reference pin that the SDC gives the inputs
(``at_mean_arrival``). That helper takes the register nearest the mean of
every loaded corner, and sign-off loads one corner a session. A session
with the fast corner alone was therefore tried (section 3). On the
database and SPEF on which sign-off had read +10.33 ps at ``port_cot[0]``,
it put no ``mu_*`` path among its 50 worst (all above +16.5 ps), so the
corner count is not the cause. Sign-off times with its own copies of the
SEQ Liberty files, and whether they differ from the kit's was not checked.

The hold lost between repair and sign-off is therefore mainly that of the
stage's own route moving wires that the repair had timed, data and clock
nets alike and in either direction, with about 3 ps more on the inputs. A
new hold buffer drives a short net beside its load, and a net without
parasitics gives less delay than its wire would, so the missing
parasitics of the new nets err on the safe side for hold. An estimate for
the new nets would have seen neither cause.

2. Change
=========

A hold repair on the routed result follows the stage's route and its setup
floor (``make eco-hold``, run by ``make eco`` while ``ECO_HOLD_ROUTED`` is
1). The routed database is extracted by the sign-off command
(``--only parasitics``), and ``flow/matcher/eco_hold.tcl`` reads the two
SPEF files by corner. It repairs hold at the same margin
(``ECO_HOLD_MARGIN``, 15 ps) with RVT buffers only, and no buffer may take
setup under the floor of 15 ps (``ECO_SETUP_FLOOR``). The new buffers are
legalized with every other cell locked. Their nets, and the signal nets of
every cell within 1 um of one, are routed again as in the stage's first
route, with the same retry on DRT-1231. The setup floor session then runs
once more on the new extraction. The make target fails when the log does
not show the second route and its extraction, because a session that
stops on a script error can leave the first route's database in place.

The session also counts the cells whose names begin with ``spare_`` and
those that the repair changed. The database of 1.1 has none, so the
dont_touch of the spare cells of release 1.2 was not seen at work here.

3. Runs
=======

``flow/matcher/eco.tcl`` and ``flow/matcher/eco_restore.tcl`` are unchanged
since commit e8c8b31, so their result is the repair database of the clean
run of 1.1. The new step was run on a copy of that build at 4 threads. The
first run used the script as committed, except that its count of spare
cells stopped the session on a change instead of printing it. Its log is
given below.

.. code-block:: text

   eco: extract  setup    18.35 ps, TNS      0.00 ps, hold     9.70 ps
   eco_hold: 50 endpoints under the 15 ps hold margin
   Inserted 50 hold buffers.
   eco: held     setup    18.35 ps, TNS      0.00 ps, hold    15.01 ps
   eco_hold: 0 spare cells unchanged
   eco_hold: 50 hold buffers, 2108 nets to route again, 1192 cells beside them
   Number of violations = 0.
   eco: after    setup    18.92 ps, TNS      0.00 ps, hold    12.06 ps
   vt_restore: 0 cells one flavor faster for the 15.0 ps floor
   eco: restored setup    18.92 ps, TNS      0.00 ps, hold    12.06 ps

The second run loaded the fast corner alone in the hold session, without
the setup margin, which that session cannot judge at SS. Its first attempt
stopped in the incremental global route with GRT-0116 (congestion), and
with ``-allow_congestion`` it repaired 41 endpoints (RSZ-0032 counted 40
buffers, and the database held 41 new ``BUFx2_ASAP7_75t_R``), routed 2,017
nets again with no violation, and read +14.82 ps of hold on its own
extraction. Sign-off read less hold on it than on the first run, and that
variant was not kept.

Sign-off was run on both results with ``--only timing,placement,routing``,
and every check of those groups passed. The figures are given below
against the clean run of 1.1. The margin lost is the difference between
the hold that the last repair of the stage reported and sign-off's hold at
FF. The times of the new step include the sign-off extraction and the
setup floor session.

=====================================  ==============  ==============  ==============
Figure                                 1.1 clean run   Hold session,   Hold session,
                                                       both corners    FF alone
                                                       (default)
=====================================  ==============  ==============  ==============
Last repair's own hold                 +15.01 ps       +15.01 ps       +15.01 ps
Stage's extraction, after its route    +10.45 ps       +12.06 ps       +14.82 ps
Hold, func, FF (sign-off)              +9.70 ps        +11.73 ps       +9.97 ps
Hold, func, SS (sign-off)              +30.23 ps       +28.50 ps       +30.19 ps
Hold, shift, FF (sign-off)             +9.70 ps        +11.73 ps       +9.97 ps
Hold, shift, SS (sign-off)             +30.23 ps       +28.50 ps       +30.19 ps
Setup, func, SS (sign-off)             +18.35 ps       +18.92 ps       +18.68 ps
Setup, shift, SS (sign-off)            +159.71 ps      +159.78 ps      +159.41 ps
Margin lost, repair to sign-off        5.31 ps         3.28 ps         5.04 ps
Hold buffers                           302             302 + 50        302 + 41
Nets routed again                      10,602          10,602 + 2,108  10,602 + 2,017
Time of the new step (4 threads)                       about 27 min    24.5 min
core_clk skew (sign-off)               63.28 ps        63.23 ps        63.34 ps
Port register offset (sign-off)        41.12 ps        41.12 ps        41.14 ps
=====================================  ==============  ==============  ==============

The stage's extraction of the second run was read in its session of the
fast corner alone, and gave +11.99 ps in the setup floor session with both
corners. The first repair of 1.1 took 29 minutes at
8 threads, from the times of its reports.

4. Not Done
===========

The stage was not run from the start (``make eco-base``) with the change,
since its first session and the setup floor session are unchanged. The
layout of the repair stage therefore differs from the signing run's, and
the stage fingerprint of the repair in ``runs/fingerprints.csv`` no longer
applies until a clean run writes it again.

3.28 ps of the margin is still lost at FF, most of it on the ``mu_*``
inputs, whose cause is open (section 1). The route of the new buffers
moves other wires again, as the first route did. On the first run's result
the worst internal path lost 0.46 ps in the stage's session (+15.01 to
+14.55 ps on sign-off's SPEF). A second round of the hold session
was not tried.

The hold session repairs no port path that it reads above the margin, so a
margin of 15 ps leaves about 12 ps at sign-off on the inputs. Hold at SS
is not repaired again, and it keeps more than 28 ps.

The variant with the fast corner alone is not in the flow. Its
``-allow_congestion`` was not needed by the default, whose incremental
global route ended without overflow. A GRT-0116 stop there would end
``make eco``.

The spare cells of release 1.2 were not in the database, and the kit's
DRC and LVS decks, power and IR drop were not run on either result.

5. On the 1.2 Layout
====================

The step became the default of ``make eco`` for release 1.2, whose repair
stage moved 59 track port registers to another clock leaf (``runs/spares.rst``).
Sign-off's extraction of the first route read -29.39 ps of hold at FF on
those registers, against +15.01 ps that the repair had reported. The hold
session repaired 116 endpoints to -4.04 ps and stopped with RSZ-0064, since
the same input paths keep little setup at SS. An RVT buffer at the data pin
of each endpoint still short, while its setup kept 25 ps over the floor,
took it to -0.93 ps with 6 buffers, and the flow's extraction after that
step's route read -11.04 ps. The loss there came from the moved clock pins,
whose new wire the repair's timer did not see, and not from new data nets.
That layout was not signed off.

6. Reference Register of the Port Budgets
=========================================

The signing run of release 1.2 (``make signoff`` at 8 threads on a fresh
clone of df26cd2) ended with +6.55 ps of hold at FF, on the path from
``mu_data[151]`` to ``u_muon_queue/port_crossing[7]``, while the repair
stage had read +13.01 ps after its last route. The stage's sessions read
the constraints before the parasitics. ``at_mean_arrival`` picks its
reference register when the SDC is read, so it was chosen on clock
arrivals without wire parasitics, and its extracted arrival then lay away
from the mean. The same database and SPEF (the routed repair before the
second hold step, sign-off's extraction) read as follows in two sessions
that differ only in that order.

=============================  ==========================================  ===============  ==========
Order                          Reference register                          At FF (early)    Slack
=============================  ==========================================  ===============  ==========
SDC, then SPEF (the stage)     ``u_config_registers/cot_window[16]``       185.98 ps        +16.37 ps
SPEF, then SDC                 ``u_muon_queue/entry[0][92]``               175.08 ps        +5.47 ps
Sign-off, FF alone             ``u_refit/g_lane[10].u_mac_lane/            176.20 ps        +6.55 ps
                               carry_save[23]`` (final database)
=============================  ==========================================  ===============  ==========

The input paths' launch is the reference register's early arrival, so
the stage saw every input's hold about 11 ps better than sign-off, and its
second hold step found only 34 endpoints under its 15 ps margin, none of
them on an input. The 3.0 ps of section 1 is the same effect on the 1.1
layout. The fix reads the SPEF first, the SDC after it, and the SPEF once
more, because OpenSTA leaves the port loads that the SDC sets out of the
nets until the SPEF is read again. It applies to the repair, the second
hold step and the setup floor session. The session that routes again after
DRT-1231 (``eco_retry.tcl``) has no extraction to read first, and it still
reads the SDC on its own.

With the fix (commit 9a35514), the repair stage ran again on the signing
run's routed database (``make eco-base``). Its second hold step was killed
once when the machine ran out of memory during its detailed route, and it
was run again by hand from the same start (the first repair's result,
unchanged), followed by the flow's final report and GDS and the checks of
``make signoff``. The figures are given below.

=============================================  ================  ================
Figure at FF                                   Signing run       With the fix
=============================================  ================  ================
Worst input hold before the repair (stage)     above its margin  -9.73 ps
Hold after the second hold step (stage)        +13.01 ps         +12.76 ps
Hold at sign-off                               +6.55 ps          +15.02 ps
Hold at SS at sign-off                         +21.99 ps         +30.79 ps
Setup at SS at sign-off                        +18.61 ps         +17.00 ps
``mu_*`` hold, flat block (``make check-views``)                 +12.3 ps
=============================================  ================  ================

The stage's last figure is read on the flow's own extraction after its
route, and sign-off read 2.3 ps more on its own. The worst hold path at
FF is now inside the lanes (``g_lane[2]``), not at a port.
