# Hand-off views

These files are generated, not edited. `make handoff` writes them to
`build/handoff/` with `flow/matcher/views.tcl` and
`flow/matcher/view_derate.py` from the final database of
`make signoff-flow`. The files here, and `SHA256SUMS` (written as
`make checksums` writes it), come from the layout run of release 1.2.1:
`make signoff-flow` at 8 threads on a fresh clone of commit 5501c33,
with the checks of `make signoff` run on that build at commit 8e347e8.
Its stage fingerprints are `runs/fingerprints.csv`. The LEF keeps the
outline, pin layers and pin edges of release 1.2, and 235 of the 414 pins
lie up to 11.9 um (median 1.15 um of those that moved) from their places
in release 1.2 along the same edge. The sign-off check `rebuilt`
compares them with a fresh build, and the README says which whole
`make signoff` run rebuilt them last. The GDS is written with its date
records cleared (`flow/matcher/gds_clear_dates.py`), the SPEF with an
empty `*DATE`, and the resolved SDC of each mode with the derates of
library cells in sorted order, so that the same final database gives the
same bytes. The README says which views a clean run reproduced.

| File | Content |
|---|---|
| `matcher.lef` | Abstract with pins and obstructions |
| `matcher_ss.lib` | Timing model at SS, written in a session with SS alone, setup arcs with the block's OCV |
| `matcher_ff.lib` | Timing model at FF, written in a session with FF alone, hold arcs with the block's OCV, early clock-to-output |

GDS, netlist, SPEF and the resolved constraints of both modes are built
by the same target and are not kept here because of their size.
