--- a/rtl/acq_bridge.sv
+++ b/rtl/acq_bridge.sv
@@ -31,6 +31,8 @@
   output logic        err_busy,
   output logic        snapshot_valid,
   output logic        codes_valid,
+  output logic        acc_saturated,
+  output logic        inverse_clipped,
 
   output logic        capture_arm,
   output logic        capture_abort,
@@ -60,6 +62,9 @@
   input  logic [31:0] result_total_power,
   input  logic        run_done,
   input  logic [15:0] segment_cycles,
+  input  logic        acc_clip,
+  input  logic        drain_clip,
+  input  logic        inverse_clip,
 
   output logic        code_write,
   output logic [11:0] win_addr,
@@ -384,6 +389,8 @@
       err_busy <= 1'b0;
       snapshot_valid <= 1'b0;
       codes_valid <= 1'b0;
+      acc_saturated <= 1'b0;
+      inverse_clipped <= 1'b0;
       capture_arm <= 1'b0;
       capture_abort <= 1'b0;
       run_start <= 1'b0;
@@ -420,6 +427,8 @@
           done <= 1'b1;
         end else begin
           pass_busy <= 1'b1;
+          acc_saturated <= 1'b0;
+          inverse_clipped <= 1'b0;
         end
       end
 
@@ -427,6 +436,8 @@
         done <= done && !access_data[2];
         err_illegal <= err_illegal && !access_data[3];
         err_busy <= err_busy && !access_data[4];
+        acc_saturated <= acc_saturated && !access_data[8];
+        inverse_clipped <= inverse_clipped && !access_data[9];
       end
 
       if (state == CORE_EXECUTE && access_code) begin
@@ -450,6 +461,15 @@
         pass_busy <= 1'b0;
         done <= 1'b1;
       end
+
+      // a clip in the cycle of a clear leaves the bit set
+      if (acc_clip) begin
+        acc_saturated <= 1'b1;
+      end
+
+      if (drain_clip || inverse_clip) begin
+        inverse_clipped <= 1'b1;
+      end
     end
   end
 
--- a/rtl/acq_butterfly.sv
+++ b/rtl/acq_butterfly.sv
@@ -16,7 +16,8 @@
   input  logic        read_valid,
   input  logic [9:0]  read_addr,
   output logic [23:0] read_data,
-  output logic        read_data_valid
+  output logic        read_data_valid,
+  output logic        inverse_clip
 );
 
   localparam logic [9:0] FIRST_WRITE_COUNT = 10'd7;
@@ -86,6 +87,7 @@
   logic [23:0] upper_5;
   logic [23:0] upper_6;
   logic [23:0] lower_6;
+  logic        lower_clip_6;
   logic [12:0] sum_round_i;
   logic [12:0] sum_round_q;
 
@@ -129,6 +131,10 @@
     return value[13] ? 12'h800 : 12'h7ff;
   endfunction
 
+  function automatic logic clips_12(input logic [13:0] value);
+    return value[13:11] != 3'b000 && value[13:11] != 3'b111;
+  endfunction
+
   function automatic logic [13:0] round_product(input logic [23:0] value, input logic halve);
     logic [13:0] kept;
     logic        up;
@@ -388,6 +394,10 @@
   always_ff @(posedge clk) begin
     upper_6 <= upper_5;
     lower_6 <= {saturate_12(product_round_q), saturate_12(product_round_i)};
+    lower_clip_6 <= clips_12(product_round_i) | clips_12(product_round_q);
   end
 
+  // a' of a halving stage cannot clip, and every inverse stage halves
+  assign inverse_clip = write_issue & inverse & lower_clip_6;
+
 endmodule
--- a/rtl/acq_product.sv
+++ b/rtl/acq_product.sv
@@ -19,7 +19,9 @@
   input  logic        win_acc_req,
   input  logic [11:0] win_addr,
   output logic        win_acc_valid,
-  output logic [63:0] win_acc_data
+  output logic [63:0] win_acc_data,
+  output logic        acc_clip,
+  output logic        drain_clip
 );
 
   logic        product_running;
@@ -92,6 +94,10 @@
     return value[13] ? 12'h800 : 12'h7ff;
   endfunction
 
+  function automatic logic clips_12(input logic [13:0] value);
+    return value[13:11] != 3'b000 && value[13:11] != 3'b111;
+  endfunction
+
   function automatic logic [22:0] round_quarter(input logic [24:0] value);
     return value[24:2] + {22'd0, value[1] & (value[0] | value[2])};
   endfunction
@@ -296,6 +302,7 @@
   assign addend_q = first ? 24'd0 : acc_value[47:24];
   assign total_i = {addend_i[23], addend_i} + {{2{rounded_i[22]}}, rounded_i};
   assign total_q = {addend_q[23], addend_q} + {{2{rounded_q[22]}}, rounded_q};
+  assign acc_clip = product_write_slot & ((total_i[24] ^ total_i[23]) | (total_q[24] ^ total_q[23]));
 
   // inverse transform input
   assign below_mask = 14'h3fff >> (4'd15 - shift);
