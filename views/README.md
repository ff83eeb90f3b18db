# Hand-off views

These files are generated, not edited. `make handoff` writes them to
`build/handoff/` with `flow/matcher/views.tcl` and
`flow/matcher/view_derate.py` from the final database of
`make signoff-flow`. The files here were written by `make handoff` on
the database of the repair stage (`make eco`, scripts of the commit that
adds them) run on the routed database that the flow builds from this
checkout. The sign-off check `rebuilt` compares them with a fresh build,
and the README says which whole `make signoff` run rebuilt them last.
`SHA256SUMS` holds the checksums of every view of the clean run, written
by `make checksums`. The GDS and SPEF carry the date of their run, and the
resolved func SDC lists the SRAM derates in no fixed order, so those three
checksums change from run to run. LEF, Liberty, netlist and shift SDC did
not change between the repair stage's test and the clean run.

| File | Content |
|---|---|
| `matcher.lef` | Abstract with pins and obstructions |
| `matcher_ss.lib` | Timing model at SS, written in a session with SS alone, setup arcs with the block's OCV |
| `matcher_ff.lib` | Timing model at FF, written in a session with FF alone, hold arcs with the block's OCV, early clock-to-output |

GDS, netlist, SPEF and the resolved constraints of both modes are built
by the same target and are not kept here because of their size.
