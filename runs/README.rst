.. ===========================================================================
.. README.rst  Table of implementation runs of the sector matcher
.. ===========================================================================

======================
Implementation Runs
======================

Each run that decided something has a record in this folder. The table
gives the stage each run reached and its main figures at SS. Slack is in
ps with ideal clocks until a clock tree exists. Hold, overflow and DRC are
blank where the stage was not reached.

==========================  ========  ===================  =======  =======  =======  ==========  =====  ===========  =======================
Run                         Commit    Stage reached        WNS      TNS      Hold     Overflow    DRC    Cells        Record
==========================  ========  ===================  =======  =======  =======  ==========  =====  ===========  =======================
First synthesis             (1)       synthesis            n/a      n/a                                  69,922       first_synthesis.rst
First placement             ac11193   detailed placement   +24.76   0                                    71,098       placement.rst
Placement after ring fix    87b8712   detailed placement   +29.04   0                                    70,931       placement.rst
Clock tree (kept run)       (2)       clock tree           +9.97    0        +3.59                           74,658       clock_tree.rst
Global route                (2)       global route         +9.74    0        +9.59    0                      75,129       routing.rst
Detailed route and GDS      (2)       GDS, extracted RC    -17.32   -80.6    -4.58    0           0 (3)      75,129       routing.rst
ECO trial (5)               32b4e23   repaired, routed     +15.85   0        +10.00               0 (3)                   second_pass.rst
Second pass, placement      8c082b2   detailed placement   +32.23   0                                        71,261       second_pass.rst
Second pass, clock tree     8c082b2   clock tree           +13.48   0        +6.78                           74,841       second_pass.rst
Second pass, global route   8c082b2   global route         +10.76   0        +9.97    0                      75,215       second_pass.rst
Second pass, after ECO      09d52bf   GDS, sign-off        +14.79   0        +3.57    0           0 (4)      75,453       second_pass.rst
Signing run, placement      47afc98   detailed placement   +18.19   0                                        71,260       closure.rst
Signing run, clock tree     47afc98   clock tree           +13.00   0        +2.71                           74,585       closure.rst
Signing run, global route   47afc98   global route         +14.06   0        +8.42    0                      75,069       closure.rst
Signing run, routed         47afc98   GDS, flow RC         +35.71   0        -0.54                0          75,069       closure.rst
Signing run, after repair   90fe161   GDS, flow RC         +38.24   0        +11.84               0          77,849       closure.rst
Signing run, sign-off       66f4ec5   GDS, sign-off        +38.24   0        +10.72   0           0 (4)      77,849       closure.rst
Clean run, routed           336bfc1   GDS, flow RC         +35.71   0        -0.54                0          75,069       closure.rst
Clean run, after repair     336bfc1   GDS, flow RC         +36.69   0        +14.89               0          77,974       closure.rst
Clean run, sign-off         336bfc1   GDS, sign-off        +36.69   0        +13.37   0           0 (4)      77,974       closure.rst
Rebuild of 1.0 (6)          3206c21   GDS, sign-off        +33.2             +14.0                                    closure.rst
Rebuild kind, repair (7)    c4a1d73   GDS, flow RC         +34.39   0        +13.36               0                   closure.rst
1.0.1 signing, routed       0c044a8   GDS, flow RC         +36.92   0        -0.25                0      75,069       closure.rst
1.0.1 signing, repaired     c6a1d0e   GDS, flow RC         +43.84   0        +14.63               0                   closure.rst
1.0.1 clean run, sign-off   c4a1d73   GDS, sign-off        +43.84   0        +13.59   0           0 (4)  77,961       closure.rst
1.1 signing, repaired (8)   8528040   GDS, flow RC         +18.35   0        +10.45               0      75,376       power_recovery.rst
1.1 signing, sign-off       8528040   GDS, sign-off        +18.35   0        +9.70    0           0 (4)  75,376       power_recovery.rst
1.2 trial, placement (9)    9615fe5   detailed placement   +16.71   0                                    72,260       spares.rst
1.2 trial, clock tree (9)   9615fe5   clock tree           +17.42   0        +6.17                           75,597       spares.rst
1.2 trial, repaired (9)     c89558e   GDS, flow RC         +15.45   0        -21.40                                   spares.rst
1.2 trial, hold step (9)    38dde71   routed, flow RC      +15.11   0        -11.04                                   hold_parasitics.rst
1.2 trial, own driver (10)  df26cd2   GDS, flow RC         +18.61   0        +13.01                                   spares.rst
1.2 signing, placement      df26cd2   detailed placement   +16.71   0                                    76,493       spares.rst
1.2 signing, global route   df26cd2   global route         +12.07   0        +9.06    0                      80,101       spares.rst
1.2 signing, repaired       df26cd2   GDS, flow RC         +18.61   0        +13.01               0      80,459       spares.rst
1.2 signing, sign-off       df26cd2   GDS, sign-off        +18.61   0        +6.55    0           0 (4)  76,226       hold_parasitics.rst
1.2 fix, repaired           9a35514   GDS, flow RC         +17.00   0        +12.76               0      80,547       hold_parasitics.rst
1.2 fix, sign-off           9a35514   GDS, sign-off        +17.00   0        +15.02   0           0 (4)  76,314       hold_parasitics.rst
1.3 ECO, first try (11)     7a134c8   GDS, sign-off        -53.38   -53.38   +6.52                0 (4)                   eco_seeding.rst
1.3 ECO, rehearsal (11)     037482a   GDS, sign-off        +18.37   0        +5.92                0 (4)                   eco_seeding.rst
1.2 signing, placement      d585b89   detailed placement   +35.67   0                                    76,523       reset_passage.rst
1.2 signing, clock tree     d585b89   clock tree           +13.61   0        +6.53                           77,464       reset_passage.rst
1.2 signing, global route   d585b89   global route         +11.40   0        +10.01   0                      80,280       reset_passage.rst
1.2 signing, repaired       d585b89   GDS, flow RC         +18.33   0        +12.53               0          80,804       reset_passage.rst
1.2 signing, sign-off (12)  d585b89   GDS, sign-off        +18.33   0        +14.62   0           0 (4)      76,571       reset_passage.rst
1.2 clean run, sign-off     4da0961   GDS, sign-off        +18.33   0        +14.62   0           0 (4)      76,571       reset_passage.rst
1.2.1 layout, sign-off (13) 5501c33   GDS, sign-off        +16.41   0        +14.96   0           0 (4)      76,473       layout_1_2_1.rst
1.2.1 clean, repaired (13)  e02a7f5   GDS, flow RC         +16.41   0        +15.01               0                   layout_1_2_1.rst
1.2.1 clean, sign-off       1e93c7e   GDS, sign-off        +16.41   0        +14.96   0           0 (4)      76,473       layout_1_2_1.rst
==========================  ========  ===================  =======  =======  =======  ==========  =====  ===========  =======================