@@ -312,5 +319,6 @@
   // the q component leaves negated: -(q + up) is ~q + !up
   assign scaled_i = {quotient_i[12], quotient_i} + {13'd0, round_up_i};
   assign scaled_q = {~quotient_q[12], ~quotient_q} + {13'd0, ~round_up_q};
+  assign drain_clip = drain_stage[3] & (clips_12(scaled_i) | clips_12(scaled_q));
 
 endmodule
--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -40,7 +40,9 @@
   input  logic        err_illegal,
   input  logic        err_busy,
   input  logic        snapshot_valid,
-  input  logic        codes_valid
+  input  logic        codes_valid,
+  input  logic        acc_saturated,
+  input  logic        inverse_clipped
 );
 
   localparam logic [2:0] PORT_IDLE = 3'd0;
@@ -60,7 +62,7 @@
   logic        ack_sync;
   logic        ready_sync;
   logic        core_alive;
-  logic [7:0]  status;
+  logic [9:0]  status;
   logic        capture_busy_sync;
   logic        pass_busy_sync;
   logic        done_sync;
@@ -68,6 +70,8 @@
   logic        err_busy_sync;
   logic        snapshot_valid_sync;
   logic        codes_valid_sync;
+  logic        acc_saturated_sync;
+  logic        inverse_clipped_sync;
 
   logic        core_write_address;
   logic        core_read_address;
@@ -166,8 +170,22 @@
     .q     (codes_valid_sync)
   );
 
-  assign status = {codes_valid_sync, snapshot_valid_sync, access_lost, err_busy_sync,
-                   err_illegal_sync, done_sync, pass_busy_sync, capture_busy_sync};
+  sync_cell u_acc_saturated_sync (
+    .clk   (ctl_clk),
+    .rst_n (ctl_rst_n),
+    .d     (acc_saturated),
+    .q     (acc_saturated_sync)
+  );
+
+  sync_cell u_inverse_clipped_sync (
+    .clk   (ctl_clk),
+    .rst_n (ctl_rst_n),
+    .d     (inverse_clipped),
+    .q     (inverse_clipped_sync)
+  );
+
+  assign status = {inverse_clipped_sync, acc_saturated_sync, codes_valid_sync, snapshot_valid_sync, access_lost,
+                   err_busy_sync, err_illegal_sync, done_sync, pass_busy_sync, capture_busy_sync};
 
   // accesses served by the core
   assign core_write_address = reg_addr == 10'h001 || reg_addr == 10'h002 || reg_addr == 10'h022;
@@ -260,7 +278,7 @@
   always_comb begin
     case (reg_addr)
       10'h000: read_value = BLOCK_ID;
-      10'h002: read_value = {24'd0, status};
+      10'h002: read_value = {22'd0, status};
       10'h010: read_value = {15'd0, capture_length};
       10'h011: read_value = {25'd0, segments};
       10'h012: read_value = {28'd0, passes};
--- a/rtl/tamegan_acq.sv
+++ b/rtl/tamegan_acq.sv
@@ -84,6 +84,8 @@
   logic        err_busy;
   logic        snapshot_valid;
   logic        codes_valid;
+  logic        acc_saturated;
+  logic        inverse_clipped;
 
   // bridge to units
   logic        capture_arm;
@@ -153,6 +155,11 @@
   logic [23:0] search_second_power;
   logic [31:0] search_total_power;
 
+  // clipping reports
+  logic        acc_clip;
+  logic        drain_clip;
+  logic        inverse_clip;
+
   // snapshot, load lanes and read ports
   logic        snap_read_valid;
   logic [11:0] snap_read_addr;
@@ -373,7 +380,9 @@
     .err_illegal                (err_illegal),
     .err_busy                   (err_busy),
     .snapshot_valid             (snapshot_valid),
-    .codes_valid                (codes_valid)
+    .codes_valid                (codes_valid),
+    .acc_saturated              (acc_saturated),
+    .inverse_clipped            (inverse_clipped)
   );
 
   // core domain
@@ -409,6 +418,8 @@
     .err_busy                (err_busy),
     .snapshot_valid          (snapshot_valid),
     .codes_valid             (codes_valid),
+    .acc_saturated           (acc_saturated),
+    .inverse_clipped         (inverse_clipped),
     .capture_arm             (capture_arm),
     .capture_abort           (capture_abort),
     .capture_done            (capture_done),
@@ -436,6 +447,9 @@
     .result_total_power      (result_total_power),
     .run_done                (run_done),
     .segment_cycles          (segment_cycles),
+    .acc_clip                (acc_clip),
+    .drain_clip              (drain_clip),
+    .inverse_clip            (inverse_clip),
     .code_write              (code_write),
     .win_addr                (win_addr),
     .win_snap_req            (win_snap_req),
@@ -606,7 +620,8 @@
     .read_valid        (unit0_read_valid),
     .read_addr         (unit0_read_addr),
     .read_data         (unit0_read_data),
-    .read_data_valid   (unit0_read_data_valid)
+    .read_data_valid   (unit0_read_data_valid),
+    .inverse_clip      (inverse_clip)
   );
 
   acq_butterfly u_unit1 (
@@ -627,7 +642,8 @@
     .read_valid        (unit1_read_valid),
     .read_addr         (unit1_read_addr),
     .read_data         (unit1_read_data),
-    .read_data_valid   (unit1_read_data_valid)
+    .read_data_valid   (unit1_read_data_valid),
+    .inverse_clip      ()
   );
 
   acq_product u_product (
@@ -651,7 +667,9 @@
     .win_acc_req     (win_acc_req),
     .win_addr        (win_addr),
     .win_acc_valid   (win_acc_valid),
-    .win_acc_data    (win_acc_data)
+    .win_acc_data    (win_acc_data),
+    .acc_clip        (acc_clip),
+    .drain_clip      (drain_clip)
   );
 
   acq_peak u_peak (
