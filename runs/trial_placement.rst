Trial placement
===============

The first full-size netlist was taken from synthesis through detailed placement on
the designed floorplan, at 85 MHz, with scan flops, clock gates, 5% derate and the
setup uncertainty in. Commit 552efde, ``make place`` on 8 threads, about 4 minutes
from synthesis.

.. image:: trial_placement.png

Synthesis
---------

Yosys (through ORFS, read_slang, ``ABC_AREA = 1`` against the slow library) gave
43,565 cells. Of these 10,005 are the mapper's buffers, which the floorplan stage
removes, 8 are macros, and 2 are ties and 2 delay cells, which leaves 33,550 logic
cells, 8.2% above the specification's estimate of 31,000. The design was neither
padded nor cut. The flip-flop count is 4,744, and 4,873 tie cells are added at
placement, almost all for the reset pin of flip-flops without a reset, because every
flip-flop of the kit has one. The locked ceiling is 62,000 cells.

Floorplan
---------

.. code-block:: text

   outline: die 2814.72 x 1874.88 um, core 2774.40 x 1829.52 um (5075820 um2),
   cells 528087 um2, macros 2113760 um2, utilization 52.05%

The macros stand in the planned three rows, with channels of 257 um (north) and
389 um (south) and every gap at least 80 um. The floorplan check passes all 17 items.

Timing
------

.. code-block:: text

   slow  setup worst    1.581 ns  total      0.000 ns
   slow  hold  worst   -0.653 ns  total   -143.225 ns
   fast  setup worst    5.956 ns  total      0.000 ns
   fast  hold  worst   -0.273 ns  total    -59.976 ns

The worst setup endpoints are the snapshot read registers, as planned:

.. code-block:: text

   u_capture.snap1_row[60]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.08    9.49    1.59 (MET)

The 2048 x 64 macro takes 9.49 ns from clock to data with the derate, and its data
goes straight into the register row. The next paths are a crossing bound from
``u_regs.access_mem_addr`` to ``u_bridge.core_rdata`` (+2.90 ns), the ACC and CODE
reads (+3.36 and +3.39 ns), the replica's 32-bit fraction add (+3.52 ns) and the
product's saturating accumulate (+3.89 ns). No RTL change was needed for the
placed goal of -0.59 ns. The hold misses are on the SRAM data and address inputs
(0.36 ns of library hold), for repair after the clock tree.

Not checked in this run
-----------------------

Clock tree, routing, parasitics, scan stitching and every sign-off check past the
early constraints run. The early run on the globally placed database passed
``lock``, ``sdc``, ``constrained`` and ``exceptions``, with two false paths on the
scan ports that match no path until the chains are stitched.