Cells count the synthesized netlist at synthesis and the placed standard
cells without taps after placement. Area figures are in the records.

(1) RTL between commits 1bf9ee0 and ac11193, while the refit units were
still changing, so no commit holds exactly that netlist.

(2) Placement of commit 87b8712 with the clock tree and routing scripts of
commit 87abe55.

(3) Violations of the detailed router. The kit's DRC deck had not been run
when the run was recorded.

(4) The kit's DRC deck through the sign-off command, which also found no
router violation. The figures of this row are sign-off's (setup at SS,
hold at FF).

(5) The repair stage tried on the first routed database. Its slack is the
repair's own figure on sign-off's parasitics before the touched nets were
routed again, and that database was not carried on.

(6) Release 1.0 rebuilt from a clean clone on another machine of the same
kind. Its figures are those given with it (sign-off setup at SS and hold
at FF), and its database is not here.

(7) The repair stage of the release on the routed database of a build of
the rebuild's kind made here (commit 3206c21's flow, whose scan stitching
gave the rebuild's checksums). Sign-off was not run on it.

(8) The repair stage of release 1.1, with the setup floor of commit
8528040, on the routed database of the clean run of release 1.0.1. The
figures are the stage's own after the setup floor, on its extraction of
the routed database. The power of release 1.0.1 broken down by unit,
component and threshold class is in ``power_breakdown.rst``, and the
layout digest of the stage fingerprints in ``fingerprint_digest.rst``.

(9) Trial flow of release 1.2 from the global placement of the clean run
of 1.1, in one build. Its cell counts hold the 1,000 spare cells. The repair stage was run again on the same routed
layout with the change of each later commit. No row of it was signed off.

(10) The clock tree stage of the trial's build with the regfile clock
buffers on a driver of their own, then the flow to the repair stage at 6
threads. Its repair stage gave the same figures as the signing run's.
The signing run's rows give the flow's own figures at each stage
(``runs/fingerprints.csv``, cells with taps and fill where the flow counts
them), and sign-off's for the last.

(11) The duplicate-seeding ECO on the second trial layout of release 1.2,
whose own figures at sign-off are +18.61 ps of setup at SS and +6.55 ps of
hold at FF. The first try ran the first stage of commit 7a134c8 and the
route stage of commit 037482a. Neither is release 1.2's signed database.

(12) The signing run of release 1.2 with the clocked reset passages,
``make signoff`` at 8 threads on a fresh clone of d585b89. Placement and
global route slack are the flow's stage reports (the clock tree's from the
block's own report after its repair), the repaired row is the repair
stage's last figure on its own extraction, and the last row is
sign-off's. Cells count the flow's standard cells, with taps and fill
where the flow counts them, and sign-off's placed cells in the last row.

(13) The layout of release 1.2.1, from ``make signoff-flow`` at 8 threads
on fresh clones of 5501c33 (layout run) and e02a7f5 (clean run), with the
checks of ``make signoff`` at 8e347e8 and 1e93c7e. Both runs gave the same
stage digests. The flow's stage reports before the repair stage show
about -9.27 ns at the ring output ports, from an exception that the
flow's written SDC widens, so they are not listed. The repaired row is the
repair stage's last figure on its own extraction.
