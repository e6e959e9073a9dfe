--- a/tb/tamegan_acq_tb.sv
+++ b/tb/tamegan_acq_tb.sv
@@ -1,5 +1,9 @@
 `timescale 1ns / 1ps
 
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases/"
+`endif
+
 module tamegan_acq_tb;
 
   localparam logic [9:0] ID = 10'h000;
@@ -44,8 +48,11 @@
   localparam logic [31:0] ACCESS_LOST = 32'h20;
   localparam logic [31:0] SNAPSHOT_VALID = 32'h40;
   localparam logic [31:0] CODES_VALID = 32'h80;
+  localparam logic [31:0] ACC_SATURATED = 32'h100;
+  localparam logic [31:0] INVERSE_CLIPPED = 32'h200;
+  localparam logic [31:0] CLIPPED = ACC_SATURATED | INVERSE_CLIPPED;
   localparam logic [31:0] STICKY = DONE | ERR_ILLEGAL | ERR_BUSY | ACCESS_LOST;
-  localparam logic [31:0] ALL_STATUS = 32'hFF;
+  localparam logic [31:0] ALL_STATUS = 32'h3FF;
 
   localparam int CODE_WORDS = 640;
   localparam int SEGMENT_LIMIT = 7900;
@@ -130,7 +137,7 @@
   logic [31:0] config_words [0:10];
   logic [15:0] sample_beats [0:16383];
   logic [63:0] code_words [0:CODE_WORDS-1];
-  logic [31:0] expect_words [0:35];
+  logic [31:0] expect_words [0:36];
   logic [63:0] window_words [0:1023];
   logic [15:0] drive_beats [0:16383];
   logic [15:0] previous_beats [0:16383];
@@ -331,7 +338,7 @@
       if ((response_data & request_mask) !== (request_expected & request_mask))
         fail($sformatf("%s: STATUS is 0x%02h, expected 0x%02h under mask 0x%02h", request_what, response_data,
                        request_expected & request_mask, request_mask));
-      if (response_data[31:8] != 0)
+      if (response_data[31:10] != 0)
         fail($sformatf("%s: STATUS undefined bits read 0x%08h", request_what, response_data));
       begin
         irq_expected = (response_data & DONE) != 0;
@@ -520,10 +527,10 @@
     previous_codes = code_words;
     previous_length = config_words[0];
     previous_config = config_words;
-    path = {"tests/cases/", name, "/"};
+    path = {`CASE_FOLDER, name, "/"};
     case_name = name;
     if (!vector_ok({path, "config.hex"}, 11) || !vector_ok({path, "codes.hex"}, CODE_WORDS) ||
-        !vector_ok({path, "expect.hex"}, 36))
+        !vector_ok({path, "expect.hex"}, 37))
       stop_run($sformatf("case %s is incomplete", name));
     $readmemh({path, "config.hex"}, config_words);
     $readmemh({path, "codes.hex"}, code_words);
@@ -697,7 +704,7 @@
     write_reg(COMMAND, START);
     ack_cycle = last_ack_cycle;
     start_time = last_ack_time;
-    expect_status(PASS_BUSY | DONE | ERR_ILLEGAL | ERR_BUSY, PASS_BUSY, "STATUS after START");
+    expect_status(PASS_BUSY | DONE | ERR_ILLEGAL | ERR_BUSY | CLIPPED, PASS_BUSY, "STATUS after START");
   endtask
 
   task automatic wait_done(input longint limit, output longint done_cycle);
@@ -713,6 +720,8 @@
 
   task automatic expect_run_end(input string what);
     expect_status(PASS_BUSY | STICKY, DONE, {what, ": STATUS at the end of a run"});
+    if (case_name != "")
+      expect_status(CLIPPED, expect_words[36], {what, ": clipping bits at the end of a run"});
   endtask
 
   task automatic check_segment_cycles(output int value);
@@ -753,7 +762,7 @@
     logic [31:0] high;
     int mismatches;
     int words;
-    path = {"tests/cases/", case_name, select == 2 ? "/acc.hex" : select == 3 ? "/unit0.hex" : "/unit1.hex"};
+    path = {`CASE_FOLDER, case_name, select == 2 ? "/acc.hex" : select == 3 ? "/unit0.hex" : "/unit1.hex"};
     if (!vector_ok(path, 1024)) begin
       fail($sformatf("case %s: memory window %0d not checked", case_name, select));
       return;
