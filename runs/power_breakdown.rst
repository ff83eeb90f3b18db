.. ===========================================================================
.. power_breakdown.rst  Power of release 1.0.1 at TT, SS and FF
.. ===========================================================================

==================================================
Run Record: Power Breakdown of Release 1.0.1
==================================================

1. Run
======

The final database of the clean run of commit c4a1d73 (release 1.0.1) was
read at TT (0.7 V, 25 C), SS (0.63 V, 100 C) and FF (0.77 V, 0 C), with the
full-load and idle VCDs that the same run's ``make power-ratio`` had written
on its netlist. ``RUN`` below stands for that run's build folder, which was
only read, and its two VCDs were copied into ``build/rel101_vcd``. The
commands are given below.

.. code-block:: text

   POWER_DB=RUN/matcher/final.odb POWER_VCD_DIR=build/rel101_vcd THREADS=2 \
     bash tests/power/breakdown.sh build/power_breakdown
   POWER_DB=RUN/matcher/final.odb POWER_VCD_DIR=build/rel101_vcd THREADS=2 \
     bash tests/power/run.sh build/power_only
   make power-ratio POWER_DB=RUN/matcher/final.odb SIM_THREADS=2

The first command (``make power-breakdown``) writes the power of every
instance (``instances_WINDOW_CORNER.csv``) and sums it in
``breakdown.csv``. The second reads the ratio at the three corners from the
same VCDs without a bench run, and the third builds the bench on the
database's own netlist and runs the workload again before it reads power.
Parasitics are extracted from the routed database once and read as SPEF at
each corner. The instance sums agree with the group lines of
``report_power`` within 0.015% at every corner and window.

2. Idle Ratio
=============

The idle to full-load ratio of the standard cells at each corner is given
below. The TT and SS figures of the new script are those of the clean run's
own reports, and FF had not been read before.

======  ==========  ==========  ========  ========  ===============
Corner  Full load   Idle        Ratio     Limit     Clean run
======  ==========  ==========  ========  ========  ===============
TT      38.41 mW    4.352 mW    11.33%    15%       11.33%
SS      33.15 mW    5.523 mW    16.66%    15%       16.66%
FF      51.29 mW    5.602 mW    10.92%    15%       not read
======  ==========  ==========  ========  ========  ===============

SS is 0.55 mW of idle power above its limit (4.97 mW), so release 1.0.1
fails the ratio at SS. The summary of the run reads as follows.

.. code-block:: text

   corner    full (mW)    idle (mW)    ratio   limit  verdict
   TT          38.4142       4.3521   11.33%     15%  PASS
   SS          33.1481       5.5226   16.66%     15%  FAIL
   FF          51.2923       5.6022   10.92%     15%  PASS
   POWER RATIO FAIL

The end-to-end run (the third command) took 17 min 45 s. The workload
passed on the netlist with the clean run's figures (pair_cycles 6.92,
muon_latency_cycles 34), its three corners gave the same table, and make
stopped with an error. The power-only run gave the same table in
5 min 18 s.

The check was also run once with its limit lowered to 10%, with
``bash tests/power/fault.sh`` (``make power-ratio-fault``) on a folder
holding links to the same two VCDs. All three corners failed and the run
ended with POWER RATIO FAIL, as below.

.. code-block:: text

   TT          38.4142       4.3521   11.33%     10%  FAIL
   SS          33.1481       5.5226   16.66%     10%  FAIL
   FF          51.2923       5.6022   10.92%     10%  FAIL
   POWER RATIO FAIL
   power_fault: the check failed TT at a limit of 10%

3. Idle Power by Component
==========================

The table below splits the standard-cell power into the groups and
columns of ``report_power`` (mW). The clock network is the internal and
switching power of the clock group, and leakage is that of all three groups.

=======================  =======  =======  =======  =======  =======  =======
Component                Full TT  Idle TT  Full SS  Idle SS  Full FF  Idle FF
=======================  =======  =======  =======  =======  =======  =======
Clock network            10.108   2.116    8.261    1.719    14.064   2.942
Sequential internal      9.195    1.414    7.548    1.166    11.893   1.825
Sequential switching     1.180    0.042    0.912    0.033    1.528    0.054
Combinational internal   8.225    0.161    7.723    0.135    11.248   0.219
Combinational switching  9.498    0.283    7.287    0.226    12.427   0.350
Leakage                  0.207    0.335    1.417    2.242    0.130    0.211
=======================  =======  =======  =======  =======  =======  =======

At TT and FF the clock network dominates the idle window (49% and 53%),
followed by the internal power of the flops that stay clocked (about a
third at both). At SS leakage dominates it with 2.24 mW (41%), ahead of
the clock network (31%). Note that the leakage of every corner is higher in
the idle window than at full load. The kit's leakage tables depend on the
input state, and the VCD sets the state probabilities, so the figure
follows the states in which the gated logic rests. Which states those are
was not read.

