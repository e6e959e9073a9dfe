`timescale 1ns / 1ps

module acq_stream_tb;

  localparam int WIPE_CASES = 5;
  localparam int REPLICA_CASES = 5;

  logic        clk;
  logic        rst_n;

  logic [15:0] smp_data;
  logic        smp_valid;
  logic        capture_arm;
  logic        capture_abort;
  logic [16:0] capture_length;
  logic        capture_done;
  logic [16:0] snapshot_length;
  logic [20:0] input_power;
  logic        snap_read_valid;
  logic [11:0] snap_read_addr;
  logic        win_snap_req;
  logic [11:0] win_addr;
  logic        win_snap_valid;
  logic [63:0] snap_read_data;

  logic        unit_abort;
  logic        pass_start;
  logic        load_start;
  logic [6:0]  load_segment;
  logic [31:0] pass_carrier;
  logic        wipe_done;
  logic        wipe0_valid;
  logic [9:0]  wipe0_addr;
  logic [23:0] wipe0_data;
  logic        wipe1_valid;
  logic [9:0]  wipe1_addr;
  logic [23:0] wipe1_data;

  logic [31:0] code_rate;
  logic [13:0] code_start_chip;
  logic [31:0] code_start_fraction;
  logic [7:0]  code_signs;
  logic        replica_done;
  logic        code_write;
  logic [9:0]  code_addr;
  logic [63:0] code_data;
  logic        win_code_req;
  logic        win_code_valid;
  logic [63:0] code_row;
  logic        replica0_valid;
  logic [9:0]  replica0_addr;
  logic [23:0] replica0_data;
  logic        replica1_valid;
  logic [9:0]  replica1_addr;
  logic [23:0] replica1_data;

  logic [15:0] beats [16384];
  logic [31:0] wipe_cases [2 * WIPE_CASES];
  logic [47:0] wipe_expect [512 * WIPE_CASES];
  logic [63:0] short_data [3 + 63];
  logic [63:0] codes [640];
  logic [31:0] replica_cases [5 * REPLICA_CASES];
  logic [23:0] replica_expect [512 * 9];

  string       vectors;
  int          passed;
  int          failed;
  int          seen;
  int          replica_base;

  acq_capture u_capture (
    .clk             (clk),
    .snap0_clk       (clk),
    .snap1_clk       (clk),
    .rst_n           (rst_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .capture_arm     (capture_arm),
    .capture_abort   (capture_abort),
    .capture_length  (capture_length),
    .done            (capture_done),
    .snapshot_length (snapshot_length),
    .input_power     (input_power),
    .snap_read_valid (snap_read_valid),
    .snap_read_addr  (snap_read_addr),
    .win_snap_req    (win_snap_req),
    .win_addr        (win_addr),
    .win_snap_valid  (win_snap_valid),
    .snap_read_data  (snap_read_data)
  );

  acq_wipeoff u_wipeoff (
    .clk             (clk),
    .rst_n           (rst_n),
    .unit_abort      (unit_abort),
    .load_start      (load_start),
    .load_segment    (load_segment),
    .pass_carrier    (pass_carrier),
    .load_done       (wipe_done),
    .snap_read_valid (snap_read_valid),
    .snap_read_addr  (snap_read_addr),
    .snap_read_data  (snap_read_data),
    .load0_valid     (wipe0_valid),
    .load0_addr      (wipe0_addr),
    .load0_data      (wipe0_data),
    .load1_valid     (wipe1_valid),
    .load1_addr      (wipe1_addr),
    .load1_data      (wipe1_data)
  );

  acq_replica u_replica (
    .clk                 (clk),
    .code_clk            (clk),
    .rst_n               (rst_n),
    .unit_abort          (unit_abort),
    .pass_start          (pass_start),
    .load_start          (load_start),
    .code_rate           (code_rate),
    .code_start_chip     (code_start_chip),
    .code_start_fraction (code_start_fraction),
    .code_signs          (code_signs),
    .load_done           (replica_done),
    .code_write          (code_write),
    .code_addr           (code_addr),
    .code_data           (code_data),
    .win_code_req        (win_code_req),
    .win_addr            (win_addr[9:0]),
    .win_code_valid      (win_code_valid),
    .code_row            (code_row),
    .load0_valid         (replica0_valid),
    .load0_addr          (replica0_addr),
    .load0_data          (replica0_data),
    .load1_valid         (replica1_valid),
    .load1_addr          (replica1_addr),
    .load1_data          (replica1_data)
  );

  initial begin
    clk = 1'b0;
    forever #5.882 clk = ~clk;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_arm(input int length);
    capture_length = 17'(length);
    capture_arm = 1'b1;
    cycles(1);
    capture_arm = 1'b0;
  endtask

  task automatic feed_beats(input int count, input bit gaps);
    int index;
    index = 0;
    while (index < count) begin
      if (gaps && $urandom_range(3) == 0) begin
        smp_valid = 1'b0;
        smp_data = 16'($urandom);
      end else begin
        smp_valid = 1'b1;
        smp_data = beats[index];
        index++;
      end
      cycles(1);
    end
    smp_valid = 1'b0;
  endtask

  task automatic wait_capture_done(output bit seen_done);
    seen_done = 1'b0;
    for (int i = 0; i < 20 && !seen_done; i++) begin
      if (capture_done) begin
        seen_done = 1'b1;
      end
      cycles(1);
    end
  endtask

  task automatic read_snapshot_word(input int word, output logic [63:0] data);
    int wait_count;
    win_addr = 12'(word);
    win_snap_req = 1'b1;
    cycles(1);
    win_snap_req = 1'b0;
    win_addr = 12'd0;
    wait_count = 0;
    while (!win_snap_valid && wait_count < 10) begin
      cycles(1);
      wait_count++;
    end
    check(wait_count == 3, $sformatf("snapshot window latency %0d", wait_count));
    data = snap_read_data;
  endtask

  task automatic read_code_word(input int word, output logic [63:0] data);
    int wait_count;
    win_addr = 12'(word);
    win_code_req = 1'b1;
    cycles(1);
    win_code_req = 1'b0;
    win_addr = 12'd0;
    wait_count = 0;
    while (!win_code_valid && wait_count < 10) begin
      cycles(1);
      wait_count++;
    end
    check(wait_count == 2, $sformatf("code window latency %0d", wait_count));
    data = code_row;
  endtask

  task automatic wipe_segment(input int case_index);
    int count;
    int timeout;
    load_segment = 7'(wipe_cases[2 * case_index]);
    pass_carrier = wipe_cases[2 * case_index + 1];
    load_start = 1'b1;
    cycles(1);
    load_start = 1'b0;
    count = 0;
    timeout = 0;
    while (!wipe_done && timeout < 2000) begin
      if (wipe0_valid) begin
        check(wipe0_addr == 10'(count) && wipe1_addr == 10'(count + 512) && wipe1_valid,
              $sformatf("wipe-off case %0d beat %0d addresses %0d %0d", case_index, count, wipe0_addr, wipe1_addr));
        check({wipe1_data, wipe0_data} == wipe_expect[512 * case_index + count],
              $sformatf("wipe-off case %0d point %0d: %h %h, model %h", case_index, count, wipe1_data, wipe0_data, wipe_expect[512 * case_index + count]));
        count++;
      end
      cycles(1);
      timeout++;
    end
    check(count == 512, $sformatf("wipe-off case %0d gave %0d beats", case_index, count));
    check(timeout < 540, $sformatf("wipe-off case %0d took %0d cycles", case_index, timeout));
  endtask

  task automatic replica_pass(input int case_index, input bit together, input int abort_at);
    int segments;
    int count;
    int timeout;
    int total;
    code_start_chip = 14'(replica_cases[5 * case_index]);
    code_start_fraction = replica_cases[5 * case_index + 1];
    code_rate = replica_cases[5 * case_index + 2];
    code_signs = 8'(replica_cases[5 * case_index + 3]);
    segments = int'(replica_cases[5 * case_index + 4]);
    pass_start = 1'b1;
    load_start = together;
    cycles(1);
    pass_start = 1'b0;
    load_start = 1'b0;
    total = 0;
    for (int k = 0; k < segments; k++) begin
      if (k > 0 || !together) begin
        cycles(3 + k);
        load_start = 1'b1;
        cycles(1);
        load_start = 1'b0;
      end
      count = 0;
      timeout = 0;
      while (!replica_done && timeout < 2000) begin
        if (abort_at >= 0 && count == abort_at) begin
          unit_abort = 1'b1;
          cycles(1);
          unit_abort = 1'b0;
          cycles(600);
          check(!replica0_valid && !replica_done, "replica stops at unit abort");
          return;
        end
        if (replica0_valid) begin
          check(replica0_addr == 10'(count) && replica1_addr == 10'(count + 512) && replica1_valid && replica1_data == 24'd0,
                $sformatf("replica case %0d beat %0d addresses %0d %0d", case_index, count, replica0_addr, replica1_addr));
          check(replica0_data == replica_expect[replica_base + 512 * k + count],
                $sformatf("replica case %0d sample %0d: %h, model %h", case_index, 512 * k + count, replica0_data, replica_expect[replica_base + 512 * k + count]));
          count++;
        end
        cycles(1);
        timeout++;
      end
      check(count == 512, $sformatf("replica case %0d segment %0d gave %0d beats", case_index, k, count));
      total += count;
    end
    replica_base += total;
  endtask

  initial begin
    logic [63:0] word;
    bit          seen_done;

    passed = 0;
    failed = 0;
    replica_base = 0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/rtl_b/vectors";
    end
    $readmemh({vectors, "/wipe_beats.hex"}, beats);
    $readmemh({vectors, "/wipe_cases.hex"}, wipe_cases);
    $readmemh({vectors, "/wipe_expect.hex"}, wipe_expect);
    $readmemh({vectors, "/wipe_short.hex"}, short_data);
    $readmemh({vectors, "/replica_codes.hex"}, codes);
    $readmemh({vectors, "/replica_cases.hex"}, replica_cases);
    $readmemh({vectors, "/replica_expect.hex"}, replica_expect);

    rst_n = 1'b0;
    smp_data = 16'd0;
    smp_valid = 1'b0;
    capture_arm = 1'b0;
    capture_abort = 1'b0;
    capture_length = 17'd0;
    win_snap_req = 1'b0;
    win_addr = 12'd0;
    unit_abort = 1'b0;
    pass_start = 1'b0;
    load_start = 1'b0;
    load_segment = 7'd0;
    pass_carrier = 32'd0;
    code_rate = 32'd0;
    code_start_chip = 14'd0;
    code_start_fraction = 32'd0;
    code_signs = 8'd0;
    code_write = 1'b0;
    code_addr = 10'd0;
    code_data = 64'd0;
    win_code_req = 1'b0;
    cycles(5);
    rst_n = 1'b1;
    cycles(5);

    // full snapshot, beats before the arming ignored
    smp_valid = 1'b1;
    smp_data = 16'hFFFF;
    cycles(3);
    pulse_arm(65536);
    feed_beats(16384, 1'b1);
    wait_capture_done(seen_done);
    check(seen_done, "capture of 65536 samples ends");
    check(snapshot_length == 17'd65536, $sformatf("snapshot length %0d", snapshot_length));
    check(input_power == 21'(short_data[2]), $sformatf("input power %0d, model %0d", input_power, short_data[2]));
    read_snapshot_word(0, word);
    check(word[15:0] == beats[0] && word[63:48] == beats[3], $sformatf("snapshot word 0 %h", word));
    read_snapshot_word(4095, word);
    check(word == {beats[16383], beats[16382], beats[16381], beats[16380]}, $sformatf("snapshot word 4095 %h", word));
    read_snapshot_word(2048, word);
    check(word == {beats[8195], beats[8194], beats[8193], beats[8192]}, $sformatf("snapshot word 2048 %h", word));

    // wipe-off segments
    for (int c = 0; c < WIPE_CASES; c++) begin
      wipe_segment(c);
      cycles(7);
    end

    // abort mid-segment, then a segment runs as usual
    load_segment = 7'd3;
    load_start = 1'b1;
    cycles(1);
    load_start = 1'b0;
    cycles(100);
    unit_abort = 1'b1;
    cycles(1);
    unit_abort = 1'b0;
    cycles(3);
    check(!wipe0_valid, "wipe-off stops at unit abort");
    wipe_segment(1);

    // aborted capture keeps no length
    pulse_arm(4000);
    feed_beats(200, 1'b0);
    capture_abort = 1'b1;
    cycles(1);
    capture_abort = 1'b0;
    feed_beats(900, 1'b0);
    wait_capture_done(seen_done);
    check(!seen_done && snapshot_length == 17'd0 && input_power == 21'd0, "aborted capture");

    // short capture with a partial last word
    pulse_arm(int'(short_data[0]));
    feed_beats(260, 1'b1);
    cycles(30);
    check(snapshot_length == 17'(short_data[0]), $sformatf("short snapshot length %0d", snapshot_length));
    check(input_power == 21'(short_data[1]), $sformatf("short input power %0d, model %0d", input_power, short_data[1]));
    for (int w = 0; w < 63; w++) begin
      read_snapshot_word(w, word);
      check(word == short_data[3 + w], $sformatf("short snapshot word %0d %h, model %h", w, word, short_data[3 + w]));
    end
    read_snapshot_word(63, word);
    check(word == {beats[255], beats[254], beats[253], beats[252]}, "word past a short capture unchanged");

    // code memory
    for (int w = 0; w < 640; w++) begin
      code_addr = 10'(w);
      code_data = codes[w];
      code_write = 1'b1;
      cycles(1);
      code_write = 1'b0;
      code_addr = 10'd0;
      code_data = 64'd0;
      cycles(w % 3);
    end
    cycles(4);
    for (int w = 0; w < 640; w += 37) begin
      read_code_word(w, word);
      check(word == codes[w], $sformatf("code word %0d %h", w, word));
    end
    read_code_word(639, word);
    check(word == codes[639], "code word 639");

    // replica passes
    replica_pass(0, 1'b1, -1);
    replica_pass(1, 1'b0, -1);
    replica_pass(2, 1'b1, -1);
    replica_pass(3, 1'b0, -1);
    replica_pass(4, 1'b0, 100);
    replica_base = 0;
    replica_pass(0, 1'b0, -1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
