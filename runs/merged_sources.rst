Sources with ECO 1's function
=============================

The landing checks (``make test``) were run on the sources that carry ECO 1's
function, at commit bc78af1, on an empty build folder with 8 threads. This is
the first synthesis and placement of those sources as a whole. Release 1.2
placed the same function as 30 cells added to release 1.1's routed layout.

All seven checks passed. The bench ran its 12 runs with the ``STATUS`` bit 8 and
9 checks, in 37.4 s of simulation (``rtl_simulation_s``) on a machine shared with
other runs. Coverage passed, and the mutant score is 24 of 30 as before, with
the same six survivors. They are numbered 3, 8, 17, 25, 27 and 28 in this draw,
as in the ECO configuration's draw of release 1.2.

Synthesis gave 43,517 cells with buffers (release 1.1: 43,650). Placement with
its setup repair ends at these figures, from ``placed_summary.rpt``, with
parasitics estimated from placement and ideal clocks:

.. code-block:: text

   slow  setup worst    1.598 ns  total      0.000 ns
   slow  hold  worst   -0.670 ns  total   -138.823 ns
   fast  setup worst    5.953 ns  total      0.000 ns
   fast  hold  worst   -0.280 ns  total    -58.790 ns

The worst setup endpoints are the snapshot row registers of the capture unit
(``u_capture.snap1_row[62]`` and its neighbours, from the SNAP macros), as in
release 1.1's trial placement (+1.581 ns). Hold is repaired after the clock
tree and is not judged here. The design area is 2,734,407 um2, 54% of the core.

Scan stitching on the placed database gave seven ``clk`` chains of 585 or 586
flip-flops (4,100) and one ``ctl_clk`` chain of 655, longest 1.120 times the
shortest. The seven flip-flops of ECO 1 now join the chains.

Nothing past placement was built from these sources, so no routed timing,
power or layout check exists for them.