4. Idle Power by Unit
=====================

The units are those of the layout picture. Cells that the flow inserts are
counted apart by their names: the clock tree (``clkbuf*``, ``clkload*``
and ``clock_*``), hold buffers (``hold*``), repair buffers (``place*``,
``wire*``, ``load_slew*``) and port buffers (``input*``, ``output*``). No
``rebuffer*`` or ``split*`` cell exists in this database. The power of
each is given below (mW).

==============  =======  =======  =======  =======  =======  =======
Unit            Full TT  Idle TT  Full SS  Idle SS  Full FF  Idle FF
==============  =======  =======  =======  =======  =======  =======
Track           0.682    0.728    0.597    0.634    0.881    0.942
Muon            0.366    0.187    0.336    0.192    0.473    0.238
Seeding         4.058    0.089    3.728    0.569    5.283    0.057
Operands        2.186    0.016    1.891    0.093    2.917    0.012
Lanes           13.277   0.150    11.768   0.958    17.555   0.096
Reduction       2.547    0.264    2.330    0.500    3.356    0.308
Ring            0.091    0.091    0.119    0.119    0.113    0.113
Control         1.321    0.359    1.096    0.323    1.703    0.459
Clock tree      10.099   2.119    8.297    1.798    14.049   2.940
Hold buffers    0.448    0.132    0.356    0.113    0.584    0.169
Repair buffers  3.254    0.179    2.557    0.188    4.271    0.218
Port buffers    0.073    0.029    0.063    0.027    0.091    0.037
==============  =======  =======  =======  =======  =======  =======

Units with less than 0.02 mW (top-level logic, fillers and taps) are left
out of the table. The gated lanes, seeding and reduction units draw 2.03 mW
at SS in the idle window against 0.50 mW at TT, and 91% of the SS figure
is leakage.
The track input path draws about the same power in both windows, because
tracks stream in both.

5. Leakage
==========

The leakage is split below by threshold class, from the cell name suffix
(``_R``, ``_L``, ``_SL``), in mW. Of the 77,961 standard cells that are not
fillers, decaps or taps, 44,099 are RVT, 16,656 LVT and 17,206 SLVT.

==========  =======  =======  =======  =======  =======  =======
Class       Full TT  Idle TT  Full SS  Idle SS  Full FF  Idle FF
==========  =======  =======  =======  =======  =======  =======
RVT         0.004    0.006    0.053    0.080    0.003    0.004
LVT         0.033    0.041    0.320    0.404    0.018    0.022
SLVT        0.170    0.288    1.043    1.758    0.109    0.185
Total       0.207    0.335    1.417    2.242    0.130    0.211
==========  =======  =======  =======  =======  =======  =======

The SLVT cells are 22% of the cells and give 78% of the idle leakage at SS.
Of their 1.76 mW, the lanes hold 0.86 mW, the seeding units 0.49 mW and the
reduction 0.28 mW.

The leakage by cell function is given below in mW. Flops include the
scan flops and reset synchronizers, and the clock buffers and gates include
the ten clock gates.

=========================  =======  =======  =======  =======  =======  =======
Function                   Full TT  Idle TT  Full SS  Idle SS  Full FF  Idle FF
=========================  =======  =======  =======  =======  =======  =======
Clock buffers and gates    0.005    0.007    0.047    0.082    0.002    0.004
Flops                      0.019    0.020    0.183    0.192    0.011    0.011
Hold buffers               0.001    0.001    0.008    0.010    0.000    0.000
Repair and port buffers    0.004    0.005    0.039    0.053    0.002    0.003
Logic                      0.179    0.301    1.139    1.905    0.114    0.192
=========================  =======  =======  =======  =======  =======  =======

The combinational logic gives 85% of the idle leakage at SS. The 5,707 hold
buffers leak 0.01 mW there and do not matter to the ratio.

6. Not Read
===========

The SRAMs are left out of the ratio and of these tables. The kit has one
view of each macro (``fakeram_256x64``, ``fakeregfile_128x64``), at
0.7 V and 25 C, and the same view was read at every corner, so the macro
group of each report (37.30 mW full load, 37.29 mW idle) is a typical
estimate and not a corner figure. The activity of all three corners
comes from one bench run on the netlist at nominal delays, so it does not
change with the corner. 280 pins of each window were not annotated from
the VCD. They are the inputs and outputs of the 140 clock tree buffers of
the four lane clocks, whose net names carry brackets. Their activity is
propagated from the lane clock gates, which was read for one buffer at TT
(zero in the idle window, 2.22e9 transitions per second at full load). The
0.015% gap between the instance sums and the report's combinational
leakage was not traced.

7. Lane Clock Buffer Activity
=============================

