.. ===========================================================================
.. early_constraints.rst  Early sign-off of the constraints on the placement
.. ===========================================================================

===============================================
Run Record: Early Sign-off of the Constraints
===============================================

1. Run
======

``signoff run signoff/matcher.toml --early`` was run on the detailed
placement of the real RTL, with both mode SDCs. It judges the SDC against
the specification's limits, the exceptions, the constrained endpoints and
the taps, with ideal clocks and no parasitics.

2. Findings and Fixes
=====================

The first run failed the ``sdc`` check. Every port that carries a delay,
driver or load must be covered by a ``[[timing.port]]`` entry, and the
specification's limits cover only the stream and ring ports in func mode.

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns
   fail driver/func: core_clk, core_rst_n, ring_clk and 9 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
   fail input_delay/shift: mu_data[0], mu_data[107], mu_data[108] and 233 more: no [[timing.port]] gives input_ns

Leaving the clocks and resets undriven failed instead with ``no
set_driving_cell for both edges``, so every input keeps the BUFx4 driver.
The scan ports in func mode, the clocks and resets in func mode, and every
port in shift mode need entries of the sign-off configuration, which
follows the implementation and is outside the locked limits.

The ``exceptions`` check then passed with a note that the false paths at
the crossings also held paths inside one clock: the FIFO words feed their
own hold multiplexers, and the synchronizers' first stages take their
synchronous reset from their own domain. Each crossing exception now names
the other clock at its far end, and the excepted endpoints fell from 4,596
to 2,136.

3. Results
==========

The results of the early run are given below, before and after the fixes.
The run after the fixes used a sign-off configuration with the port entries
of section 2 added.

===================  ==============  ==============
Check                Before          After
===================  ==============  ==============
lock                 PASS            PASS
placement (taps)     PASS            PASS
exceptions           PASS, 4 notes   PASS
constrained          PASS            PASS
sdc                  FAIL, 8 items   PASS
===================  ==============  ==============

4. Not Checked
==============

The early run judges no slack, no clock tree and no legal placement. The
port entries of section 2 are not yet in ``signoff/matcher.toml``, so
``make early`` with that file still fails on ``sdc``.
