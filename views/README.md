# Hand-off views

These files are generated, not edited. `make handoff` writes them to
`build/handoff/` with `flow/matcher/views.tcl` and
`flow/matcher/view_derate.py` from the final database of
`make signoff-flow`. The files here come from the signing run: the flow
of commit 47afc98 through detailed routing, with the repair stage and the
views of commit 90fe161 (`make signoff SIGNOFF_FLOW=eco-base`). The
sign-off check `rebuilt` compares them with a fresh build.
`SHA256SUMS` holds the checksums of every view of that run, written by
`make checksums`.

| File | Content |
|---|---|
| `matcher.lef` | Abstract with pins and obstructions |
| `matcher_ss.lib` | Timing model at SS, written in a session with SS alone, setup arcs with the block's OCV |
| `matcher_ff.lib` | Timing model at FF, written in a session with FF alone, hold arcs with the block's OCV, early clock-to-output |

GDS, netlist, SPEF and the resolved constraints of both modes are built
by the same target and are not kept here because of their size.
