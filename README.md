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
the SRAMs C0 to C3, the M9 power straps, the spare cell clusters and the
pins on their edges. Its legend is in `runs/layout.rst`.

Release 1.2.1 is **signed off by the sign-off command**, and the last of
the project's own checks of its clean run were still running at this
commit (see Sign-off checks). Its clean run (`make signoff-flow` at
8 threads on a fresh clone of commit e02a7f5 with an empty build folder,
then the checks of `make signoff` at commit 1e93c7e on that build)
repeated the layout digest of every stage of the layout run (commit
5501c33) and rebuilt all nine committed views byte for byte. The release
run, `signoff run --release` of commit 1e93c7e on the clean run's
database, ended SIGNOFF PASS with 31 checks passed and the list of
open items empty.

Release 1.2.1 makes both resets assert at a clock edge, so that no group
of registers that an SRAM, the next sector or the trigger reads can leave
a reset's first edge mixed, keeps a core reset from setting `ring_drop`,
and clears a stale yield left by a command lost to a ring reset. The
releases are described below.

## Targets

The targets of the specification are listed against the measured figures.
Layout, timing, clock, IR and cell figures come from the layout run of
release 1.2.1 (`make signoff-flow` at 8 threads on a fresh clone of
commit 5501c33, 2026-12-27, with the checks of `make signoff` at commit
8e347e8 on that build), which sign-off and the project's scripts measured
in that run. The clean run of 1.2.1 (`make signoff-flow` on a fresh clone
of e02a7f5, checks at 1e93c7e) gave the same figures, and the power ratio
comes from it alone. The bench, coverage and mutant figures are the layout
run's sign-off's, and the release run gave the same.
Sign-off times setup at SS and hold at FF with its own extraction.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Cycles per pair at full load (`bench_pair_cycles`) | at most 7 | 7.00, with muons waiting throughout the full-load window | met |
| Muon latency, uncontended (`bench_muon_latency_cycles`) | at most 36 | 34 in the workload; 35 in the worst uncontended case (specification, section 2.3) | met |
| Setup at 891 ps, SS, 5% OCV | WNS >= 0 | +16.4 ps (sign-off `slack`) | met |
| Hold at SS and FF | WNS >= 0, +8 ps kept for the top | +15.0 ps at FF, +19.4 ps at SS (sign-off `slack`) | met |
| Setup and hold in shift mode, 10 ns | WNS >= 0 | +217.1 ps setup at SS, +15.0 ps hold at FF | met |
| core_clk skew | at most 80 ps | 72.4 ps at SS and 65.1 ps at FF in both modes (`make check-skew`) | met |
| Port register offset from the mean clock arrival | at most 44.6 ps | 28.7 ps at FF (sign-off `clocks`) | met |
| Clock slew | at most 60 ps | 31.0 ps (sign-off `clocks`) | met |
| Slew limits of the cells | none over | none over, worst 0.2914 ns at SS against 0.32 ns (sign-off `electrical`) | met |
| Idle to full-load standard-cell power | at most 15% at TT, SS and FF | 11.12% at TT, 12.41% at SS, 11.10% at FF (`make power-ratio`, clean run) | met |
| SLVT share of cells | at most 25% | 0.21%, 158 of 76,473 cells (`make check-slvt`) | met |
| Static IR drop per rail | at most 3% | 1.46% VDD, 1.37% VSS (sign-off `ir`) | met |
| Die area | at most 31,910 um2 | 31,909 um2 (177.984 x 179.280 um) | met |
| Utilization at the floorplan | 46% | 45.6% | met |
| Cells as placed | about 48,000 (estimate) | 76,473 with repair and 1,025 spare cells, without taps and fill (synthesis 76,397) | above the estimate, see the specification's Cells and area section |
| Testbench runs on RTL | all pass | 15 of 15 bench items, and the extra bench's `scan_open` | met |
| Line and branch coverage | at least 90% | 99.8% lines, 99.5% branches | met |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20 with the extra bench; 28 of 30 and 19 of 20 by the main bench alone, which binds at a release | met |

## Sign-off checks

