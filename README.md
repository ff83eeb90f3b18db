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

The design is **signed off**. `make signoff` on a fresh clone of commit
336bfc1 with an empty build folder rebuilt the block from RTL to GDS,
wrote the hand-off views, and ended SIGNOFF PASS with 30 checks passed,
and every script of the project's own passed in the same run (the clean
run, `runs/closure.rst`). Release 1.0 is described below.

Release 1.0.1 is under way: 1.0 did not rebuild from a clean clone on
another machine (`runs/closure.rst`, section 11). The views in `views/`
and the stage fingerprints in `runs/fingerprints.csv` are those of 1.0.1's
signing run; the figures below are still release 1.0's (commit 336bfc1)
until a clean run of 1.0.1 has reproduced them.

## Targets

The targets of the specification are listed against the measured figures.
Layout, timing and power figures come from the clean run (commit 336bfc1).
The bench, coverage and mutant figures come from the release run of commit
6377390 on the same final database, whose bench starts the three reset
runs from a random state. Sign-off times setup at SS and hold at FF with
its own extraction.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Cycles per pair at full load (`bench_pair_cycles`) | at most 7 | 6.92 | met |
| Muon latency, uncontended (`bench_muon_latency_cycles`) | at most 36 | 34 | met |
| Setup at 891 ps, SS, 5% OCV | WNS >= 0 | +36.7 ps (sign-off `slack`) | met |
| Hold at SS and FF | WNS >= 0, +8 ps kept for the top | +13.4 ps at FF, +29.6 ps at SS (sign-off `slack`) | met |
| Setup and hold in shift mode, 10 ns | WNS >= 0 | +262.4 ps setup at SS, +13.4 ps hold at FF | met |
| core_clk skew | at most 80 ps | 71.4 ps at SS and 65.6 ps at FF in both modes (`make check-skew`); 62.8 ps (sign-off `clocks`) | met |
| Port register offset from the mean clock arrival | at most 44.6 ps | 40.9 ps at FF (sign-off `clocks`) | met |
| Clock slew | at most 60 ps | 27.8 ps (sign-off `clocks`) | met |
| Slew limits of the cells | none over | none over, worst 0.3055 ns at FF against 0.32 ns (sign-off `electrical`) | met |
| Idle to full-load standard-cell power | at most 15% | 11.33% at TT (`make power-ratio`); 16.66% at SS, not held to the limit | met at TT |
| SLVT share of cells | at most 25% | 22.07% (`make check-slvt`) | met |
| Static IR drop per rail | at most 3% | 1.37% VSS, 1.38% VDD (sign-off `ir`) | met |
| Die area | at most 31,910 um2 | 31,909 um2 (177.984 x 179.280 um) | met |
| Utilization at the floorplan | 46% | 45.6% | met |
| Cells as placed | about 48,000 (estimate) | 77,974 with repair, without taps and fill (synthesis 76,220) | above the estimate, see the specification's Cells and area section |
| Testbench runs on RTL | all pass | 11 of 11, and the extra bench's `scan_open` | met |
| Line and branch coverage | at least 90% | 99.8% lines, 99.5% branches | met |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20 by the main bench (release run); 30 of 30 with the extra bench (clean run) | met |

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

The project's own checks in the same run passed: the hand-off view check
and its fault run, the clock latency report, the floorplan and scan
check, the skew at SS and FF in both modes, the SLVT share, the
four-state reset simulation, the scan shift simulation and its fault
runs, and the idle power ratio at TT.

## Closed and open

Closed: the interface and block specifications, the review table, the
bit-exact reference model and its generated cases, the full RTL with
`LANES = 12` (RTL freeze at commit 6aa18a6, later changes listed in the
specification's RTL Freeze section), the self-checking testbench with the
clock gate watch and the random start of the reset runs, the proof of the
operand set invariant, the constraints of both modes, the flow to GDS with
scan, the clock tree and the repair stage on the routed database, the
outline fixed at the frozen netlist's figures, the power grid with macro
straps, timing in both modes at every corner with 13.4 ps of hold at FF,
DRC and LVS, the hand-off views with the block's OCV in their port arcs
and their check, the integration notes, and sign-off.

Open and known weaknesses:

- The clock gate test enable mutant is caught only by the extra bench
  (`scan_open` with the clock gate watch), which a release does not count.
- The random start in the core then ring order checks only the port rules
  before a reset of both domains follows, and a missing ring reset or a
  lost drop-flag reset shows only for some seeds.
- At SS (0.63 V, 100 C) the idle power is 16.66% of full load, because of
  leakage. The limit is judged at TT, where sign-off reads power.
- SRAM timing and power rest on the kit's typical-only SRAM models and are
  estimates.
- The SS and FF SPEF are equal, because the kit has one set of RC rules.

## Release 1.0

Version 1.0 is the block of the clean run: `make signoff` on a fresh clone
of commit 336bfc1, run on 2026-12-24, whose sign-off ended SIGNOFF PASS.
`signoff run signoff/matcher.toml --release` of commit 6377390 on the same
final database ended SIGNOFF PASS with 31 checks passed, `record`
included. That commit differs from 336bfc1 in
the bench (random start of the reset runs), the power ratio script (SS
added), the documents and the recorded figures, and not in the RTL,
constraints or flow.

The views are GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF
(equal, one RC rule set) and the resolved SDC of both modes, written by
`make handoff` in the clean run. LEF and Liberty are kept in `views/` and
equal those that the clean run built (sign-off `rebuilt`).
`views/SHA256SUMS`, written by `make checksums` from the clean run's
`build/handoff/`, holds the checksums of every view. Known to be missing:
the items under Open above and metal fill, which is the chip's. The last
reproduction of these figures from a fresh clone with an empty `build/`
is the clean run itself (commit 336bfc1, 2026-12-24).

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
On a clean clone of commit 0970daa with an empty HOME it passed 8 of 8
steps in 17.4 minutes on 6 threads.

`make signoff` rebuilds the block to GDS with the repair stage, writes the
hand-off views, runs the view check and its fault run, the clock latency
report, `signoff run signoff/matcher.toml --record` and the project's own
checks (floorplan and scan, skew at SS and FF in both modes, SLVT share,
four-state reset, scan shift and its fault runs, idle power ratio), and
draws `runs/layout.png`. `make signoff SIGNOFF_FLOW=eco` resumes it from
the routed database of an earlier run. The clean run took 2 hours and
25 minutes on 8 threads.

Other targets: `make place` (synthesis to detailed placement, then the
floorplan and scan check), `make signoff-flow` (through GDS, with the
sign-off extraction and the repair on the routed database, `make eco`),
`make handoff` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in
`build/handoff/`), `make checksums` (checksums of those views into
`views/SHA256SUMS`), `make check-views`, `make check-latency`,
`make check-skew`, `make check-slvt`, `make scan-sim`,
`make scan-sim-fault`, `make power-ratio`, `make cases` (regenerates
`tests/cases` from the model), `make reset-xcheck`, `make early`,
`make check-floorplan`, `make picture`. The build folder is `build/`.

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
