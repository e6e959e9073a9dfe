--- a/design.json
+++ b/design.json
@@ -1,25 +1,25 @@
 {
   "top": "tamegan_acq",
   "files": [
-    "rtl/sync_cell.sv",
-    "rtl/reset_sync.sv",
-    "rtl/clock_gate.sv",
-    "rtl/sram_1p_2048x64.sv",
-    "rtl/sram_1p_1024x64.sv",
-    "rtl/sram_2p_512x32.sv",
-    "rtl/acq_regs.sv",
-    "rtl/acq_bridge.sv",
-    "rtl/acq_sequencer.sv",
-    "rtl/acq_capture.sv",
-    "rtl/acq_wipeoff.sv",
-    "rtl/acq_altboc.sv",
-    "rtl/acq_replica.sv",
-    "rtl/acq_twiddle.sv",
-    "rtl/acq_multiply_add.sv",
-    "rtl/acq_butterfly.sv",
-    "rtl/acq_product.sv",
-    "rtl/acq_peak.sv",
-    "rtl/tamegan_acq.sv"
+    "build/eco1/source/rtl/sync_cell.sv",
+    "build/eco1/source/rtl/reset_sync.sv",
+    "build/eco1/source/rtl/clock_gate.sv",
+    "build/eco1/source/rtl/sram_1p_2048x64.sv",
+    "build/eco1/source/rtl/sram_1p_1024x64.sv",
+    "build/eco1/source/rtl/sram_2p_512x32.sv",
+    "build/eco1/source/rtl/acq_regs.sv",
+    "build/eco1/source/rtl/acq_bridge.sv",
+    "build/eco1/source/rtl/acq_sequencer.sv",
+    "build/eco1/source/rtl/acq_capture.sv",
+    "build/eco1/source/rtl/acq_wipeoff.sv",
+    "build/eco1/source/rtl/acq_altboc.sv",
+    "build/eco1/source/rtl/acq_replica.sv",
+    "build/eco1/source/rtl/acq_twiddle.sv",
+    "build/eco1/source/rtl/acq_multiply_add.sv",
+    "build/eco1/source/rtl/acq_butterfly.sv",
+    "build/eco1/source/rtl/acq_product.sv",
+    "build/eco1/source/rtl/acq_peak.sv",
+    "build/eco1/source/rtl/tamegan_acq.sv"
   ],
   "inc": [],
   "clocks": [
@@ -49,12 +49,15 @@
   "bench": {
     "top": "tamegan_acq_tb",
     "files": [
-      "tb/tamegan_acq_tb.sv"
+      "build/eco1/source/tb/tamegan_acq_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco1/source/tests/cases"
     ],
+    "defines": {
+      "CASE_FOLDER": "\"build/eco1/source/tests/cases/\""
+    },
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
@@ -72,8 +75,8 @@
       "+test=ctl_reset +seed=12"
     ]
   },
-  "spec": "doc/specification.rst",
-  "model": "model/tamegan_model.py",
+  "spec": "build/eco1/source/doc/specification.rst",
+  "model": "build/eco1/source/model/tamegan_model.py",
   "macros": [
     "RM_IHPSG13_1P_2048x64_c2_bm_bist",
     "RM_IHPSG13_1P_1024x64_c2_bm_bist",
@@ -83,7 +86,7 @@
   "flow": {
     "config": "flow/config.mk",
     "sdc": [
-      "flow/constraints/func.sdc"
+      "build/eco1/source/flow/constraints/func.sdc"
     ]
   },
   "goal": {
