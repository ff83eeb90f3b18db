# Cooper-MTM sector matcher

`matcher` is the muon-to-track matcher of one 30-degree phi sector of a
level-1 muon trigger ASIC. It stores the tracks of the last 16 bunch
crossings, selects up to two tracks for each muon of the same crossing,
refits each muon-track pair with a stored gain matrix and a triangular
square-root weight matrix in a lane array of twelve 18x16 multiply-accumulate
lanes, and reports the pair with the lower chi-square. Coefficients, windows
and the lane schedule are loaded over a daisy-chained register ring on its
own clock. The block is hardened flat on ASAP7 at 891 ps (core_clk, 1.122 GHz)
at SS with eight SRAMs, and the trigger ASIC places it twelve times.

<img src="runs/layout.png" width="360" alt="matcher layout by unit">

The picture shows the final layout by unit, with the regfiles T0 to T3,
the SRAMs C0 to C3, the M9 power straps and the pins on their edges. Its
legend is in `runs/layout.rst`.

The design is **signed off** as release 1.1. Release 1.2, which adds
spare cells to the base layers, is **not released**. A clean run of
commit 90ef1c6 from a fresh clone ended SIGNOFF PASS with every script of
the project's own passing, but its hold at FF (+6.55 ps) missed the
release's target of +8 ps. The cause is fixed in the repair stage (commit
9a35514), whose run on the same routed database met every target (hold
+15.02 ps at FF, setup +17.00 ps at SS), but no clean run of the tree with
the fix has been made. `views/`, `runs/fingerprints.csv`,
`runs/signoff.csv` and the layout picture hold that state with the fix,
while the targets table below keeps release 1.1's figures. The Release
1.2 section gives the runs.

Release 1.1 is the signed-off build. `make signoff` on a fresh
clone of commit e8c8b31 with an empty build folder rebuilt the block from
RTL to GDS, repeated the stage fingerprints of the signing run, rebuilt
the committed views, and ended SIGNOFF PASS with 30 checks passed,
and every script of the project's own passed in the same run (the clean
run of release 1.1, `runs/power_recovery.rst`). The releases are
described below.

## Targets

The targets of the specification are listed against the measured figures.
Every figure comes from the clean run of release 1.1 (commit e8c8b31,
2026-12-25), the bench, coverage and mutant figures from its sign-off run.
Sign-off times setup at SS and hold at FF with its own extraction.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Cycles per pair at full load (`bench_pair_cycles`) | at most 7 | 6.92 | met |
| Muon latency, uncontended (`bench_muon_latency_cycles`) | at most 36 | 34 | met |
| Setup at 891 ps, SS, 5% OCV | WNS >= 0 | +18.3 ps (sign-off `slack`) | met |
| Hold at SS and FF | WNS >= 0, +8 ps kept for the top | +9.7 ps at FF, +30.2 ps at SS (sign-off `slack`) | met |
| Setup and hold in shift mode, 10 ns | WNS >= 0 | +159.7 ps setup at SS, +9.7 ps hold at FF | met |
| core_clk skew | at most 80 ps | 71.6 ps at SS and 65.9 ps at FF in both modes (`make check-skew`); 63.3 ps (sign-off `clocks`) | met |
| Port register offset from the mean clock arrival | at most 44.6 ps | 41.1 ps at FF (sign-off `clocks`) | met |
| Clock slew | at most 60 ps | 29.0 ps (sign-off `clocks`) | met |
| Slew limits of the cells | none over | none over, worst 0.3017 ns at SS against 0.32 ns (sign-off `electrical`) | met |
| Idle to full-load standard-cell power | at most 15% at TT, SS and FF | 10.92% at TT, 12.27% at SS, 10.86% at FF (`make power-ratio`) | met |
| SLVT share of cells | at most 25% | 0.25%, 192 of 75,376 cells (`make check-slvt`) | met |
| Static IR drop per rail | at most 3% | 1.36% VSS, 1.37% VDD (sign-off `ir`) | met |
| Die area | at most 31,910 um2 | 31,909 um2 (177.984 x 179.280 um) | met |
| Utilization at the floorplan | 46% | 45.6% | met |
| Cells as placed | about 48,000 (estimate) | 75,376 with repair, without taps and fill (synthesis 76,220) | above the estimate, see the specification's Cells and area section |
| Testbench runs on RTL | all pass | 11 of 11, and the extra bench's `scan_open` | met |
| Line and branch coverage | at least 90% | 99.8% lines, 99.5% branches | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 in the clean run, with the extra bench; 29 of 30 and 19 of 20 by the main bench alone (release run) | met |

