`timescale 1ns / 1ps

module acq_sequencer_tb;

  localparam logic [31:0] CARRIER_START = 32'h9e3779b9;
  localparam logic [31:0] CARRIER_STEP = 32'h7f4a7c15;

  logic        clk;
  logic        rst_n;
  logic        gate_open;
  logic        unit_clk;
  logic        pass_active_last;

  logic        run_start;
  logic        run_abort;
  logic [6:0]  cfg_segments;
  logic [3:0]  cfg_passes;
  logic [3:0]  cfg_acc_shift;
  logic [15:0] cfg_threshold;
  logic [20:0] input_power;
  logic        pass_active;
  logic        run_busy;
  logic        run_done;
  logic [15:0] segment_cycles;
  logic        result_valid;
  logic [2:0]  result_pass;
  logic [8:0]  result_top_lag;
  logic [8:0]  result_second_lag;
  logic        result_detect;
  logic [23:0] result_top_power;
  logic [23:0] result_second_power;
  logic [31:0] result_total_power;

  logic        unit_abort;
  logic        pass_start;
  logic [31:0] pass_carrier;
  logic        load_start;
  logic [6:0]  load_segment;
  logic        wipeoff_load_done;
  logic        replica_load_done;
  logic        unit0_transform_start;
  logic        unit1_transform_start;
  logic        transform_inverse;
  logic        unit0_transform_done;
  logic        unit1_transform_done;
  logic        product_start;
  logic        product_first;
  logic        product_done;
  logic        drain_start;
  logic        drain_done;
  logic        search_start;
  logic        search_done;
  logic [8:0]  search_top_lag;
  logic [8:0]  search_second_lag;
  logic        search_detect;
  logic [23:0] search_top_power;
  logic [23:0] search_second_power;
  logic [31:0] search_total_power;

  logic        wipeoff_valid;
  logic [9:0]  wipeoff_addr0;
  logic [23:0] wipeoff_data0;
  logic [9:0]  wipeoff_addr1;
  logic [23:0] wipeoff_data1;
  logic        replica_valid;
  logic [9:0]  replica_addr0;
  logic [23:0] replica_data0;
  logic [9:0]  replica_addr1;
  logic [23:0] replica_data1;
  logic        drain_valid;
  logic [9:0]  drain_addr;
  logic [23:0] drain_data;

  logic        product_read_valid;
  logic [9:0]  product_read_addr;
  logic        peak_read_valid;
  logic [9:0]  peak_read_addr;
  logic [23:0] unit0_read_data;
  logic        unit0_read_data_valid;
  logic [23:0] unit1_read_data;
  logic        unit1_read_data_valid;

  logic [23:0] samples [1024];
  logic [23:0] replica [1024];
  logic [31:0] expected [48];
  logic [31:0] config_words [5];

  string       vectors;
  int          passed;
  int          failed;
  int          cycle;
  int          pass_count;
  int          result_count;
  int          result_errors;
  int          done_count;
  int          carrier_errors;
  int          gate_errors;
  int          active_cycles;
  int          done_cycle;
  int          fall_cycle;
  int          segment_start;
  int          segment_longest;
  int          segment_open;

  // clock gate behaviour, as the kit cell latches the enable while the clock is low
  always_latch begin
    if (!clk) begin
      gate_open = pass_active;
    end
  end

  assign unit_clk = clk & gate_open;

  acq_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .run_start             (run_start),
    .run_abort             (run_abort),
    .cfg_segments          (cfg_segments),
    .cfg_passes            (cfg_passes),
    .cfg_carrier_start     (CARRIER_START),
    .cfg_carrier_step      (CARRIER_STEP),
    .pass_active           (pass_active),
    .run_busy              (run_busy),
    .run_done              (run_done),
    .segment_cycles        (segment_cycles),
    .result_valid          (result_valid),
    .result_pass           (result_pass),
    .result_top_lag        (result_top_lag),
    .result_second_lag     (result_second_lag),
    .result_detect         (result_detect),
    .result_top_power      (result_top_power),
    .result_second_power   (result_second_power),
    .result_total_power    (result_total_power),
    .unit_abort            (unit_abort),
    .pass_start            (pass_start),
    .pass_carrier          (pass_carrier),
    .load_start            (load_start),
    .load_segment          (load_segment),
    .wipeoff_load_done     (wipeoff_load_done),
    .replica_load_done     (replica_load_done),
    .unit0_transform_start (unit0_transform_start),
    .unit1_transform_start (unit1_transform_start),
    .transform_inverse     (transform_inverse),
    .unit0_transform_done  (unit0_transform_done),
    .unit1_transform_done  (unit1_transform_done),
    .product_start         (product_start),
    .product_first         (product_first),
    .product_done          (product_done),
    .drain_start           (drain_start),
    .drain_done            (drain_done),
    .search_start          (search_start),
    .search_done           (search_done),
    .search_top_lag        (search_top_lag),
    .search_second_lag     (search_second_lag),
    .search_detect         (search_detect),
    .search_top_power      (search_top_power),
    .search_second_power   (search_second_power),
    .search_total_power    (search_total_power)
  );

  acq_butterfly u_unit0 (
    .clk               (unit_clk),
    .bank_a_clk        (unit_clk),
    .bank_b_clk        (unit_clk),
    .rst_n             (rst_n),
    .unit_abort        (unit_abort),
    .load0_valid       (wipeoff_valid | drain_valid),
    .load0_addr        (wipeoff_addr0 | drain_addr),
    .load0_data        (wipeoff_data0 | drain_data),
    .load1_valid       (wipeoff_valid),
    .load1_addr        (wipeoff_addr1),
    .load1_data        (wipeoff_data1),
    .transform_start   (unit0_transform_start),
    .transform_inverse (transform_inverse),
    .transform_done    (unit0_transform_done),
    .read_valid        (product_read_valid | peak_read_valid),
    .read_addr         (product_read_addr | peak_read_addr),
    .read_data         (unit0_read_data),
    .read_data_valid   (unit0_read_data_valid)
  );

  acq_butterfly u_unit1 (
    .clk               (unit_clk),
    .bank_a_clk        (unit_clk),
    .bank_b_clk        (unit_clk),
    .rst_n             (rst_n),
    .unit_abort        (unit_abort),
    .load0_valid       (replica_valid),
    .load0_addr        (replica_addr0),
    .load0_data        (replica_data0),
    .load1_valid       (replica_valid),
    .load1_addr        (replica_addr1),
    .load1_data        (replica_data1),
    .transform_start   (unit1_transform_start),
    .transform_inverse (transform_inverse),
    .transform_done    (unit1_transform_done),
    .read_valid        (product_read_valid),
    .read_addr         (product_read_addr),
    .read_data         (unit1_read_data),
    .read_data_valid   (unit1_read_data_valid)
  );

  acq_product u_product (
    .clk             (unit_clk),
    .acc_clk         (unit_clk),
    .rst_n           (rst_n),
    .unit_abort      (unit_abort),
    .product_start   (product_start),
    .product_first   (product_first),
    .product_done    (product_done),
    .drain_start     (drain_start),
    .acc_shift       (cfg_acc_shift),
    .drain_done      (drain_done),
    .drain_valid     (drain_valid),
    .drain_addr      (drain_addr),
    .drain_data      (drain_data),
    .read_valid      (product_read_valid),
    .read_addr       (product_read_addr),
    .unit0_read_data (unit0_read_data),
    .unit1_read_data (unit1_read_data),
    .win_acc_req     (1'b0),
    .win_addr        (12'd0),
    .win_acc_valid   (),
    .win_acc_data    ()
  );

  acq_peak u_peak (
    .clk             (unit_clk),
    .rst_n           (rst_n),
    .unit_abort      (unit_abort),
    .search_start    (search_start),
    .threshold       (cfg_threshold),
    .input_power     (input_power),
    .search_done     (search_done),
    .top_lag         (search_top_lag),
    .second_lag      (search_second_lag),
    .top_power       (search_top_power),
    .second_power    (search_second_power),
    .total_power     (search_total_power),
    .detect          (search_detect),
    .read_valid      (peak_read_valid),
    .read_addr       (peak_read_addr),
    .read_data       (unit0_read_data),
    .read_data_valid (unit0_read_data_valid)
  );

  initial begin
    clk = 1'b0;
    forever #5.882 clk = ~clk;
  end

  // load sources in place of the wipe-off and the replica generator
  task automatic drive_wipeoff();
    repeat (3) @(negedge clk);
    for (int m = 0; m < 512; m++) begin
      wipeoff_valid = 1'b1;
      wipeoff_addr0 = 10'(m);
      wipeoff_data0 = samples[m];
      wipeoff_addr1 = 10'(m + 512);
      wipeoff_data1 = samples[m + 512];
      @(negedge clk);
      if (m % 97 == 5) begin
        wipeoff_valid = 1'b0;
        wipeoff_addr0 = 10'd0;
        wipeoff_data0 = 24'd0;
        wipeoff_addr1 = 10'd0;
        wipeoff_data1 = 24'd0;
        repeat (2) @(negedge clk);
      end
    end
    wipeoff_valid = 1'b0;
    wipeoff_addr0 = 10'd0;
    wipeoff_data0 = 24'd0;
    wipeoff_addr1 = 10'd0;
    wipeoff_data1 = 24'd0;
    wipeoff_load_done = 1'b1;
    @(negedge clk);
    wipeoff_load_done = 1'b0;
  endtask

  task automatic drive_replica();
    repeat (5) @(negedge clk);
    for (int m = 0; m < 512; m++) begin
      replica_valid = 1'b1;
      replica_addr0 = 10'(m);
      replica_data0 = replica[m];
      replica_addr1 = 10'(m + 512);
      replica_data1 = 24'd0;
      @(negedge clk);
    end
    replica_valid = 1'b0;
    replica_addr0 = 10'd0;
    replica_data0 = 24'd0;
    replica_addr1 = 10'd0;
    replica_load_done = 1'b1;
    @(negedge clk);
    replica_load_done = 1'b0;
  endtask

  always @(posedge clk) begin
    if (load_start) begin
      $readmemh($sformatf("%s/x_%0d_%0d.hex", vectors, pass_count - 1, load_segment), samples);
      $readmemh($sformatf("%s/d_%0d_%0d.hex", vectors, pass_count - 1, load_segment), replica);
      fork
        drive_wipeoff();
        drive_replica();
      join_none
    end
  end

  // monitors
  always @(posedge clk) begin
    cycle <= cycle + 1;
    active_cycles <= pass_active ? active_cycles + 1 : 0;
    if ((pass_start || load_start || unit0_transform_start || unit1_transform_start || product_start || drain_start || search_start || wipeoff_valid || replica_valid) && active_cycles < 4) begin
      gate_errors++;
    end
    if (pass_start) begin
      if (pass_carrier !== CARRIER_START + 32'(pass_count) * CARRIER_STEP) begin
        carrier_errors++;
      end
      pass_count <= pass_count + 1;
      segment_open <= 0;
      segment_longest <= 0;
    end
    if (load_start || drain_start) begin
      if (segment_open != 0 && cycle - segment_start > segment_longest) begin
        segment_longest <= cycle - segment_start;
      end
      segment_start <= cycle;
      segment_open <= load_start ? 1 : 0;
    end
    if (result_valid) begin
      if (result_pass !== 3'(result_count) ||
          result_top_lag !== expected[6 * result_count][8:0] ||
          result_second_lag !== expected[6 * result_count + 1][8:0] ||
          result_top_power !== expected[6 * result_count + 2][23:0] ||
          result_second_power !== expected[6 * result_count + 3][23:0] ||
          result_total_power !== expected[6 * result_count + 4] ||
          result_detect !== expected[6 * result_count + 5][0]) begin
        result_errors++;
        $display("pass %0d result lags %0d %0d powers %0d %0d total %0d detect %0d", result_pass, result_top_lag, result_second_lag, result_top_power, result_second_power, result_total_power, result_detect);
      end
      result_count <= result_count + 1;
    end
    if (run_done) begin
      done_count <= done_count + 1;
      done_cycle <= cycle;
    end
    pass_active_last <= pass_active;
    if (!pass_active && pass_active_last) begin
      fall_cycle <= cycle;
    end
  end

  initial begin
    #100_000_000;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic start_run();
    @(negedge clk);
    run_start = 1'b1;
    pass_count = 0;
    result_count = 0;
    result_errors = 0;
    done_count = 0;
    carrier_errors = 0;
    @(negedge clk);
    run_start = 1'b0;
  endtask

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    pass_count = 0;
    result_count = 0;
    result_errors = 0;
    done_count = 0;
    carrier_errors = 0;
    gate_errors = 0;
    active_cycles = 0;
    segment_open = 0;
    segment_longest = 0;
    rst_n = 1'b0;
    run_start = 1'b0;
    run_abort = 1'b0;
    wipeoff_valid = 1'b0;
    wipeoff_addr0 = 10'd0;
    wipeoff_data0 = 24'd0;
    wipeoff_addr1 = 10'd0;
    wipeoff_data1 = 24'd0;
    wipeoff_load_done = 1'b0;
    replica_valid = 1'b0;
    replica_addr0 = 10'd0;
    replica_data0 = 24'd0;
    replica_addr1 = 10'd0;
    replica_data1 = 24'd0;
    replica_load_done = 1'b0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("no +vectors=DIR given");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1);
    end
    $readmemh({vectors, "/results.hex"}, expected);
    $readmemh({vectors, "/config.hex"}, config_words);
    cfg_segments = 7'(config_words[0]);
    cfg_passes = 4'(config_words[1]);
    cfg_acc_shift = 4'(config_words[2]);
    cfg_threshold = 16'(config_words[3]);
    input_power = 21'(config_words[4]);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // a whole run
    start_run();
    while (done_count == 0) begin
      @(negedge clk);
    end
    check("results of every pass", result_count == int'(cfg_passes) && result_errors == 0);
    check("carrier of every pass", pass_count == int'(cfg_passes) && carrier_errors == 0);
    check("busy falls with done", !run_busy);
    check("longest segment", segment_cycles == 16'(segment_longest));
    $display("segment cycles %0d", segment_cycles);
    repeat (10) @(negedge clk);
    check("gate held after done", fall_cycle - done_cycle == 4);
    check("single done", done_count == 1);

    // abort during a forward transform, then a whole run again
    start_run();
    while (!unit0_transform_start) begin
      @(negedge clk);
    end
    repeat (1000) @(negedge clk);
    run_abort = 1'b1;
    @(negedge clk);
    run_abort = 1'b0;
    check("abort reaches the units", unit_abort && !run_busy);
    repeat (8000) @(negedge clk);
    check("abort ends the run quietly", done_count == 0 && result_count == 0 && !pass_active);
    start_run();
    while (done_count == 0) begin
      @(negedge clk);
    end
    check("results after abort", result_count == int'(cfg_passes) && result_errors == 0);

    check("units clocked around every command", gate_errors == 0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
