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

The design is **not signed off**. The whole sign-off run on the final
database of the signing run ends SIGNOFF OPEN, with one open item: the
slew at FF on 18 pins in `u_linearize` is up to 7.2 ps over its 0.32 ns
limit (`signoff/pending`). Two of the project's own checks also fail on
that database: the core_clk skew (93.9 ps at SS against 80 ps) and the
idle power ratio, whose script stopped on the signing run's database (see
below).

## Targets

The targets of the specification are listed against the measured figures.
Layout, timing and power figures come from the signing run:
`make signoff` on a fresh clone of commit 47afc98 through
detailed routing, its repair stage started again from the routed database
with commit 90fe161 (`make signoff SIGNOFF_FLOW=eco-base`), then the whole
`signoff run signoff/matcher.toml --record` of commit 66f4ec5 on that
final database (`runs/closure.rst`). Bench, coverage and mutant figures
come from the same sign-off run. Sign-off times setup at SS and hold at FF
with its own extraction.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Cycles per pair at full load (`bench_pair_cycles`) | at most 7 | 6.92 | met |
| Muon latency, uncontended (`bench_muon_latency_cycles`) | at most 36 | 34 | met |
| Setup at 891 ps, SS, 5% OCV | WNS >= 0 | +38.2 ps (sign-off `slack`) | met |
| Hold at SS and FF | WNS >= 0, +8 ps kept for the top | +10.7 ps at FF, +24.4 ps at SS (sign-off `slack`) | met |
| Setup and hold in shift mode, 10 ns | WNS >= 0 | +253.8 ps setup at SS, +10.7 ps hold at FF | met |
| core_clk skew | at most 80 ps | 93.9 ps at SS in func (`make check-skew`, first corner only); 63.4 ps (sign-off `clocks`) | missed by the own check |
| Port register offset from the mean clock arrival | at most 44.6 ps | 40.8 ps (sign-off `clocks`) | met |
| Clock slew | at most 60 ps | 28.9 ps (sign-off `clocks`) | met |
| Slew limits of the cells | none over | 18 pins at FF up to 0.3272 ns against 0.32 ns (sign-off `electrical`) | missed, pending |
| Idle to full-load standard-cell power | at most 15% | not measured on this database (`make power-ratio` stopped); 11.36% on the second pass | open |
| SLVT share of cells | at most 25% | 22.10% (`make check-slvt`) | met |
| Static IR drop per rail | at most 3% | 1.37% VSS, 1.38% VDD (sign-off `ir`) | met |
| Die area | at most 31,910 um2 | 31,909 um2 (177.984 x 179.280 um) | met |
| Utilization at the floorplan | 46% | 45.6% | met |
| Cells as placed | about 48,000 (estimate) | 77,849 with repair, without taps and fill (synthesis 76,220) | above the estimate, see the specification's Cells and area section |
| Testbench runs on RTL | all pass | 11 of 11, and the extra bench's `scan_open` | met |
| Line and branch coverage | at least 90% | 99.8% lines, 99.5% branches | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 (29 of 30 and 19 of 20 by the main bench alone) | met |

## Sign-off checks

The sign-off run on the final database (commit 66f4ec5) ended SIGNOFF
OPEN with 29 checks passed and electrical open. Its checks are summarized
below.

| Check | Result |
|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass |
| size, equiv, rtl, structure, crossings | pass |
| placement, macros, grid, routing, power, ir | pass |
| drc, lvs | pass |
| corners, parasitics, slack, clocks, sdc, constrained, exceptions | pass |
| electrical | open: 18 pins over the slew limit at FF (pending) |
| goals, faults, rebuilt | pass |
| antenna, frozen, levels, record | N/A (no antenna rules in the kit, nothing frozen, no hardened sub-block, figures written to `runs/signoff.csv`) |

