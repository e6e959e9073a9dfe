--- a/flow/constraints/func.sdc
+++ b/flow/constraints/func.sdc
@@ -62,10 +62,12 @@
 
 # core to control side
 # acknowledge, ready and status bits reach the control side only through the
-# sync_cell synchronizers of acq_regs
+# sync_cell synchronizers of acq_regs. The clipping bits added by ECO 1 are
+# sticky flops of the bridge with a sync_cell each, so they are bounded the
+# same way
 set status [get_pins {u_bridge.core_ack*/CLK u_bridge.core_ready*/CLK u_bridge.capture_busy*/CLK
   u_bridge.pass_busy*/CLK u_bridge.done*/CLK u_bridge.err_*/CLK u_bridge.snapshot_valid*/CLK
-  u_bridge.codes_valid*/CLK}]
+  u_bridge.codes_valid*/CLK u_bridge.acc_saturated*/CLK u_bridge.inverse_clipped*/CLK}]
 set status_sync [get_pins u_regs.u_*_sync.stage1*/D]
 set_max_delay $core_period -ignore_clock_latency -from $status -to $status_sync
 set_false_path -hold -from $status -to $status_sync
--- a/flow/constraints/shift.sdc
+++ b/flow/constraints/shift.sdc
@@ -66,10 +66,12 @@
 
 # core to control side
 # acknowledge, ready and status bits reach the control side only through the
-# sync_cell synchronizers of acq_regs
+# sync_cell synchronizers of acq_regs. The clipping bits added by ECO 1 are
+# sticky flops of the bridge with a sync_cell each, so they are bounded the
+# same way
 set status [get_pins {u_bridge.core_ack*/CLK u_bridge.core_ready*/CLK u_bridge.capture_busy*/CLK
   u_bridge.pass_busy*/CLK u_bridge.done*/CLK u_bridge.err_*/CLK u_bridge.snapshot_valid*/CLK
-  u_bridge.codes_valid*/CLK}]
+  u_bridge.codes_valid*/CLK u_bridge.acc_saturated*/CLK u_bridge.inverse_clipped*/CLK}]
 set status_sync [get_pins u_regs.u_*_sync.stage1*/D]
 set_max_delay $core_period -ignore_clock_latency -from $status -to $status_sync
 set_false_path -hold -from $status -to $status_sync
