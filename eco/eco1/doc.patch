--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -389,16 +389,34 @@
      - ``CODES_VALID``
      - RO
      - the code memory has been loaded since the last core reset
+   * - 8
+     - ``ACC_SATURATED``
+     - W1C
+     - a write of the coherent accumulator was clipped to 24 bits on I or Q
+       (added by ECO 1)
+   * - 9
+     - ``INVERSE_CLIPPED``
+     - W1C
+     - the inverse transform clipped a value to 12 bits, at its input or in one
+       of its stages (added by ECO 1)
 
-Bits 0 to 4, 6 and 7 are held in the core and reach ``STATUS`` through
+Bits 0 to 4 and 6 to 9 are held in the core and reach ``STATUS`` through
 synchronizers. A change that no command caused (the end of a capture or a run)
 appears two to three ``ctl_clk`` cycles after it happens in the core. Right after
 a control reset they read 0, for the time given under Resets. A write to
 ``STATUS`` is a core access that clears the core bits written with 1.
 ``ACCESS_LOST`` is held in the control domain and cleared by the same write.
 
+``ACC_SATURATED`` and ``INVERSE_CLIPPED`` are set during a run, at the clip, and
+stay set until a legal start, a write of 1 or a core reset clears them. They
+therefore cover every pass since the last legal start. A clip in the core cycle
+in which a write of 1 clears the bit leaves it set. ``ACC_SATURATED`` shows that
+the signal fills the accumulator within ``SEGMENTS`` segments, and
+``INVERSE_CLIPPED`` that ``ACC_SHIFT`` is too small for it. Either lowers the
+detection statistic. A clip in the forward transforms sets no bit.
+
 ``irq_done`` is the synchronized ``DONE`` bit, registered, and has no enable. It
-falls when ``DONE`` is cleared.
+falls when ``DONE`` is cleared. Bits 8 and 9 do not reach ``irq_done``.
 
 Commands
 --------
@@ -426,11 +444,11 @@
 - ``CODE_START_CHIP`` <= 10,229,
 - ``CODES_VALID`` is 1.
 
-A legal start clears ``PASSES_DONE``, ``BEST_PASS``, ``SEGMENT_CYCLES`` and all
-result registers, sets ``PASS_BUSY`` and runs the passes. Each pass writes its
-result registers when it ends. After the last pass ``PASS_BUSY`` falls and
-``DONE`` is set. An illegal start runs nothing, changes no result, and sets
-``ERR_ILLEGAL`` and ``DONE``.
+A legal start clears ``PASSES_DONE``, ``BEST_PASS``, ``SEGMENT_CYCLES``, all
+result registers, ``ACC_SATURATED`` and ``INVERSE_CLIPPED``, sets ``PASS_BUSY``
+and runs the passes. Each pass writes its result registers when it ends. After
+the last pass ``PASS_BUSY`` falls and ``DONE`` is set. An illegal start runs
+nothing, changes no result, and sets ``ERR_ILLEGAL`` and ``DONE``.
 
 ``ABORT`` stops a capture or a run at once. An aborted capture leaves
 ``SNAPSHOT_LENGTH`` at 0. An aborted run keeps the results of the passes that had
@@ -516,7 +534,8 @@
 - clears ``SNAPSHOT_VALID`` and ``CODES_VALID``, so a start is illegal until the
   codes are loaded again and a new capture has ended, because a reset that
   asserts near a memory clock edge may disturb stored words,
-- sets ``DONE`` and the error bits to 0, so ``irq_done`` falls,
+- sets ``DONE``, the error bits, ``ACC_SATURATED`` and ``INVERSE_CLIPPED`` to 0,
+  so ``irq_done`` falls,
 - leaves the control registers unchanged.
 
 A core access (marked core in the table) that is pending when the core reset
@@ -539,8 +558,9 @@
   ``ACCESS_LOST``,
 - holds ``reg_ack`` and ``irq_done`` at 0, and ignores ``reg_req``,
 - leaves a capture or a run going, with the configuration taken at its start,
-- leaves ``DONE`` and the error bits set in the core, so ``irq_done`` rises again
-  after the reset if a run has ended.
+- leaves ``DONE``, the error bits, ``ACC_SATURATED`` and ``INVERSE_CLIPPED``
+  set in the core, so ``irq_done`` rises again after the reset if a run has
+  ended.
 
 A core access that was pending when the control reset asserted has taken effect
 in the core if and only if the core had taken it before it saw the reset. The
@@ -591,7 +611,7 @@
 
 After ``ctl_rst_n`` rises, the control side leaves reset at ``ctl_clk`` edge 2 and
 takes a request from edge 3, so the first ``reg_ack`` can come at edge 4. The
-synchronizers of ``STATUS`` bits 0 to 4, 6 and 7 restart with the control reset.
-A ``STATUS`` read acknowledged at edge 4 therefore returns 0 in every bit, even
-where the core holds a 1. A read acknowledged at edge 5 or later returns these
-bits as the core holds them.
+synchronizers of ``STATUS`` bits 0 to 4, 6 and 7, and of bits 8 and 9 (added by
+ECO 1), restart with the control reset. A ``STATUS`` read acknowledged at edge 4
+therefore returns 0 in every bit, even where the core holds a 1. A read
+acknowledged at edge 5 or later returns these bits as the core holds them.
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -199,6 +199,17 @@
 - I = sat(rne(acc_I(a), K), 12),
 - Q = sat(rne(-acc_Q(a), K), 12).
 
+Clipping status
+~~~~~~~~~~~~~~~
+
+ECO 1 adds two sticky bits to ``STATUS`` (Tamegan-ACQ interface manual, section
+STATUS). ``ACC_SATURATED`` is set when sat(., 24) changes the I or Q sum of an
+accumulator write. ``INVERSE_CLIPPED`` is set when sat(., 12) changes a value at
+the inverse transform input or an output of an inverse butterfly stage. Every
+inverse stage halves, so only b' can clip there. A clip in the forward
+transforms sets no bit. Both bits are held in the control bridge on the ungated
+``clk``.
+
 Lag search and detection
 ~~~~~~~~~~~~~~~~~~~~~~~~
 
@@ -349,6 +360,10 @@
      - 651
      - 651
 
+The flip-flops added by ECO 1 (the clipping bits, their synchronizers and the
+clip register of butterfly unit 0) are not on a scan chain, and the counts above
+leave them out.
+
 The longest chain must be at most 1.15 times the shortest. A pattern shifts in
 651 cycles, the length of the ``ctl_clk`` chain. Each chain ends on a flip-flop
 with a reset, so that ``scan_out`` is known once the block leaves reset. A chain
@@ -602,4 +617,4 @@
 The RTL is frozen at commit fd13653, the last commit that changed ``rtl/``.
 Later functional changes are made as ECOs. The RTL and scripts of the frozen
 design are left unchanged, and the change is a patch that the build applies to a
-copy.
+copy. ECO 1 adds the clipping bits of ``STATUS``.