The release run of 1.2.1 (`signoff run --release` of commit 1e93c7e on
the clean run's database) ended SIGNOFF PASS with 31 checks passed.
Its checks are summarized below.

| Check | Result |
|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass |
| size, equiv, rtl, structure, crossings | pass |
| placement, macros, grid, routing, power, ir | pass |
| drc, lvs | pass |
| corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions | pass |
| goals, faults, rebuilt, record | pass |
| antenna, frozen, levels | N/A (no antenna rules in the kit, nothing frozen, no hardened sub-block) |

The project's own checks of the clean run that had ended when these
figures were committed all passed: the stage fingerprints against the
layout run and their fault run, the repair stage's routing check and its
fault run, the hand-off view check and its fault run, the clock latency
report, the floorplan and scan check, the spare cell check and its fault
run, the skew at SS and FF in both modes, the SLVT share, the four-state
reset simulation, the gate-level reset passage sweep, the reset group
sweeps and their fault run, the reset FIFO cases and their fault runs,
the FIFO fill test and its fault run, and the scan shift simulation. Its
last steps (the scan shift fault runs, the power ratio and its fault run,
the picture) were still running. The scan shift simulation with its two
fault runs, the power ratio at TT, SS and FF with its fault run and the
layout picture were also run beside it, with the same scripts and commit
on the same build, and passed. The release run's `faults` check saw the reset group
sweeps, the reset FIFO cases and the FIFO fill test fail on their fault
patches.

## Closed and open

Closed: the interface and block specifications, the review tables, the
bit-exact reference model and its generated cases, the full RTL with
`LANES = 12` (RTL freeze at commit 6aa18a6, later changes listed in the
specification's RTL Freeze section), the self-checking testbench with the
clock gate watch and the random start of the reset runs, the proof of the
operand set invariant, the gate-level reset passage and reset group
sweeps, the reset cases and fill test of the command FIFO, the
constraints of both modes, the flow to GDS with scan, spare cells, the
clock tree and the repair stage on the routed database, the outline fixed
at the frozen netlist's figures, the power grid with macro straps, timing
in both modes at every corner, DRC and LVS, the hand-off views with the
block's OCV in their port arcs and their check, the integration notes,
sign-off of release 1.2.1, a flow that gives the same layout from the
committed files at 8 threads, with its stage fingerprints, and the idle
power limit at TT, SS and FF.

Open and known weaknesses (those of release 1.2.1 itself are listed in
its section below):

- The random start in the core then ring order checks only the port rules
  before a reset of both domains follows, and a missing ring reset or a
  lost drop-flag reset shows only for some seeds.
- The idle clock power was not changed since 1.1. The clock group draws
  about half of the idle power at TT and FF.
- Power activity comes from one zero-delay bench run of the final netlist
  and is the same at every corner. Idle leakage reads higher than
  full-load leakage at every corner, which the input states of the two
  windows set, and this was not looked into further.
- SRAM timing and power rest on the kit's typical-only SRAM models and are
  estimates.
- The SS and FF SPEF are equal, because the kit has one set of RC rules.
- Reproduction was shown on machines of one kind only. 1.0.1 and 1.1
  were rebuilt on another machine of that kind.
- The global route database carries pin access data (an access point's
  list of pins) that varies from run to run. The layout digest leaves it
  out, with the technology, the masters, the hierarchy and properties.
  Which code fills that list was not found, since the OpenROAD source is
  not on the machine.
- The router can stop with DRT-1231 on a net that the repair stage kept
  (seen on the layout of 1.0's rebuild). The stage then routes that
  cell's nets again in a new session. Why the router finds no access point
  for that pin was not found.

## Releases

| Version | Builds from | Sign-off | Rebuilt from a fresh clone |
|---|---|---|---|
| 1.2.1 | commit 1e93c7e (layout of 5501c33, whose layout run wrote the committed views and fingerprints) | clean run: SIGNOFF PASS (30 passed); `--release` of 1e93c7e on the clean run's database: SIGNOFF PASS (31 passed) | yes, here: the clean run equalled the layout run's digests at every stage and all nine views byte for byte |
| 1.2 | commit 4da0961 (layout of d585b89, whose signing run wrote the committed views and fingerprints) | clean run SIGNOFF PASS (30 passed); `--release` of 4da0961 on the signing run's database: SIGNOFF PASS (31 passed) | yes, here: the clean run equalled the signing run's layout digests at every stage and all nine views byte for byte |
| 1.1 | commit e8c8b31 | clean run SIGNOFF PASS (30 passed); `--release` on its database: SIGNOFF PASS (31 passed) | yes, here and on another machine of the same kind: both clean runs equalled the signing run's layout digests at every stage and all nine views byte for byte |
| 1.0.1 | commit c4a1d73 | clean run SIGNOFF PASS (30 passed); `--release` of c4a1d73 on its database: SIGNOFF PASS (31 passed) | yes, here: the clean run equalled the signing run's fingerprints and views; a second clone gave the same figures at every stage and the same GDS, with other database checksums from the global route on |
| 1.0 | commit 336bfc1 (views and figures of commit 0970daa) | clean run SIGNOFF PASS (30 passed); `--release` of 6377390: SIGNOFF PASS | no: a clean clone of 3206c21 on another machine ended SIGNOFF FAIL on `rebuilt` |

## Release 1.2.1

Release 1.2.1 changes the resets only. The ports, the outline, the SRAMs,
the regions, the spare cells and the clock structure of 1.2 stay, but the
layout is new, since the RTL changed. Changes in 1.2.1:

- The output register of each `reset_sync` is a plain flop that takes the
  asynchronous first stage at every edge. Each domain's reset therefore
  asserts at the first edge after its pin falls and releases at the
  second edge after it rises, and every register of the domain sees it
  change at the same edge, on a timed path. No group of registers that an
  SRAM, the next sector or the trigger reads can then leave the first
  edge of a reset mixed. `make reset-groups` sweeps each reset's fall
  before a coefficient write (with the row address known), a forwarded
  ring word (with a second sector in the chain) and a record
  beat, and fails on the reset files of 1.2 (`runs/reset_groups.rst`).
- The result and ring output registers are gated by the synchronized
  reset, so the ports are low from the first edge of a reset, as the
  interface's section 12 states, and the rules of its sections 9 and 10.2
  hold in that cycle.
- The ring side of the command FIFO takes the read pointer through a
  third register, cleared with the write side. A core reset whose passage
  reached the ring side one ring edge after the cleared read pointer made
  the FIFO look full for a cycle, and a frame pushed then set `ring_drop`
  (design review DR27). `make reset-fifo` runs that case with 850 ps on
  the passage input, inside its 891 ps bound, and with 890 ps and a late
  first stage, and fails on the two-stage pointer (`runs/reset_fifo.rst`).
- `yielded` in `pair_sequencer` clears in every cycle without a command,
  so a coefficient command lost to a ring reset after it yielded a free
  cycle leaves no yield behind (DR28). `make reset-fifo` holds that case
  (`lost_command_yield`) too.
- `make fifo-fill` fills the command FIFO at slow core clocks with a
  scoreboard, and catches the mutant of the new pointer register that the
  locked testbench leaves (`runs/fifo_fill.rst`). The four-state reset
  check's fault patch names the result port's new valid register.

The runs of 1.2.1 are given below.

| Run | Commit | What ran | Result |
|---|---|---|---|
| Layout run | 5501c33, checks at 8e347e8 | `make signoff-flow THREADS=8` on a fresh clone with an empty build folder (2 hours and 26 minutes), then `make signoff SIGNOFF_FLOW=none THREADS=8` at 8e347e8 on that build | Sign-off passed 28 checks and failed `rebuilt` (the committed views were 1.2's) and `faults` (the four-state reset fault patch no longer applied, fixed in 629c194). Setup +16.41 ps at SS, hold +14.96 ps at FF and +19.4 ps at SS. The project's checks passed up to the reset FIFO cases, except the stage fingerprints, which were 1.2's. A restart of the machine stopped the run before the rest ran. Its views, fingerprints and sign-off figures are committed in e02a7f5 |
| Clean run | e02a7f5, checks at 1e93c7e | `make signoff-flow THREADS=8` on a fresh clone with an empty build folder (3 hours and 54 minutes, with CI on 6 threads beside it for 46 minutes), then `make signoff SIGNOFF_FLOW=none THREADS=8` at 1e93c7e on that build | Every stage layout digest equal to `runs/fingerprints.csv`, all nine views equal to `views/SHA256SUMS`. SIGNOFF PASS with 30 checks passed, `rebuilt` included, and its recorded figures equal to `runs/signoff.csv` to the last digit. The project's checks passed up to the scan shift simulation, and its last steps were still running at this commit |
| Release run | 1e93c7e | `signoff run --release` (`make release THREADS=6`) on the clean run's database, beside the checks | SIGNOFF PASS with 31 checks passed, among them `rebuilt`, `record`, `goals` and `faults` (8 of 8, the reset group sweep, the reset FIFO cases and the FIFO fill test on their fault patches included), with the list of open items empty. Total power 62.94 mW at TT with the SRAMs |
| Power ratio | 1e93c7e | `tests/power/run.sh` and `tests/power/fault.sh` (the scripts of `make power-ratio` and its fault run) on the clean run's database, beside the checks | Idle over full load 11.12% at TT (4.015 of 36.11 mW), 12.41% at SS (3.606 of 29.05 mW), 11.10% at FF (5.344 of 48.16 mW), spare leakage 0.0012 mW at SS. The fault run failed the check, as it must, at a limit of 10% and on a cell without activity |
| CI | 4b613cc | `.ci/run` at 6 threads with an empty HOME on a fresh clone, beside the clean run's flow | 16 of 16 steps passed in 46 minutes, above the aim of 20 |

The figures of 1.2.1 against 1.2 are given below.

| Figure | 1.2 (signing run of d585b89) | 1.2.1 (layout run of 5501c33; power from the clean run) | Target |
|---|---|---|---|
| Setup at SS, func / shift | +18.3 / +136.4 ps | +16.4 / +217.1 ps | at least +10 ps |
| Hold at FF / SS, both modes | +14.6 / +17.7 ps | +15.0 / +19.4 ps | at least +8 ps |
| Worst setup at the `res_*` outputs (view check, flat) | +176.0 ps | +33.1 ps, at `res_data[40]` from the core reset register | at least 0 |
| core_clk skew, own script, SS / FF | 77.7 / 68.8 ps | 72.4 / 65.1 ps | at most 80 ps |
| Port register offset at FF, clock slew | 32.7 of 44.55 ps, 26.3 ps | 28.7 of 44.55 ps, 31.0 ps | within sign-off's limits |
| Hold margin at the `mu_*` inputs (view check, FF) | 5.3 ps | 13.7 ps | |
| Idle / full-load standard-cell power | 11.09% TT, 12.40% SS, 11.04% FF | 11.12% TT, 12.41% SS, 11.10% FF | at most 15% at each |
| SLVT share | 0.19% (145 of 76,571) | 0.21% (158 of 76,473) | at most 25% |
| Static IR drop VDD / VSS | 1.38 / 1.76% | 1.46 / 1.37% | at most 3% |
| Spare cells | 1,025 in 41 clusters, reach 20.2 um | 1,025 in 41 clusters, reach 20.9 um | at least 1%, 25 um |
| Wire length, synthesized cells | 403,111 um, 76,219 | 401,650 um, 76,397 | |

The LEF keeps the outline, the pin layers and the pin edges, but 235 of
the 412 signal pins lie up to 11.9 um (median 1.15 um of those that
moved) from their places in 1.2 along the same edge, since placement
changed with the RTL. The chip must take the new LEF.

The duplicate-track change prepared as a metal-only change on the layout
of commit ad11016 (`doc/eco_seeding.rst`, `eco/`, `make eco-function`,
`make eco-layout`) has not been run on this layout. Its scripts and
patches stay in the tree outside the build and CI, and run at commit
ad11016.

Known weaknesses of 1.2.1:

- The synchronized reset's assertion is resolved by one flop. The first
  stage is set without a clock, and the output register takes it at the
  next edge, so a reset pin that falls within the register's setup and
  hold window can leave that register metastable for one cycle. A second
  register would delay the assertion by a cycle, and the locked testbench
  wants the ports low from the first edge after the pin falls.
- The reset group sweeps run on generic gates of 20 ps, not on the routed
  netlist, at one clock phase, with each reset alone, and with an added
  200 ps only on the path into `enable_q[3]`. The clocked reset makes the
  order a timed path, which sign-off's `slack` covers on the layout.
- The core reset case of the command FIFO runs on RTL with two delays
  added, and the lost-command case reaches its timing at one stream start
  (four ring phases). On the RTL of 1.2 the latter fails partly through
  changed timing rather than the stale yield alone. The FIFO fill test
  runs without delays.
- The sign-off mutant of the new pointer register (bit 1 held at 0) is
  caught by `make fifo-fill` only, and the clock gate test enable mutant
  by the extra bench only. The locked testbench catches 28 of 30 and 19
  of 20, which meets the targets.
- The flow's written stage SDC folds the reset's 891 ps maximum delay into
  one exception from the reset ports and both reset output registers to
  every endpoint, so the flow's own reports show about -9.2 ns at
  `ring_out_*`. The repair stage, the views and sign-off read the
  project's SDC, where the exception holds.
- CI took 46 minutes beside the clean run's flow, above the aim of 20.
- Reproduction was shown on this machine only, by the clean run at 8
  threads.

## Release 1.2

Release 1.2 adds spare cells to the base layers, so that a change of
function found after the base masks are made can be made in metal only,
and makes the reset passages of the command FIFO safe against a ring
reset alone. The ports, the outline, the SRAMs, the regions and the clock
structure of 1.1 stay. Changes in 1.2:

- The two reset passages between the domains (`u_core_reset_to_ring`,
  `u_ring_reset_to_core` in `rtl/ring_fifo.sv`) are two-flop
  synchronizers that assert and release on the clock they enter. As
  `reset_sync` instances they asserted without a clock, so a ring reset
  could clear the FIFO read pointer while a schedule write that it
  should have stopped still went ahead, and the write then took the words
  of another FIFO entry: a wrong schedule row, without a flag, until a
  core reset. `make reset-passage` (in CI and `make signoff`) sweeps the
  ring reset's fall across the core cycle on a generic-gate netlist and
  fails on the old passages (`runs/reset_passage.rst`). The minimum reset
  length (99.8 ns) and the rule that both clocks run during a reset stay.
- Spare cells: clusters of 25 RVT cells (inverters, NAND2, NOR2, AND2,
  OR2, XOR2, XNOR2, AOI and OAI gates, a BUFx4, two SDFHx1 flops and a tie
  cell of each level), placed after global placement by weighted k-means
  over the logic and legalized with the rest, 41 clusters and 1,025 cells
  (1.34% of 76,571) in the signing run. Their inputs sit at the level
  that leaks least (`flow/matcher/spare_ties.py` from the SS Liberty),
  their outputs are open, and they are dont_touch. The plan is the
  specification's section 7.4. `make check-spares` measures the count,
  the mix, the ties and the reach of every register to a full cluster
  (20.2 um, limit 25 um), and rejects a copy whose even clusters lack
  their NAND2 cells (`make check-spares-fault`).
- The eight regfile clock buffers, which share tree nets, hang on a BUFx24
  of their own beside the driver of the net above (`clock_trim.tcl`), so
  that they no longer slow the other sinks of that net after the tree is
  balanced (`runs/spares.rst`).
- The repair stage reads sign-off's parasitics before the constraints,
  so that the port budgets' reference register is chosen on the extracted
  clock, and a second hold repair runs on sign-off's extraction of the
  routed result (`make eco-hold`, `runs/hold_parasitics.rst`).
- The workload's full-load window is preceded by two muons of two pairs,
  so muons wait for the pair slots throughout it and the design sets the
  pace. The locked testbench divides the span by the pair slots that it
  holds, and `bench_pair_cycles` reads 7.00 (1,162 cycles over 166 pair
  slots). Before the change the window was offered exactly the rated
  load, and the figure read 6.92 with the earlier divisor and 7.01 with
  the corrected one.
- Power activity reaches the 280 lane clock buffer pins whose names hold
  brackets, message ids are used once across the flow and check scripts
  (`make check-message-ids`, with a fault run), and `make release` runs
  the release bars into `build/signoff/release`.

The runs of 1.2 that the release rests on are given below.

| Run | Commit | What ran | Result |
|---|---|---|---|
| Signing run | d585b89 | `make signoff THREADS=8` on a fresh clone with an empty build folder, 3 hours and 41 minutes, while CI, the release run and other runs shared the machine | 21 steps, 19 passed. Sign-off passed 28 checks, failed `rebuilt` (the committed views were the earlier state's) and held `goals` open on that commit's testbench row for `bench_pair_cycles` (7.01 on the old workload). The stage fingerprints failed for the same reason as `rebuilt`. Setup +18.33 ps at SS, hold +14.62 ps at FF. Its views, fingerprints and sign-off figures are committed in 4da0961 |
| Release run | 4da0961 | `signoff run --release` (`make release`) on the signing run's database, with the new workload case, the reset passage sweep's fault entry and the committed views | SIGNOFF PASS with 31 checks passed, among them `rebuilt` (the committed views equal the signing run's), `record` (figures within 2% of `runs/signoff.csv`), `goals` (`bench_pair_cycles` 7.00) and `faults` (4 of 4, the reset passage sweep on the old passages included), with the list of open items empty. Total power 62.94 mW at TT with the SRAMs |
| Power ratio | 4da0961 | `tests/power/run.sh` (the script of `make power-ratio`) on the signing run's database with the new workload case | Idle over full load 11.09% at TT (4.016 of 36.22 mW), 12.40% at SS (3.614 of 29.16 mW), 11.04% at FF (5.329 of 48.28 mW), spare leakage 0.0012 mW at SS. The signing run's own power ratio, on the old workload, gave 11.06, 12.37 and 11.01% |
| Clean run | 4da0961 | `make signoff THREADS=8` on a fresh clone with an empty build folder, 3 hours and 44 minutes | 22 of 22 steps passed, the layout picture equal to `runs/layout.png` byte for byte. SIGNOFF PASS with 30 checks passed, `rebuilt` included, every stage layout digest equal to `runs/fingerprints.csv`, all nine views equal to `views/SHA256SUMS`, and the signing run's figures to the last digit (setup +18.327 ps, hold +14.615 ps, 403,111 um of wire). Its sign-off figures, with the new workload, are `runs/signoff.csv` |
| CI | 0976b0f | `.ci/run` at 6 threads with an empty HOME on a fresh clone, while the signing run used 8 threads | 12 of 12 steps passed in about 22 minutes, above the aim of 20 |

The figures of 1.2 against 1.1 are given below.

| Figure | 1.1 (clean run of e8c8b31) | 1.2 (signing run of d585b89; bench and power from the release run) | Target of 1.2 |
|---|---|---|---|
| Spare cells | none | 1,025 of 76,571 cells (1.34%), 41 full clusters, every register within 20.2 um | at least 1%, every register within 25 um |
| Setup at SS, func / shift | +18.3 / +159.7 ps | +18.3 / +136.4 ps | at least +10 ps |
| Hold at FF / SS, both modes | +9.7 / +30.2 ps | +14.6 / +17.7 ps | at least +8 ps |
| Idle / full-load standard-cell power | 10.92% TT, 12.27% SS, 10.86% FF | 11.09% at TT, 12.40% at SS, 11.04% at FF | at most 15% at each |
| core_clk skew, own script, SS / FF | 71.6 / 65.9 ps | 77.7 / 68.8 ps | at most 80 ps |
| Port register offset at FF, clock slew | 41.1 of 44.55 ps, 29.0 ps | 32.7 of 44.55 ps, 26.3 ps | within sign-off's limits |
| SLVT share | 0.25% | 0.19% (145 of 76,571) | at most 25% |
| Static IR drop VDD / VSS, DRC, LVS, die area | 1.37 / 1.36%, clean, 31,909 um2 | 1.38 / 1.76%, clean, clean, 31,909 um2 | at most 3%, held |
| Throughput, latency | 6.92 cycles per pair (old window and divisor), 34 cycles | 7.00 cycles per pair, 34 cycles (35 worst uncontended) | at most 7 and 36 |
| Wire length, synthesized cells | 401,379 um, 76,220 | 403,111 um, 76,219 | |

The LEF keeps the outline, the pin layers and the pin edges, but 225 of
the 414 pins lie up to 12.2 um (median 0.58 um) from their places in 1.1
along the same edge, since placement changed with the RTL. The chip must
take the new LEF.

Earlier runs of 1.2, before the reset passage change, are recorded in
`runs/spares.rst` and `runs/hold_parasitics.rst`: the signing run of
df26cd2 (hold +6.55 ps at FF, under the release target of +8 ps), its
clean run of 90ef1c6 (SIGNOFF PASS, every digest and view equal to the
signing run's), and the repair stage of 9a35514 on that routed database,
which fixed the hold miss (+15.02 ps at FF). The signing run of d585b89
keeps every change of those runs.

The duplicate-track change, that a track of quality 255 is never a
seeding candidate, was prepared as a metal-only change on the layout of
commit ad11016, before the reset passage change (`doc/eco_seeding.rst`,
patches in `eco/`, `make eco-function`, `make eco-layout`). Its scripts
and patches stay in the tree outside the build and CI, and they run at
commit ad11016. Its rehearsal on a trial layout of that commit is in
`runs/eco_seeding.rst`, and its review in `doc/design_review.rst`,
section 2. It has not been run on release 1.2's layout.

Known weaknesses of 1.2:

- Reproduction was shown on this machine only. The clean run repeated
  the signing run here at 8 threads.
- A core reset whose passage input reaches the ring side one ring_clk
  edge after the core's cleared read pointer makes the FIFO look full for
  a cycle, and a frame that ends then sets `ring_drop` until a ring reset
  (design review DR27, medium). It needs the route to the passage to be
  longer than that of the pointer by more than the time from the reset to
  the pointer's change, or a late first stage. The fix, a third stage on
  the ring side's read pointer synchronizer, needs a new layout and is
  not in 1.2. The interface and integration notes say that the flag can
  be set so.
- A coefficient command lost to a ring reset after it yielded a free
  cycle to a slope read leaves `yielded` set, so a later coefficient
  write can win its first free cycle against a slope read (DR28, low,
  older than 1.2).
- The core_clk skew of the own script rose to 77.7 ps at SS (limit
  80 ps), from 65.3 ps on the earlier 1.2 state. The latest sink is a
  track port register and the earliest a lane operand register, and the
  cause was not looked into.
- The hold margin that the FF view leaves to the chip at the `mu_*`
  inputs is 5.3 ps (8.7 ps in 1.1), by the view check's flat session,
  where sign-off reads +14.6 ps at FF over every path
  (integration notes, section 7.3). The views and their check are timed
  without the driving cell of the block's constraints, as the views are
  written. The check's flat session with that driving cell gave the
  `mu_*` inputs 6.6 ps more hold (raw slack 23.3 against 16.7 ps, on the
  signing run's database), so part of the gap is the ideal input
  transition, which the chip replaces with its own driver. The rest was
  not traced.
- The reset passage sweep runs on generic gates of 20 ps, not on the
  routed netlist. The core reset's own asynchronous assertion reaches the
  coefficient SRAM's input registers with the chip enable first on those
  gates, and no constraint holds that order on the layout.
- The repair stage's session that routes again after DRT-1231
  (`eco_retry.tcl`) still reads the constraints before any parasitics,
  and the views and the flow's own stages choose the port budgets'
  reference register on the parasitics that they have when the SDC is
  read.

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

It checks that the generated cases equal the generator's output, runs
the function checks of `signoff` (lock, design, bench, coverage,
mutants), the four-state reset simulation, the gate-level reset passage
and reset group sweeps, the RTL cases of a core reset against the command
FIFO and of a lost command's yield, the FIFO fill test and its fault run,
the proof of the operand set invariant (`make formal-sets`), the
flow through global placement, `signoff run --early` on the placed
database, the fault runs of the floorplan and spare cell checks and the
message id check with its fault run, and ends with a count of passed and
failed steps. On a clean clone of commit 4b613cc with an empty HOME it
passed 16 of 16 steps in 46 minutes on 6 threads, while the clean run of
release 1.2.1 used 8 threads on the same machine (30 minutes at commit
540f273 beside the layout run). That is above the aim of 20 minutes. The
reset group sweeps and the reset FIFO cases take about 8 minutes of it.
Later commits change only documents, views and recorded figures.

`make signoff` rebuilds the block to GDS with the repair stage, compares
the stage fingerprints with `runs/fingerprints.csv` and runs that
comparison's fault run, checks that the repair stage routed incrementally
and runs that check's fault run, writes the hand-off views, runs the view
check and its fault run, the clock latency report, `signoff run
signoff/matcher.toml --record` and the project's own checks (floorplan
and scan, spare cells and its fault run, skew at SS and FF in both modes,
SLVT share, four-state reset, reset passage sweep, reset group sweeps
and their fault run, the reset FIFO cases and their fault runs, the FIFO
fill test and its fault run, scan shift and its fault runs, idle power
ratio at TT, SS and FF and its fault run), and draws `runs/layout.png`.
`make signoff SIGNOFF_FLOW=eco` resumes it from the routed database of an
earlier run, and `SIGNOFF_FLOW=none` runs its checks on the build as it
is. The flow of the clean run of release 1.2.1 took 3 hours and 54
minutes on 8 threads, with other runs on the machine.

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
`tests/cases` from the model), `make reset-xcheck`, `make reset-passage`,
`make reset-passage-fault`, `make reset-groups`, `make reset-groups-fault`,
`make reset-fifo`, `make reset-fifo-fault`, `make fifo-fill`,
`make fifo-fill-fault`, `make release`, `make early`,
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
| `signoff/` | Sign-off configuration and limits (the open items stand in `tb/pending`) |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records, sign-off figures, layout pictures |
| `views/` | Generated LEF and Liberty views and the checksums of every view |
