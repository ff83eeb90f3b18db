.. ===========================================================================
.. first_synthesis.rst  First synthesis of the matcher and its outline
.. ===========================================================================

==============================================
Run Record: First Synthesis and Block Outline
==============================================

1. Run
======

The first synthesis of the complete RTL ran through ``make synth`` with the
settings of ``flow/config.mk`` (slow corner, LVT first with RVT and SLVT,
hierarchy kept with ``SYNTH_MINIMUM_KEEP_SIZE = 0``, empty adder map,
``-noabc`` for the coarse script). The netlist was then taken through the
floorplan hook, which swaps the flops for scan flops and sizes the core.

2. Results
==========

The cell count of the first synthesis and of the netlist of the recorded
placement (commit ac11193) are given below. Both were counted on the flat
netlist in OpenROAD. The RTL changed between the two.

======================================  =================  =================
Figure                                  First synthesis    Placed netlist
======================================  =================  =================
Cells after synthesis                   69,922             76,179
Flops swapped to scan flops             6,765              7,479
Cell area with scan flops (um2)         8,966              9,898
SRAM area (um2)                         3,932.5            3,932.5
Core (um)                               167.616 x 168.480  173.664 x 174.960
Die (um)                                171.936 x 172.800  177.984 x 179.280
Utilization from the floorplan hook     45.67%             45.52%
======================================  =================  =================

The core is square at 46% of the cell and SRAM area and is rounded up to the
0.432 um by 2.16 um grid that the macros sit on. Note that the first
synthesis holds about 2.6 times the cells of the specification's estimate
(27,000 cells), and about 73% of the planned size in the limits (96,000
cells).

The hook log of the first floorplan reads as follows.

.. code-block:: text

   [INFO FLW-0902] scan_swap: 6765 flops swapped to SDFH
   [INFO FLW-0910] floorplan: cells 8965.9 um2, macros 3932.5 um2, utilization 46%
   [INFO FLW-0911] floorplan: core 167.616 x 168.480 um, die 171.936 x 172.800 um, resulting utilization 45.67%

3. Open Points
==============

The SLVT share of the placed netlist is 25.8% of the standard cells, above
the 25% target. It was not measured on the first synthesis. It is to be
recovered by a threshold voltage swap by slack after the clock tree.
