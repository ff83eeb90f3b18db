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

<img src="runs/routed.png" width="320" alt="Routed matcher">

The design is **not signed off**. It is routed to GDS once, with no repair
round on the routed database, and the sign-off checks have been run in
groups on that database but not as one whole run.

## Targets

The targets of the specification are listed against the measured figures.
Bench, coverage and mutant figures come from `make ci` on a clean clone of
commit b1307c4 (7 steps passed, 18 minutes on 8 threads). Layout figures
come from the first routed database: the placement of commit 87b8712 (same
RTL) with the clock tree and routing scripts of commit 87abe55, checked by
`signoff run --only` in groups (timing, layout, decks, logic) at commit
87abe55 (run records `runs/routing.rst` and `runs/skew_check.rst`).

| Target | Limit | Measured | Status |
|---|---|---|---|
| Cycles per pair at full load (`bench_pair_cycles`) | at most 7 | 6.92 | met |
| Muon latency, uncontended (`bench_muon_latency_cycles`) | at most 36 | 34 | met |
| Setup at 891 ps, SS, 5% OCV | WNS >= 0 | -17.3 ps, 10 endpoints (sign-off `slack`) | missed |
| Hold at SS and FF | WNS >= 0 | -2.8 ps at FF, 5 endpoints (sign-off `slack`) | missed |
| core_clk skew | at most 80 ps | 59.0 ps at SS, 32.0 ps at FF (`make check-skew`) | met |
| Idle to full-load standard-cell power | at most 15% | 17.0% on the routed netlist, TT, extracted parasitics (`runs/power_ratio.rst`) | missed |
| SLVT share of cells | at most 25% | 22.9% of cells (`make check-slvt`) | met |
| Static IR drop per rail | at most 3% | not measured by sign-off | open |
| Utilization at the floorplan | 46% | 45.5% | met |
| Cells as placed | about 48,000 (estimate) | 70,931 without taps | above the estimate, see `runs/lane_count.rst` |
| Testbench runs on RTL | all pass | 11 of 11 | met |
| Line and branch coverage | at least 90% | passed | met |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | met |

The sign-off checks run so far on that database gave the results below.
Gate simulation, equivalence, power and IR drop have not been run on it.

| Check | Result | Cause where it failed |
|---|---|---|
| size, structure | pass | |
| crossings | 7 of 8 | chain 4 ended on a synchronizer first stage; fixed in the stitch script after this placement |
| placement, macros, grid, routing, lvs | pass | |
| drc | pass | on 65 of the die's 324 windows, as the command draws them |
| antenna | N/A | the kit has no antenna rules |
| corners, parasitics, sdc, constrained, exceptions | pass | |
| slack | 39 of 42 | setup and hold above |
| clocks | 13 of 16 | 3 track port registers 45.5 ps from the mean clock arrival, limit 44.6 ps |
| electrical | 7 of 13 | scan_en drives 7,396 scan enable pins with no buffer tree |

## Closed and open

Closed: the interface specification and the block specification, the review
table, the bit-exact reference model and its generated cases, the full RTL
with `LANES = 12`, the self-checking testbench with eleven runs, the
four-state reset check, the constraints of both modes, and the flow through
detailed placement with the floorplan, power grid, pin placement, scan swap
and chain stitching.

Also closed: the clock tree (skew 59 ps), routing with no overflow and no
router violations, the GDS with DRC and LVS passing, the scan shift
simulation on all eight chains of the final netlist (`runs/scan_shift.rst`),
the floorplan and scan check on the final database, and the SLVT share.

Open: timing closure on the routed database (setup, hold, port register
skew, the scan_en buffer tree), the idle power ratio, a whole `signoff
run` with gate simulation, equivalence, power and IR drop, the hand-off
views, and RTL freeze. Every known miss stands in
`signoff/pending`.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout and Python 3 (standard library only).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of `signoff` (lock, design, bench, coverage,
mutants), the four-state reset simulation, the flow through global
placement, `signoff run --early` on the placed database and the fault run
of the floorplan check, and ends with a count of passed and failed steps.

Other targets: `make place` (synthesis to detailed placement, then the
floorplan and scan check), `make signoff-flow` (through GDS), `make signoff`
(the rebuild to GDS, the whole sign-off run and the project's own checks),
`make check-skew`, `make check-slvt`, `make scan-sim`, `make power-ratio`, `make cases` (regenerates `tests/cases` from the
model), `make reset-xcheck`, `make early`, `make check-floorplan`. The build
folder is `build/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and SRAM models in `rtl/models/` |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model and case generator |
| `tests/` | Generated cases, reset check, flow checks, faults, CI steps |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Flow settings by stage and the block's hook scripts |
| `signoff/` | Sign-off configuration and limits |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records, layout pictures |