## Sign-off checks

The sign-off run of the clean run ended SIGNOFF PASS with 30 checks
passed. Its checks are summarized below.

| Check | Result |
|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass |
| size, equiv, rtl, structure, crossings | pass |
| placement, macros, grid, routing, power, ir | pass |
| drc, lvs | pass |
| corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions | pass |
| goals, faults, rebuilt | pass |
| antenna, frozen, levels, record | N/A (no antenna rules in the kit, nothing frozen, no hardened sub-block, figures written to `runs/signoff.csv`) |

The project's own checks in the same run passed: the stage fingerprints
against the signing run and their fault run, the repair stage's routing
check and its fault run, the hand-off view check and its fault run, the
clock latency report, the floorplan and scan check, the skew at SS and FF
in both modes, the SLVT share, the four-state reset simulation, the scan
shift simulation and its fault runs, and the idle power ratio at TT, SS
and FF and its fault run.

## Closed and open

Closed: the interface and block specifications, the review table, the
bit-exact reference model and its generated cases, the full RTL with
`LANES = 12` (RTL freeze at commit 6aa18a6, later changes listed in the
specification's RTL Freeze section), the self-checking testbench with the
clock gate watch and the random start of the reset runs, the proof of the
operand set invariant, the constraints of both modes, the flow to GDS with
scan, the clock tree and the repair stage on the routed database, the
outline fixed at the frozen netlist's figures, the power grid with macro
straps, timing in both modes at every corner, DRC and LVS, the hand-off
views with the block's OCV in their port arcs and their check, the
integration notes, sign-off, a flow that gives the same layout from the
committed files at 8 threads, with its stage fingerprints, and the idle
power limit at TT, SS and FF.

Open and known weaknesses:

- The clock gate test enable mutant is caught only by the extra bench
  (`scan_open` with the clock gate watch), which a release does not count.
- The random start in the core then ring order checks only the port rules
  before a reset of both domains follows, and a missing ring reset or a
  lost drop-flag reset shows only for some seeds.
- The idle clock power was not changed in 1.1. The clock group draws
  about half of the idle power at TT and FF (2.10 of 3.98 mW at TT and
  2.91 of 5.28 mW at FF in the clean run of 1.1).
- Setup at SS (+18.35 ps) and hold at FF (+9.70 ps) keep less margin than
  in 1.0.1 (+43.8 and +13.6 ps), since the threshold recovery spends setup
  slack and the hold repair runs at a smaller margin. The hold margin left
  to the chip at the `mu_*` inputs fell from 11.3 to 8.7 ps, and the port
  register offset rose from 39.4 to 41.1 ps of 44.55 ps.
- In 1.1, 5.3 ps of the hold margin (15.0 to 9.7 ps) was lost between
  the repair and sign-off. Timing 1.1's final database in the repair's own
  session showed that the repair's route moving wires that it had already
  timed caused it, not the new nets without wire (EST-0027). The second
  hold repair on sign-off's extraction after the route (`make eco-hold`)
  left 3.28 ps of loss on that database, 3.0 ps of it on the `mu_*`
  inputs, whose cause is open.
- Power activity comes from one zero-delay bench run of the final netlist
  and is the same at every corner. Idle leakage reads higher than
  full-load leakage at every corner, which the input states of the two
  windows set, and this was not looked into further. The breakdown's sums
  differ from the power report's groups by up to 0.015%, not explained.
- SRAM timing and power rest on the kit's typical-only SRAM models and are
  estimates.
- The SS and FF SPEF are equal, because the kit has one set of RC rules.
- Reproduction was shown on machines of one kind only. 1.0.1 and 1.1
  were rebuilt on another machine of that kind.
- The global route database carries pin access data (an access point's
  list of pins) that varies from run to run. The layout digest leaves it
  out, with the technology, the masters, the hierarchy and properties.
  Which code fills that list was not found, since the OpenROAD source is
  not on the machine. The digest's fault run moves a cell, and a change of
  a wire alone was not tried.
- The router can stop with DRT-1231 on a net that the repair stage kept
  (seen on the layout of 1.0's rebuild, not on 1.0.1's). The stage then
  routes that cell's nets again in a new session. Why the router finds no
  access point for that pin was not found.

## Releases

| Version | Builds from | Sign-off | Rebuilt from a fresh clone |
|---|---|---|---|
| 1.2 | not yet: signing run of df26cd2, fix in 9a35514 | clean run of 90ef1c6: SIGNOFF PASS (30 passed), hold +6.55 ps at FF under the +8 ps target; the fix's repair stage: every check but `rebuilt`, every target met | clean run of 90ef1c6 (before the fix): yes, every digest and view equal; the tree with the fix: no |
| 1.1 | commit e8c8b31 | clean run SIGNOFF PASS (30 passed); `--release` on its database: SIGNOFF PASS (31 passed) | yes, here and on another machine of the same kind: both clean runs equalled the signing run's layout digests at every stage and all nine views byte for byte |
| 1.0.1 | commit c4a1d73 | clean run SIGNOFF PASS (30 passed); `--release` of c4a1d73 on its database: SIGNOFF PASS (31 passed) | yes, here: the clean run equalled the signing run's fingerprints and views; a second clone gave the same figures at every stage and the same GDS, with other database checksums from the global route on |
| 1.0 | commit 336bfc1 (views and figures of commit 0970daa) | clean run SIGNOFF PASS (30 passed); `--release` of 6377390: SIGNOFF PASS | no: a clean clone of 3206c21 on another machine ended SIGNOFF FAIL on `rebuilt` |

## Release 1.2 (not released)

Release 1.2 adds spare cells to the base layers, so that a change of
function found after the base masks are made can be made in metal only.
The RTL, the ports, the outline, the SRAMs, the regions and the clock
structure of 1.1 stay. Changes in 1.2:

- 40 clusters of 25 RVT spare cells (inverters, NAND2, NOR2, AND2, OR2,
  XOR2, XNOR2, AOI and OAI gates, a BUFx4, two SDFHx1 flops and a tie
  cell of each level), 1,000 cells or 1.31% of the 76,314 placed cells,
  placed after global placement by weighted k-means over the logic and
  legalized with the rest. Their inputs sit at the level that leaks least
  (`flow/matcher/spare_ties.py` from the SS Liberty), their outputs are
  open, and they are dont_touch. The plan, with the mix, the count and
  the spacing, is the specification's section 7.4. `make check-spares`
  measures the count, the mix, the ties and the reach of every register
  to a full cluster, and rejects a copy whose even clusters lack their
  NAND2 cells (`make check-spares-fault`). CI runs both on the global
  placement, and `make signoff` on the final layout.
- The eight regfile clock buffers, which share tree nets, hang on a BUFx24
  of their own beside the driver of the net above (`clock_trim.tcl`).
  Hung on that net directly, as in 1.1, they slowed its other sinks by
  about 15 ps after the tree had been balanced, and with the spares in
  the layout the track port registers crossed the bound of 44.55 ps
  (51 ps in the trial flow). With the own driver they lie 25.8 ps after
  the mean at FF (sign-off `clocks`).
- The repair stage reads sign-off's parasitics before the constraints,
  so that the port budgets' reference register is chosen on the extracted
  clock. Read the other way round, as in 1.1, it took a register whose
  arrival lay 11 ps late at FF, and the repair saw the `mu_*` input hold
  11 ps better than sign-off (`runs/hold_parasitics.rst`, section 6). This
  was the open 3 ps loss of 1.1.
- A second hold repair on sign-off's extraction of the routed result
  (`make eco-hold`) is on by default. The repair stage runs
  `repair_design` before its clock pin moves (RSZ-0074 on the trial
  layout).
- Power activity reaches the 280 lane clock buffer pins whose names hold
  brackets, and a pin without activity fails the power checks. The 1.1
  figures did not move (`runs/power_breakdown.rst`, section 7).
- Message ids are used once across the flow and check scripts, and
  `make check-message-ids` (in CI, with a fault run) holds them so.
  `make release` runs the release bars into `build/signoff/release`.

The runs of 1.2 are given below. Each `make signoff` ran at 8 threads.

| Run | Commit | What ran | Result |
|---|---|---|---|
| Signing run | df26cd2 | `make signoff` on a fresh clone with an empty build folder, 2 hours 57 minutes | 21 steps, 19 passed. The stage fingerprints and the sign-off run failed as expected, because the committed fingerprints and views were 1.1's: sign-off failed `rebuilt` alone and passed 29 checks. Hold at FF +6.55 ps, under the release target of +8 ps |
| Clean run | 90ef1c6 (the signing run's views and fingerprints) | `make signoff` on a fresh clone with an empty build folder | SIGNOFF PASS with 30 checks passed, `rebuilt` included, and the figures of the signing run to the last digit (setup +18.614 ps, hold +6.55 ps, 402,880.438 um of wire). All 21 steps passed in 3 hours 11 minutes: every stage layout digest equal to the signing run's, all nine views and `runs/layout.png` byte for byte equal. The hold target is missed there as in the signing run. |
| Repair stage of the fix | 9a35514 | `make eco-base` and the checks of `make signoff` on the signing run's routed database; the second hold step was killed once by the machine running out of memory and was run again by hand, with the checks after it | Sign-off passed 29 checks and failed `rebuilt` alone, as expected, since that clone's committed views were the signing run's. Setup +17.00 ps at SS, hold +15.02 ps at FF and +30.79 ps at SS. Of the 21 steps, the stage fingerprints (repair stage) failed as well, for the same reason, and the other 19 passed. |

The signing run's figures against 1.1 and the release targets are given
below (sign-off and the project's scripts in that run).

| Figure | 1.1 (clean run of e8c8b31) | 1.2 signing run (df26cd2) | Target of 1.2 |
|---|---|---|---|
| Spare cells | none | 1,000 of 76,226 cells (1.31%), 40 full clusters, every register within 21.4 um (`make check-spares`) | at least 1%, every register within 25 um |
| Setup at SS, func / shift | +18.3 / +159.7 ps | +18.6 / +167.9 ps | at least +10 ps |
| Hold at FF / SS, both modes | +9.7 / +30.2 ps | +6.55 / +22.0 ps | at least +8 ps |
| Idle / full-load standard-cell power | 10.92% TT, 12.27% SS, 10.86% FF | 10.81% TT, 12.17% SS, 10.73% FF; spare leakage 0.0012 mW at SS | at most 15% at each |
| core_clk skew, own script, SS / FF | 71.6 / 65.9 ps | 63.4 / 48.8 ps | at most 80 ps |
| Port register offset, clock slew | 41.1 of 44.55 ps, 29.0 ps | 25.8 of 44.55 ps, 32.6 ps | within sign-off's limits |
| SLVT share | 0.25% | 0.30% | at most 25% |
| Static IR drop, DRC, LVS, die area | 1.36 / 1.37%, clean, 31,909 um2 | 1.37%, clean, 31,909 um2, outline and LEF unchanged | held |
| Throughput, latency | 6.92 cycles per pair, 34 cycles | 6.92, 34 | held |
| Bench, coverage, mutants, equivalence, gate-level simulation | 11 of 11, 99.8 / 99.5%, 29 of 30 and 19 of 20 | pass (15 of 15 items), 99.8 / 99.5%, 30 of 30 and 19 of 20 (29 of 30 by the main bench alone), pass, pass | held on the locked bench |
| Wire length | 401,379 um | 402,880 um | |

The hold target was missed on the `mu_*` inputs, which the repair stage
timed against the wrong reference register (the third change above).
The fix (9a35514) changes only the repair stage, so its run starts from
the signing run's routed database. Its repair read -9.73 ps of hold at FF
on those inputs before the repair, where the first run had read them
above its margin, and sign-off then read +15.02 ps of hold at FF, with no
loss against the repair's margin of 15 ps. Its figures, which `views/`,
`runs/fingerprints.csv` and `runs/signoff.csv` now hold, are given below
beside the signing run's.

| Figure | 1.2 signing run (df26cd2) | 1.2 with the fix (9a35514) | Target of 1.2 |
|---|---|---|---|
| Setup at SS, func / shift | +18.6 / +167.9 ps | +17.0 / +168.7 ps | at least +10 ps |
| Hold at FF / SS, both modes | +6.55 / +22.0 ps | +15.02 / +30.79 ps | at least +8 ps |
| Margin lost between the repair and sign-off (FF) | 6.5 ps (13.01 to 6.55) | none (15.00 to 15.02) | stated |
| Port register offset at FF, clock slew | 25.8 ps, 32.6 ps | 25.5 ps, 32.9 ps | within sign-off's limits |
| core_clk skew (sign-off) | 60.5 ps | 62.3 ps | at most 80 ps |
| Cells as placed, wire length | 76,226, 402,880 um | 76,314, 402,989 um | |
| Static IR drop VDD / VSS, DRC, LVS | 1.37 / 1.27%, clean, clean | 1.37 / 1.27%, clean, clean | held |
| Idle / full-load standard-cell power, TT / SS / FF | 10.81 / 12.17 / 10.73% | 10.81 / 12.18 / 10.72%; spare leakage 0.0012 mW at SS | at most 15% at each |
| core_clk skew, own script, SS / FF | 63.4 / 48.8 ps | 65.3 / 50.6 ps | at most 80 ps |
| SLVT share | 0.30% | 0.32% (247 of 76,314) | at most 25% |
| Bench, coverage, mutants, gate-level simulation, equivalence | pass | pass (same figures) | held |

Every target of 1.2 is met by the state with the fix, but that state was
not built by one `make signoff` from a fresh clone: its flow to the routed
database is the signing run's (df26cd2), and its repair stage was run
apart and resumed once by hand. The release bar of a clean run from a
fresh clone of the current tree, and the release run on its database,
are open.

The next change of function, that a track of quality 255 (a duplicate
marked by the track finder) is never a seeding candidate, is prepared as
a metal-only change on 1.2's database (`doc/eco_seeding.rst`, patches in
`eco/`, `make eco-function`). Its independent review is in
`doc/design_review.rst`, section 2. The ECO script (`make eco-layout` and
`make eco-layout-route`) was rehearsed on a trial layout of 1.2 whose
stages equal the signing run's: 36 spare cells in five clusters, 78 nets
changed on M2 to M6, setup +18.37 ps at SS, and the ECO configuration's
sign-off passed equivalence, `frozen`, gate-level simulation and 25 more
checks, and failed the hold goal (+5.92 ps, the trial layout's own input
hold before the fix) and `record` (`runs/eco_seeding.rst`). It has not
run on the state with the fix.

Known to be missing for 1.2: a clean run of the tree with the fix, from
a fresh clone as one command, and the release run on its database. Until
then the release is not closed, and the integration notes keep 1.1's
figures. The committed views and fingerprints are those of the state with
the fix, whose repair stage ran apart from a whole `make signoff`, so
`make signoff` of this tree is expected to rebuild them but has not been
seen to. Other weaknesses: the repair stage's session that routes again
after DRT-1231 (`eco_retry.tcl`) still reads the constraints before any
parasitics, and the views and the flow's own stages choose the port
budgets' reference register on the parasitics that they have when the
SDC is read. The view check still found the views within 0.4 ps of the
flat block at every port group.

CI (`make ci`, 11 steps) passed in 16.8 minutes at 6 threads with an
empty HOME on a clean clone of 75192b5, whose code this tree keeps.

## Release 1.1

Release 1.0.1 met the idle power limit at TT (11.33%) but drew 16.66% at
SS and had no FF figure. At SS leakage was the largest part of idle
power (2.24 of 5.52 mW), 1.76 mW of it in 17,206 SLVT cells, most of them
in the lanes, seeding and reduction, which are gated in the idle window
(`runs/power_breakdown.rst`). The repair stage had also inserted 2,887
LVT hold buffers at a margin of 18 ps.

Changes in 1.1:

- The repair stage moves every cell off the clock tree that keeps 20 ps
  of setup at SS from SLVT to LVT, and then from LVT to RVT, before the
  hold repair. A flavor swap keeps the footprint and the pins, so no wire
  moves for it.
- The hold repair uses RVT buffers at a margin of 15 ps.
- After its route, the stage moves the cells of any path under 15 ps of
  setup one flavor faster again (11 cells in the signing run).
- `make power-ratio` reads TT, SS and FF, holds each to the 15% limit,
  writes the reports of each corner under names of their own, and has a
  fault run (`make power-ratio-fault`). `make power-breakdown` sums the
  power by unit, component, threshold class and cell function.
- The stage fingerprints compare a digest of a canonical dump of each
  stage database, with the file checksum beside it as a note
  (`runs/fingerprint_digest.rst`).

The RTL, the constraints, the floorplan, the clock tree and the flow to
the routed database did not change, so the stages before the repair
equal 1.0.1's. The figures before and after are given below, from the
clean runs of c4a1d73 and e8c8b31.

| Figure | 1.0.1 (clean run of c4a1d73) | 1.1 (clean run of e8c8b31) | Target of 1.1 |
|---|---|---|---|
| Idle / full-load standard-cell power | 11.33% TT, 16.66% SS, 10.92% FF | 10.92% TT, 12.27% SS, 10.86% FF | at most 15% at each, 13% aimed at SS |
| Standard-cell power at TT, full / idle | 38.41 / 4.35 mW | 36.48 / 3.98 mW (-1.94 mW, -5.0% / -0.37 mW, -8.4%) | lower |
| Standard-cell power at SS, full / idle | 33.15 / 5.52 mW | 29.39 / 3.61 mW (-3.76 mW, -11.4% / -1.92 mW, -34.7%) | lower |
| Standard-cell power at FF, full / idle | 51.29 / 5.60 mW | 48.62 / 5.28 mW (-2.67 mW, -5.2% / -0.32 mW, -5.8%) | lower |
| Setup at SS, func / shift | +43.8 / +266.4 ps | +18.3 / +159.7 ps | at least +10 ps |
| Hold at FF / SS, both modes | +13.6 / +30.6 ps | +9.7 / +30.2 ps | at least +8 ps |
| core_clk skew, own script, SS / FF | 71.1 / 64.1 ps | 71.6 / 65.9 ps | at most 80 ps |
| Port register offset, cell slew | 39.4 of 44.55 ps, 0.3049 of 0.32 ns | 41.1 of 44.55 ps, 0.3017 of 0.32 ns | within sign-off's limits |
| SLVT share | 22.07% | 0.25% | at most 25% |
| Repair stage: hold buffers, nets routed again | 2,887 LVT, 39,801 | 302 RVT, 10,602 | |
| Static IR drop, DRC, LVS, die area | 1.36 / 1.37%, clean, 31,909 um2 | 1.36 / 1.37%, clean, 31,909 um2 | held, outline unchanged |
| Throughput, latency | 6.92 cycles per pair, 34 cycles | 6.92, 34 | held |
| Bench, coverage, mutants, equivalence, gate-level simulation | 11 of 11, 99.8 / 99.5%, 29 of 30 and 19 of 20, pass, pass | 11 of 11, 99.8 / 99.5%, 29 of 30 and 19 of 20 (release run), pass, pass | held on the locked bench |

The FF figure of 1.0.1 was read later on the same database with the
activity of its own run (`runs/power_breakdown.rst`). The power of both
releases comes from `make power-ratio` on each release's final netlist,
with the workload run's activity and the routed database's extraction,
and leaves out the SRAMs.

The signing run of 1.1 is the repair stage of commit 8528040 on the
routed database of 1.0.1's clean run. It wrote the views in `views/` and
the fingerprints, and `runs/power_recovery.rst` records it. The clean run
of e8c8b31 (`make signoff THREADS=8` as one command on a fresh clone with
an empty build folder, 2 hours and 39 minutes, 19 of 19 steps passed)
equalled every layout digest and figure of the signing run, with file
checksums that differed from the global route on as a note, and wrote
all nine views byte for byte as listed in `views/SHA256SUMS`. The release
run, `signoff run signoff/matcher.toml --release` on the clean run's
database, ended SIGNOFF PASS with 31 checks passed, `record` included, with
the list of open items empty. It wrote its report into the clean run's
sign-off folder, whose own report the clean run's log and
`runs/signoff.csv` keep, and its figures equal the clean run's.

A later clean run on another machine of the same kind (15 cores, 47 GiB),
`make signoff THREADS=8` of commit 217f9de (whose flow and views are
e8c8b31's) as one command on a fresh clone with an empty build folder,
took 4 hours and 51 minutes on that shared machine and passed 19 of 19
steps: SIGNOFF PASS with 30 checks passed, `rebuilt` included, every stage
layout digest and figure equal to `runs/fingerprints.csv` (file checksums
differed from 5_1_grt on, printed as a note), all nine views and
`runs/layout.png` byte for byte equal to the committed files, and the
figures above (setup +18.346 ps, hold +9.704 ps, 401,379 um of wire). The
repair stage's log equalled the signing run's line for line.

Known to be missing: the idle clock power, about half of the idle power
at TT and FF, was not changed (an RTL or clock structure change, left for
a later release). Setup at SS and hold at FF keep less margin than in
1.0.1. The repair's timer still gives the nets that the repair creates no
wire (EST-0027), because a placement estimate made before reading the
SPEF stopped the repair (EST-0104).

## Release 1.0.1

Release 1.0 did not rebuild. `make signoff THREADS=8` on a clean clone of
commit 3206c21, on another machine of the same kind, ended SIGNOFF FAIL
with 29 passed, on `rebuilt`: 427 entries of the SS Liberty and 234 of
the FF Liberty differed from the committed views (the setup constraint of
`mu_valid` at SS was 63.78 against 60.93 ps, for example). Its sign-off
read +33.2 ps of setup at SS and +14.0 ps of hold at FF, against 1.0's
+36.7 and +13.4 ps, and its repair stage fell back to routing every signal
net again after DRT-1231. Its layout departed at the global placement
without pins. The scan stitching hook removed the tie cells of the scan
outputs in the order of their handles' memory addresses, so the stage gave
one of two databases from run to run on any machine (`runs/closure.rst`,
section 11). 1.0's views are therefore not what its commit builds with
certainty, and a rebuild elsewhere did not give them.

Changes in 1.0.1:

- The hook removes the tie cells in the order of their names.
- The repair stage routes the cell of a pin named by DRT-1231 again in a
  new session and keeps the full reroute as a reported error path, which
  `make check-eco-route` fails.
- `make signoff` compares the stage fingerprints of the signing run
  (`runs/fingerprints.csv`) and names the first stage at which a rebuild
  departs.
- The GDS and SPEF views carry no dates, and the resolved func SDC lists
  its derates in sorted order.

The RTL, the constraints, the floorplan and the targets did not change.
The layout did, from the global placement on, so 1.0.1's views differ
from 1.0's.

1.0.1 builds from commit c4a1d73. Its signing run wrote the views in
`views/` and the fingerprints. The clean run of c4a1d73 (`make signoff`
on a fresh clone in a folder of a new name, 2 hours and 23 minutes
on 8 threads) repeated every stage fingerprint and wrote all nine views
byte for byte as listed in `views/SHA256SUMS` (GDS, LEF, both Liberty
files, netlist, both SPEF files and both SDC files). Every view was so
reproduced byte for byte from a fresh clone on this kind of machine. A
second fresh clone with another HOME and TMPDIR, run to the repaired
database, gave equal figures at every stage and the same GDS, but its
database checksums differed from the global route on (a list of object
ids, see the Open list), so its fingerprint comparison failed. The
release run, `signoff run signoff/matcher.toml --release` on the clean
run's database, ended SIGNOFF PASS with 31 checks passed, `record` included.

A later rebuild of commit 05add03 (`make signoff THREADS=8` as one
command on a fresh clone with an empty build folder, on another machine
of the same kind, 159 minutes) ended with 17 of 18 steps passed. Its
sign-off ended SIGNOFF PASS with 30 passed, `rebuilt` included, with the
clean run's figures (setup +43.836 ps, hold +13.586 ps, 403,630 um of
wire, 2,892 repair cells, 39,801 nets routed again, no fall-back), and
all nine views equalled `views/SHA256SUMS` byte for byte. Every stage
checksum equalled the signing run's through `4_1_cts`, and the failed
step was the stage fingerprints, at `5_1_grt` on the checksum alone. The
varying part of that database is pin access data, not layout, and since
1.1 the comparison judges a digest of the layout instead.


## Release 1.0

Version 1.0 is the block of the clean run of 2026-12-24: `make signoff` on
a fresh clone of commit 336bfc1, whose sign-off ended SIGNOFF PASS.
`signoff run signoff/matcher.toml --release` of commit 6377390 on the same
final database ended SIGNOFF PASS with 31 checks passed, `record`
included. Its views do not rebuild elsewhere (release 1.0.1 above), and
they differ from 1.0.1's.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, SymbiYosys with ABC,
Verilator 5, Icarus Verilog, KLayout and Python 3 (standard library only).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of `signoff` (lock, design, bench, coverage,
mutants), the four-state reset simulation, the proof of the operand set
invariant (`make formal-sets`), the flow through global placement,
`signoff run --early` on the placed database and the fault run of the
floorplan check, and ends with a count of passed and failed steps.
On a clean clone of commit e8c8b31 with an empty HOME it passed 8 of 8
steps in 16.2 minutes on 6 threads, while the clean run of release 1.1
was running on the same machine. Later commits change only documents and
recorded figures.

`make signoff` rebuilds the block to GDS with the repair stage, compares
the stage fingerprints with `runs/fingerprints.csv` and runs that
comparison's fault run, checks that the repair stage routed incrementally
and runs that check's fault run, writes the hand-off views, runs the view
check and its fault run, the clock latency report, `signoff run
signoff/matcher.toml --record` and the project's own checks (floorplan
and scan, skew at SS and FF in both modes, SLVT share, four-state reset,
scan shift and its fault runs, idle power ratio at TT, SS and FF and its
fault run), and draws `runs/layout.png`. `make signoff SIGNOFF_FLOW=eco`
resumes it from the routed database of an earlier run. The clean run of
release 1.1 took 2 hours and 39 minutes on 8 threads.

Other targets: `make place` (synthesis to detailed placement, then the
floorplan and scan check), `make signoff-flow` (through GDS, with the
sign-off extraction and the repair on the routed database, `make eco`),
`make handoff` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in
`build/handoff/`), `make checksums` (checksums of those views into
`views/SHA256SUMS`), `make check-views`, `make check-latency`,
`make check-skew`, `make check-slvt`, `make scan-sim`,
`make scan-sim-fault`, `make power-ratio`, `make power-ratio-fault`,
`make power-breakdown` (power by unit, component, threshold class and
cell function), `make cases` (regenerates
`tests/cases` from the model), `make reset-xcheck`, `make early`,
`make check-floorplan`, `make picture`, `make fingerprints` (writes
`runs/fingerprints.csv` from a build, with a layout digest of each stage
database), `make check-fingerprints`,
`make check-eco-route`. The build folder is `build/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and SRAM models in `rtl/models/` |
| `tb/` | Self-checking top-level testbench and the clock gate watch |
| `model/` | Reference model and case generator |
| `tests/` | Generated cases, reset check, formal proof, flow checks, faults, CI steps |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Flow settings by stage and the block's hook scripts |
| `signoff/` | Sign-off configuration, limits and pending list |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records, sign-off figures, layout pictures |
| `views/` | Generated LEF and Liberty views and the checksums of every view |