The 280 pins of section 6 were traced on the final database of the clean
run of release 1.1 and the full-load and idle VCDs of its
``make power-ratio``, copied into ``build/rel11_db`` and
``build/rel11_vcd``. Every one of them is an input or output of a lane
clock buffer, and the annotation report listed them as below.

.. code-block:: text

   vcd         275139
   unannotated   280
   Unannotated pins:
    clkbuf_0_u_refit/lane_clk[0]/A
    clkbuf_0_u_refit/lane_clk[0]/Y

The netlist holds each of these buffers under an escaped name
(``\clkbuf_0_u_refit/lane_clk[0]``). Verilator writes it into the VCD as
the scope ``clkbuf_0_u_refit/lane_clk[0]``, without the backslash, and
``read_vcd`` finds no instance for that scope. Scopes with a bracket inside
the name (``u_config_registers/address_q[0]$_DFFE_PP_``) are matched, so
the trailing index is read as something other than part of the name. The
OpenSTA source is not on the machine, and how it parses the scope was not
read. A trial session on a copy of the idle VCD with the brackets of those
140 scope lines escaped (``lane_clk\[0\]``, as the database stores the
name) left no pin unannotated.

Both power scripts now copy each VCD into their own folder with those
scopes escaped (``tests/power/escape_scopes.sh``), and they fail when any
pin of either window has no activity from its VCD. Note that ``read_vcd``
keeps the activity of a pin that a later file does not name, so a pin
missing from the idle VCD would have kept its full-load activity and
counted as annotated. The scripts therefore clear every pin's activity
before the second window is read. In release 1.1 the 280 pins were missing
from both windows, so its figures were not affected by this.

The figures before and after the change were read from the same database
and VCDs with ``make power-ratio`` (mW, standard cells with the port clock
nets, SRAMs left out).

======  ==============  ==============  ======  ==============  ==============  ======
Corner  Full, before    Idle, before    Ratio   Full, after     Idle, after     Ratio
======  ==============  ==============  ======  ==============  ==============  ======
TT      36.4792         3.9845          10.92%  36.4792         3.9845          10.92%
SS      29.3854         3.6052          12.27%  29.3854         3.6052          12.27%
FF      48.6210         5.2795          10.86%  48.6210         5.2795          10.86%
======  ==============  ==============  ======  ==============  ==============  ======

The unannotated count went from 280 to 0 pins in each window and at each
corner, and the twelve power reports are the same to the last digit.
``make power-breakdown`` passed on the same database, with its sums within
0.0071% of the report's groups, and the power of every instance at every
corner and window is the same as before the change (the lane clock
buffers draw 3.012 mW at full load and 0.0019 mW idle at TT). The activity that the buffers took from their clock gates
was therefore the one that the zero-delay run gives them, because a buffer
passes every edge of its gate.

The summary of the run after the change reads as follows.

.. code-block:: text

   corner    full (mW)    idle (mW)    ratio   limit unannot.  spares   spare full   spare idle  verdict
   TT          36.4792       3.9845   10.92%     15%        0       0     0.000000     0.000000  PASS
   SS          29.3854       3.6052   12.27%     15%        0       0     0.000000     0.000000  PASS
   FF          48.6210       5.2795   10.86%     15%        0       0     0.000000     0.000000  PASS
   power_ratio: PASS at TT SS FF

``make power-ratio-fault`` now also renames the first cell's scope
(``_01_``) in a copy of the idle VCD and reads it at TT. The ratio passed
its limit there, and the run failed on the three pins alone, as below.
On the same VCDs, ``tests/power/breakdown.sh`` stopped at TT with FLW-0966.

.. code-block:: text

   corner    full (mW)    idle (mW)    ratio   limit unannot.  spares   spare full   spare idle  verdict
   TT          36.4792       3.9845   10.92%     15%        3       0     0.000000     0.000000  FAIL
   POWER RATIO FAIL
   Unannotated pins:
    _01_/A
    _01_/B
    _01_/Y

Before the activity was cleared between the windows, the same fault passed
with no unannotated pin and an idle figure of 3.9847 mW, because the
renamed cell kept its full-load activity.

The spare cells (instance names ``spare_*``) form a unit of their own in
the breakdown and the layout picture, and the ratio's summary gives their
count and leakage. The database of release 1.1 has none. To exercise the
count, two cells of a copy of that database were renamed (``_04__1``, a
TIELO cell, and ``_02_``, an OR4 gate) with their VCD scopes, and read at
TT. The summary gave 2 spare cells and 0.000000 mW of leakage, since the
two cells leak 0.08 nW at full load and 0.26 nW idle. The breakdown showed
them as the ``spare`` unit, and its sums stayed within 0.0017% of the
report's groups.

The picture script has no colour for the ``spare`` unit yet. Given a box
list with one spare box, it stopped with ``KeyError: 'spare'``, so
``make picture`` will stop on a database that holds spare cells.