@@ -938,7 +947,7 @@
 
     // inverse input clipping
     test_case_run("strong", 1'b0, 1'b1);
-    $readmemh("tests/cases/strong/acc.hex", window_words);
+    $readmemh({`CASE_FOLDER, "strong/acc.hex"}, window_words);
     clipped = 0;
     for (int w = 0; w < 1024; w++) begin
       for (int part = 0; part < 2; part++) begin
@@ -953,10 +962,11 @@
     $display("strong: %0d clipped inverse inputs", clipped);
     if (clipped == 0)
       fail("strong vectors do not clip the inverse transform input");
+    test_stage_clip();
 
     // accumulator saturation over a full pass
     test_case_run("saturate", 1'b1, 1'b1);
-    $readmemh("tests/cases/saturate/acc.hex", window_words);
+    $readmemh({`CASE_FOLDER, "saturate/acc.hex"}, window_words);
     peak = 0;
     saturated = 0;
     for (int w = 0; w < 1024; w++) begin
@@ -974,6 +984,122 @@
     $display("saturate: accumulator peak %0d, %0d saturated words", peak, saturated);
     if (saturated == 0)
       fail($sformatf("saturate vectors reach an accumulator peak of %0d, so 24-bit saturation is not covered", peak));
+    clipped_across_resets();
+  endtask
+
+  // stage_clip clips in a forward transform and in inverse stage 0, not at the inverse input. STATUS is read
+  // back to back through the run, so that one read meets INVERSE_CLIPPED as it sets. The bit must show after
+  // the 7,264 cycles of the segment's transforms and product and before DONE, with irq_done low
+  task automatic test_stage_clip();
+    longint started;
+    longint seen_cycle;
+    logic [31:0] value;
+    logic [31:0] first_seen;
+    int polls;
+
+    load_case("stage_clip");
+    if (!same_codes())
+      load_codes();
+    configure();
+    capture_case(1'b0);
+    start_run(started);
+    first_seen = 32'h0;
+    seen_cycle = 0;
+    polls = 0;
+    do begin
+      expect_status(32'h0, 32'h0, "STATUS read during stage_clip");
+      value = response_data;
+      polls++;
+      if (value & ACC_SATURATED)
+        fail("ACC_SATURATED set during stage_clip");
+      if (first_seen == 0 && (value & INVERSE_CLIPPED)) begin
+        first_seen = value;
+        seen_cycle = clk_cycles;
+      end else if (first_seen != 0 && !(value & INVERSE_CLIPPED)) begin
+        fail("INVERSE_CLIPPED fell during the run");
+      end
+      if (clk_cycles - started > run_limit())
+        stop_run("stage_clip does not end");
+    end while (!(value & DONE));
+    $display("stage_clip: %0d STATUS reads, INVERSE_CLIPPED first read as 0x%03h %0d clk cycles after START",
+             polls, first_seen, seen_cycle - started);
+    if (first_seen == 0 || (first_seen & DONE))
+      fail("INVERSE_CLIPPED was not read ahead of DONE");
+    else if (seen_cycle - started < 7264)
+      fail("INVERSE_CLIPPED was read before the segment could have ended");
+    expect_run_end("stage_clip");
+    check_results("stage_clip");
+    check_window(3);
+    clear_status(DONE);
+
+    // write one to clear
+    write_reg(STATUS, ALL_STATUS & ~INVERSE_CLIPPED);
+    expect_status(CLIPPED, INVERSE_CLIPPED, "INVERSE_CLIPPED after writing the other bits");
+    clear_status(INVERSE_CLIPPED);
+  endtask
+
+  // saturate leaves both clipping bits set
+  task automatic clipped_across_resets();
+    logic [31:0] value;
+    logic [31:0] held;
+    longint started;
+    longint ended;
+    bit acked;
+
+    // control reset alone, with reads from the first cycle after it. a read acknowledged at ctl_clk edge 4 after the
+    // release returns the core bits as 0, and one acknowledged at edge 5 returns them
+    held = CLIPPED | SNAPSHOT_VALID | CODES_VALID;
+    for (int delay = 0; delay < 4; delay++) begin
+      ctl_reset_pulse(RESET_HOLD);
+      wait_ctl(delay);
+      access(1'b0, STATUS, 32'h0, value, acked, 0, 1'b0);
+      if ((value & held) != (delay < 3 ? 32'h0 : held))
+        fail($sformatf("STATUS read %0d ctl_clk cycles after a control reset is 0x%03h", delay, value));
+      if (last_ack_edge - ctl_release_edge != (delay < 3 ? 4 : 5))
+        fail($sformatf("STATUS read %0d ctl_clk cycles after a control reset acknowledged at edge %0d, expected %0d",
+                       delay, last_ack_edge - ctl_release_edge, delay < 3 ? 4 : 5));
+    end
+    expect_status(ALL_STATUS, held, "STATUS after a control reset with both clipping bits set");
+
+    // write one to clear, then read the saturated accumulator words through the window, which sets no bit
+    write_reg(STATUS, ALL_STATUS & ~INVERSE_CLIPPED);
+    expect_status(ALL_STATUS, INVERSE_CLIPPED | SNAPSHOT_VALID | CODES_VALID, "STATUS after clearing ACC_SATURATED");
+    $readmemh({`CASE_FOLDER, "saturate/acc.hex"}, window_words);
+    for (int w = 0; w < 1024; w++) begin
+      if (window_words[w][23:0] == 24'h7F_FFFF || window_words[w][23:0] == 24'h80_0000 ||
+          window_words[w][47:24] == 24'h7F_FFFF || window_words[w][47:24] == 24'h80_0000) begin
+        write_reg(MEM_ADDR, (2 << 12) | w);
+        expect_reg(MEM_DATA_LOW, window_words[w][31:0], $sformatf("saturated accumulator word %0d", w));
+      end
+    end
+    expect_status(CLIPPED, INVERSE_CLIPPED, "STATUS after window reads of saturated accumulator words");
+
+    // constant samples against a replica held still by CODE_RATE 0 (chip 1000 of the saturate codes) add 327,520 to
+    // bin 0 of I in every segment, so 26 segments saturate the accumulator in the last one, against 99 for the
+    // saturate case. the other settings are those of saturate
+    for (int i = 0; i < 16384; i++)
+      drive_beats[i] = 16'hFFFF;
+    configure();
+    write_reg(SEGMENTS, 26);
+    write_reg(CODE_RATE, 32'h0);
+    capture(512 * 27, 1'b1);
+    start_run(started);
+    wait_done(300000, ended);
+    expect_status(PASS_BUSY | STICKY | CLIPPED, DONE | CLIPPED, "STATUS after a constant pass of 26 segments");
+    clear_status(DONE);
+
+    // legal start with both bits set
+    start_run(started);
+    expect_status(CLIPPED, 32'h0, "clipping bits after a legal start with both set");
+    wait_done(300000, ended);
+    expect_status(PASS_BUSY | STICKY | CLIPPED, DONE | CLIPPED, "STATUS after a second constant pass");
+    clear_status(DONE);
+
+    // core reset alone, with both bits set
+    rst_n = 1'b0;
+    #(RESET_HOLD);
+    rst_n = 1'b1;
+    expect_status(ALL_STATUS, 32'h0, "STATUS after a core reset with both clipping bits set");
   endtask
 
   task automatic test_doppler();
@@ -1562,7 +1688,11 @@
     longint started;
     longint ended;
     int segment_cycles;
+    logic [31:0] status;
+    logic [31:0] clipped;
 
+    // no case holds these settings, so the clipping bits of the second run are held to those of the first
+    case_name = "";
     write_reg(SEGMENTS, 1);
     write_reg(PASSES, 2);
     write_reg(CARRIER_STEP, 32'h0);
@@ -1572,6 +1702,8 @@
     start_run(started);
     wait_done(100000, ended);
     expect_run_end("two single-segment passes");
+    read_reg(STATUS, status);
+    clipped = status & CLIPPED;
     save_results();
     for (int k = 0; k < 4; k++)
       if (saved_results[4 + k] !== saved_results[k])
@@ -1598,6 +1730,7 @@
     start_run(started);
     wait_done(100000, ended);
     expect_run_end("one single-segment pass after an ABORT");
+    expect_status(CLIPPED, clipped, "one single-segment pass after an ABORT: clipping bits of the two passes");
     expect_saved_results("one single-segment pass after an ABORT");
     clear_status(DONE);
   endtask
