.. ===========================================================================
.. layout.rst  Legend of the layout picture
.. ===========================================================================

==============================
Run Record: Layout Picture
==============================

1. Picture
==========

``runs/layout.png`` is drawn by ``make picture`` from the final database
of the signing run of release 1.2 (``make signoff`` on a fresh clone of
commit d585b89) (``flow/matcher/picture.tcl`` writes the boxes,
``flow/matcher/picture.py`` draws them). It shows the cells by unit, the
macros, the M9 power straps and the signal pins. Filler and tap cells are
left out.

2. Legend
=========

The colours and marks are given below.

====================  ===================================================
Mark                  Meaning
====================  ===================================================
Blue                  track_input and track_buffer cells
Orange                muon_queue cells
Green                 seed_match and linearize cells
Red                   operand_network cells
Purple                The twelve mac_lane units
Brown                 reduction and result_select cells
Pink                  ring_node, ring_fifo and config_registers cells
Cyan                  Other refit cells (pair_sequencer, coefficient_store)
Grey                  Cells outside these units (clock tree, repair)
Gold boxes            The 41 spare cell clusters, drawn 1.5 um larger
                      than their cells
Dark grey, T0 to T3   Regfiles u_track0 to u_track3 of the track buffer
Dark grey, C0 to C3   SRAMs u_coef0 to u_coef3 of the coefficient store
Red hatched strap     VDD strap on M9 (block power pin)
Blue hatched strap    VSS strap on M9 (block power pin)
Blue edge marks       trk\_\* pins, west edge
Orange edge marks     mu\_\* pins, east edge
Brown edge marks      res\_\* pins, south edge
Pink edge marks       ring\_\* pins, north edge
Black edge marks      Clock, reset and scan pins, north edge
====================  ===================================================

Each pin is drawn 3 um deep and 0.6 um wide, because at the picture's
scale of about 0.22 um a pixel the pins themselves would not show.
