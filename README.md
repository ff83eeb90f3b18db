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

The design is **signed off** as release 1.0.1. `make signoff` on a fresh
clone of commit c4a1d73 with an empty build folder rebuilt the block from
RTL to GDS, repeated the stage fingerprints of the signing run, rebuilt
the committed views, and ended SIGNOFF PASS with 30 checks passed,
and every script of the project's own passed in the same run (the clean
run of release 1.0.1, `runs/closure.rst`, section 11). The releases are
described below.

## Targets

The targets of the specification are listed against the measured figures.
Every figure comes from the clean run of release 1.0.1 (commit c4a1d73,
2026-12-25), the bench, coverage and mutant figures from its sign-off run.
Sign-off times setup at SS and hold at FF with its own extraction.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Cycles per pair at full load (`bench_pair_cycles`) | at most 7 | 6.92 | met |
| Muon latency, uncontended (`bench_muon_latency_cycles`) | at most 36 | 34 | met |
| Setup at 891 ps, SS, 5% OCV | WNS >= 0 | +43.8 ps (sign-off `slack`) | met |
| Hold at SS and FF | WNS >= 0, +8 ps kept for the top | +13.6 ps at FF, +30.6 ps at SS (sign-off `slack`) | met |
| Setup and hold in shift mode, 10 ns | WNS >= 0 | +266.4 ps setup at SS, +13.6 ps hold at FF | met |
| core_clk skew | at most 80 ps | 71.1 ps at SS and 64.1 ps at FF in both modes (`make check-skew`); 61.5 ps (sign-off `clocks`) | met |
| Port register offset from the mean clock arrival | at most 44.6 ps | 39.4 ps at FF (sign-off `clocks`) | met |
| Clock slew | at most 60 ps | 28.6 ps (sign-off `clocks`) | met |
| Slew limits of the cells | none over | none over, worst 0.3049 ns at FF against 0.32 ns (sign-off `electrical`) | met |
| Idle to full-load standard-cell power | at most 15% | 11.33% at TT (`make power-ratio`); 16.66% at SS, not held to the limit | met at TT |
| SLVT share of cells | at most 25% | 22.07% (`make check-slvt`) | met |
| Static IR drop per rail | at most 3% | 1.36% VSS, 1.37% VDD (sign-off `ir`) | met |
| Die area | at most 31,910 um2 | 31,909 um2 (177.984 x 179.280 um) | met |
| Utilization at the floorplan | 46% | 45.6% | met |
| Cells as placed | about 48,000 (estimate) | 77,961 with repair, without taps and fill (synthesis 76,220) | above the estimate, see the specification's Cells and area section |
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
shift simulation and its fault runs, and the idle power ratio at TT.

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
integration notes, sign-off, and a flow that gives the same databases from
the committed files at 8 threads, with its stage fingerprints.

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
- Reproduction was shown on machines of one kind only: the signing run,
  the clean run and a second clone ran here. Another machine was not tried
  with 1.0.1.
- The global route stage's database can differ from run to run in one list
  of object ids, with equal figures. Its structure was not found. Where the
  difference stops there, the fingerprint comparison passes it as a note;
  in the second clone it ran on to the final database, whose layout and
  GDS were equal, and the comparison failed.
- `make power-ratio` writes the detailed power reports of both windows
  (`full.power.rpt`, `idle.power.rpt`) again at SS, so after a run they
  hold SS, while the summary reports of each corner are right.
- The ten constant bits `res_data[63:54]` have no timing arcs in the Liberty
  views (the sign-off configuration lists them as constant outputs); the
  integration notes' pin section does not name them.
- The router can stop with DRT-1231 on a net that the repair stage kept
  (seen on the layout of 1.0's rebuild, not on 1.0.1's). The stage then
  routes that cell's nets again in a new session. Why the router finds no
  access point for that pin was not found.

## Releases

| Version | Builds from | Sign-off | Rebuilt from a fresh clone |
|---|---|---|---|
| 1.0.1 | commit c4a1d73 | clean run SIGNOFF PASS (30 passed); `--release` of c4a1d73 on its database: SIGNOFF PASS (31 passed) | yes, here: the clean run equalled the signing run's fingerprints and views; a second clone gave the same figures at every stage and the same GDS, with other database checksums from the global route on |
| 1.0 | commit 336bfc1 (views and figures of commit 0970daa) | clean run SIGNOFF PASS (30 passed); `--release` of 6377390: SIGNOFF PASS | no: a clean clone of 3206c21 on another machine ended SIGNOFF FAIL on `rebuilt` |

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
run's database, ended SIGNOFF PASS with 31 checks passed, `record` included. Another machine was not tried.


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
On a clean clone of commit 0b25a20 with an empty HOME it passed 8 of 8
steps in 14.4 minutes on 6 threads, while the clean run of release 1.0.1
was running on the same machine. Later commits change only documents and
recorded figures.

`make signoff` rebuilds the block to GDS with the repair stage, compares
the stage fingerprints with `runs/fingerprints.csv` and runs that
comparison's fault run, checks that the repair stage routed incrementally
and runs that check's fault run, writes the hand-off views, runs the view
check and its fault run, the clock latency report, `signoff run
signoff/matcher.toml --record` and the project's own checks (floorplan
and scan, skew at SS and FF in both modes, SLVT share, four-state reset,
scan shift and its fault runs, idle power ratio), and draws
`runs/layout.png`. `make signoff SIGNOFF_FLOW=eco` resumes it from the
routed database of an earlier run. The clean run of release 1.0.1 took 2
hours and 23 minutes on 8 threads.

Other targets: `make place` (synthesis to detailed placement, then the
floorplan and scan check), `make signoff-flow` (through GDS, with the
sign-off extraction and the repair on the routed database, `make eco`),
`make handoff` (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in
`build/handoff/`), `make checksums` (checksums of those views into
`views/SHA256SUMS`), `make check-views`, `make check-latency`,
`make check-skew`, `make check-slvt`, `make scan-sim`,
`make scan-sim-fault`, `make power-ratio`, `make cases` (regenerates
`tests/cases` from the model), `make reset-xcheck`, `make early`,
`make check-floorplan`, `make picture`, `make fingerprints` (writes
`runs/fingerprints.csv` from a build), `make check-fingerprints`,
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