The project's own checks on the same database, run by the signing run:
the hand-off view check and its fault run, the clock latency report, the
floorplan and scan check, the SLVT share, the four-state reset simulation,
the scan shift simulation and its fault runs pass. The skew check fails
(93.9 ps in func at SS; the script stops at the first failing corner, so
FF and shift mode were not measured). The power ratio run stopped because
Verilator could not build the bench with VCD tracing (an internal error
on a forked task call in the random start code). After the bench was
changed (commit 7e73651, bench only) the run was repeated on
the same database and stopped again, this time in OpenSTA's reading of
the VCD window (`Error: power_ratio.tcl, 128 stoll`), which was not
analysed.

## Closed and open

Closed: the interface and block specifications, the review table, the
bit-exact reference model and its generated cases, the full RTL with
`LANES = 12` (RTL freeze at commit 6aa18a6, later changes listed in the
specification's RTL Freeze section), the self-checking testbench with the
clock gate watch, the proof of the operand set invariant, the constraints
of both modes, the flow to GDS with scan, the clock tree and the repair
stage on the routed database, the outline fixed at the frozen netlist's
figures, the power grid with macro straps (static drop 1.37%), the
register check (`rtl` passes after the RTL change), timing in both modes
at every corner with 10.7 ps of hold at FF, DRC and LVS, the hand-off
views with the block's OCV in their port arcs and their check, the
integration notes.

Open:

- electrical. 18 input pins in `u_linearize` see up to 0.3272 ns of slew
  at FF against 0.32 ns. The repair stage of the signing run stopped on a
  pin without access point (DRT-1231) and routed every signal net again;
  no electrical repair follows that reroute yet.
- core_clk skew. The project's skew check reads 93.9 ps at SS in func
  mode, over the 80 ps limit, with the port registers of `u_track_input`
  latest (367.6 ps). The same full reroute also routed the clock nets
  again. Sign-off's own skew figure is 63.4 ps and its port register
  offset 40.8 ps, both within their limits.
- Idle power ratio. Not measured on the signing run's database: the
  script stopped reading the VCD window (`stoll`). The last figure is
  11.36% on the second pass.
- Random start, core then ring. The three reset runs start from a random
  state and pass on the RTL and both netlists, but in this order the core
  leaves its reset while the ring stage can still pass a random command,
  so that run checks only the port rules before it resets both domains
  again.
- The clock gate test enable mutant is caught only by the extra bench
  (`scan_open` with the clock gate watch), which a release does not count.
- One whole `make signoff` from a clean checkout has not ended SIGNOFF
  PASS. The signing run's first repair stage failed on DRT-1231, so the
  repair was started again on the same build, and the committed views
  could only equal the built ones after that run had written them.

## Release 1.0

Version 1.0 is not released. The block is not signed off, so
`signoff run signoff/matcher.toml --release` on the final database of the
signing run (commit 66f4ec5) ended SIGNOFF FAIL with 30 checks passed and
electrical failed, as it must while that item is open.

The candidate views are those of the signing run: GDS, LEF, Liberty at SS
and FF, netlist, SPEF at SS and FF (equal, one RC rule set) and the
resolved SDC of both modes, written by `make handoff`. LEF and Liberty are
kept in `views/`, and `views/SHA256SUMS` (written by `make checksums`)
holds the checksums of every view. Known to be missing: the items under
Open above, metal fill (the chip's), and SRAM figures from more than the
kit's typical-only SRAM models. `make signoff` has not yet reproduced
these figures from a fresh clone in one command; the last attempt is the
signing run described above.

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
On a clean clone of commit c21ee21 with an empty HOME it passed 8 of 8
steps in 16.4 minutes on 6 threads, while other runs shared the machine.

`make signoff` rebuilds the block to GDS with the repair stage, writes the
hand-off views, runs the view check and its fault run, the clock latency
report, `signoff run signoff/matcher.toml --record` and the project's own
checks (floorplan and scan, skew at SS and FF in both modes, SLVT share,
four-state reset, scan shift and its fault runs, idle power ratio), and
draws `runs/layout.png`. `make signoff SIGNOFF_FLOW=eco` resumes it from
the routed database of an earlier run. It takes about three hours on
8 threads.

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
