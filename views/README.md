# Hand-off views

These files are generated, not edited. `make handoff` writes them to
`build/handoff/` with `flow/matcher/views.tcl` from the final database of
`make signoff-flow`, and they were copied here from the build of commit
09d52bf. The sign-off check `rebuilt` compares them with a fresh build.

| File | Content |
|---|---|
| `matcher.lef` | Abstract with pins and obstructions |
| `matcher_ss.lib` | Timing model at SS, written in a session with SS alone |
| `matcher_ff.lib` | Timing model at FF, written in a session with FF alone |

GDS, netlist, SPEF and the resolved constraints of both modes are built
by the same target and are not kept here because of their size.
