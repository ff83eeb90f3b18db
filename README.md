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

The design is **not signed off**. The whole sign-off run on the final
database ends SIGNOFF OPEN: 27 checks pass, and two (rtl and ir) are open.
The RTL has changed since that run to mend rtl (see below), and ir stays
listed in `signoff/pending`.

## Targets

The targets of the specification are listed against the measured figures.
Layout, timing and power figures come from the second pass to GDS
(`runs/second_pass.rst`): the flow of commit 8c082b2 with the repair stage
of commit 09d52bf, then `signoff run signoff/matcher.toml --record` and the
project's own scripts on that final database. Bench, coverage and mutant
figures come from the same sign-off run. Sign-off times setup at SS and
hold at FF with its own extraction.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Cycles per pair at full load (`bench_pair_cycles`) | at most 7 | 6.92 | met |
| Muon latency, uncontended (`bench_muon_latency_cycles`) | at most 36 | 34 | met |
| Setup at 891 ps, SS, 5% OCV | WNS >= 0 | +14.8 ps (sign-off `slack`) | met |
| Hold at SS and FF | WNS >= 0 | +3.6 ps at FF (sign-off `slack`) | met |
| Setup and hold in shift mode, 10 ns | WNS >= 0 | +281 ps setup at SS, +3.6 ps hold at FF | met |
| core_clk skew | at most 80 ps | 64.1 ps at SS, 59.4 ps at FF (`make check-skew`) | met |
| Port register offset from the mean clock arrival | at most 44.6 ps | 30.5 ps (sign-off `clocks`) | met |
| Idle to full-load standard-cell power | at most 15% | 11.36%, TT, extracted parasitics (`make power-ratio`) | met |
| SLVT share of cells | at most 25% | 22.85% (`make check-slvt`) | met |
| Static IR drop per rail | at most 3% | 3.51% VSS, 3.41% VDD (sign-off `ir`) | missed, see below |
| Utilization at the floorplan | 46% | 45.6% | met |
| Cells as placed | about 48,000 (estimate) | 75,453 without taps and fill | above the estimate, see `runs/lane_count.rst` |
| Testbench runs on RTL | all pass | 11 of 11 | met |
| Line and branch coverage | at least 90% | 99.8% lines, 99.5% branches | met |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | met |

The sign-off checks of that run are summarized below.

| Check | Result |
|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass |
| size, equiv, structure, crossings | pass |
| rtl | open: one register unmatched, mended in the RTL since (see below) |
| placement, macros, grid, routing, power | pass |
| ir | open: 3.51% against 3% |
| drc, lvs | pass |
| corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions | pass |
| goals, faults | pass |
| rebuilt | pass in a run of its own after the views were committed |
| antenna, frozen, levels, record | N/A (no antenna rules in the kit, nothing frozen, no hardened sub-block, figures written to `runs/signoff.csv`) |

## Closed and open

Closed: the interface and block specifications, the review table, the
bit-exact reference model and its generated cases, the full RTL with
`LANES = 12` (RTL freeze at commit 6aa18a6, later changes listed in the
specification's RTL Freeze section),
the self-checking testbench, the constraints of both modes, the flow to
GDS with scan, the clock tree and the repair stage on the routed database,
the hand-off views (`make handoff`, committed LEF and Liberty in `views/`),
timing in both modes at every corner, DRC and LVS, the idle power ratio,
the skew, SLVT, floorplan, reset and scan shift checks.

Open:

- rtl. On the final database of the second pass the sign-off register
  check left `u_refit.u_pair_sequencer.head_blocked` unmatched. The cause
  was the RTL: `open_last_row` was always loaded with `open_first_row`
  plus R-1, so synthesis removed it, and from a random start the two RTL
  registers could disagree. Commit 0a9c9b9 derives the row test from
  `open_first_row` alone. On a netlist synthesized from that RTL and taken
  to the floorplan, `rtl` and `equiv` pass (7679 of 7679 registers). The
  layout has not been rebuilt since, so the final database is older than
  the RTL.
- ir. The drop peaks at the west regfile `u_track_buffer/u_track2`. The
  sign-off command adds the 2 mW of each SRAM to the 12.3 mW that the
  regfile's own Liberty gives it, while the specification counts each SRAM
  at 2 mW. The power grid over the regfiles was not strengthened.
- One mutant survives the testbench: a clock gate's test enable inverted,
  which changes no port value in functional operation. The scan shift
  simulation rejects a netlist with one gate's test enable tied low
  (`make scan-sim-fault`).
- The steps of `make signoff` were run target by target on this checkout,
  not as one run from a clean checkout.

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
On a clean clone of commit ef727a6 with an empty HOME it passed 7 of 7
steps in 15.6 minutes on 8 threads.

Other targets: `make place` (synthesis to detailed placement, then the
floorplan and scan check), `make signoff-flow` (through GDS, with the
sign-off extraction and the repair on the routed database, `make eco`),
`make handoff` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in
`build/handoff/`), `make signoff` (the rebuild to GDS, the views, the whole
sign-off run and the project's own checks), `make check-skew`,
`make check-slvt`, `make scan-sim`, `make scan-sim-fault`,
`make power-ratio`, `make cases` (regenerates `tests/cases` from the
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
| `runs/` | Run table, run records, sign-off figures, layout pictures |
| `views/` | Generated LEF and Liberty views for hand-off |
