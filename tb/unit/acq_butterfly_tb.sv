`timescale 1ns / 1ps

module acq_butterfly_tb;

  logic        clk;
  logic        rst_n;
  logic        unit_abort;
  logic        load0_valid;
  logic [9:0]  load0_addr;
  logic [23:0] load0_data;
  logic        load1_valid;
  logic [9:0]  load1_addr;
  logic [23:0] load1_data;
  logic        transform_start;
  logic        transform_inverse;
  logic        transform_done;
  logic        read_valid;
  logic [9:0]  read_addr;
  logic [23:0] read_data;
  logic        read_data_valid;

  logic [23:0] input_points [1024];
  logic [23:0] expected_points [1024];
  logic [23:0] read_points [1024];
  string       vectors;
  int          inverse;
  int          passed;
  int          failed;
  int          cycle;
  int          start_cycle;
  int          done_cycle;
  int          read_count;
  int          done_count;

  acq_butterfly dut (
    .clk               (clk),
    .bank_a_clk        (clk),
    .bank_b_clk        (clk),
    .rst_n             (rst_n),
    .unit_abort        (unit_abort),
    .load0_valid       (load0_valid),
    .load0_addr        (load0_addr),
    .load0_data        (load0_data),
    .load1_valid       (load1_valid),
    .load1_addr        (load1_addr),
    .load1_data        (load1_data),
    .transform_start   (transform_start),
    .transform_inverse (transform_inverse),
    .transform_done    (transform_done),
    .read_valid        (read_valid),
    .read_addr         (read_addr),
    .read_data         (read_data),
    .read_data_valid   (read_data_valid)
  );

  function automatic logic [9:0] bit_reverse(input logic [9:0] value);
    logic [9:0] reversed;
    for (int i = 0; i < 10; i++) begin
      reversed[i] = value[9 - i];
    end
    return reversed;
  endfunction

  initial begin
    clk = 1'b0;
    forever #5.882 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (transform_done) begin
      done_count <= done_count + 1;
    end
  end

  always @(posedge clk) begin
    if (read_data_valid) begin
      read_points[read_count] <= read_data;
      read_count <= read_count + 1;
    end
  end

  initial begin
    #20_000_000;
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

  task automatic idle_inputs();
    unit_abort = 1'b0;
    load0_valid = 1'b0;
    load0_addr = '0;
    load0_data = '0;
    load1_valid = 1'b0;
    load1_addr = '0;
    load1_data = '0;
    transform_start = 1'b0;
    read_valid = 1'b0;
    read_addr = '0;
  endtask

  // two lanes as the wipe-off drives them, with gaps
  task automatic load_pairs(input int gap_seed);
    int seed;
    seed = gap_seed;
    for (int m = 0; m < 512; m++) begin
      @(negedge clk);
      load0_valid = 1'b1;
      load0_addr = 10'(m);
      load0_data = input_points[m];
      load1_valid = 1'b1;
      load1_addr = 10'(m + 512);
      load1_data = input_points[m + 512];
      if (gap_seed != 0 && $urandom(seed) % 4 == 0) begin
        @(negedge clk);
        load0_valid = 1'b0;
        load1_valid = 1'b0;
        seed++;
      end
    end
    @(negedge clk);
    load0_valid = 1'b0;
    load1_valid = 1'b0;
  endtask

  // one lane in bit-reversed order, as the accumulator drain drives it
  task automatic load_single();
    logic [9:0] point;
    for (int a = 0; a < 1024; a++) begin
      point = bit_reverse(10'(a));
      @(negedge clk);
      load0_valid = 1'b1;
      load0_addr = point;
      load0_data = input_points[point];
    end
    @(negedge clk);
    load0_valid = 1'b0;
  endtask

  task automatic run_transform();
    repeat (4) @(negedge clk);
    transform_inverse = 1'(inverse);
    transform_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    transform_start = 1'b0;
    while (!transform_done) begin
      @(negedge clk);
    end
    done_cycle = cycle;
  endtask

  task automatic read_all(input logic reverse);
    read_count = 0;
    for (int a = 0; a < 1024; a++) begin
      @(negedge clk);
      read_valid = 1'b1;
      read_addr = reverse ? 10'(1023 - a) : 10'(a);
    end
    @(negedge clk);
    read_valid = 1'b0;
    repeat (5) @(negedge clk);
  endtask

  task automatic compare_points(input string name, input logic reverse);
    int errors;
    int index;
    errors = 0;
    for (int a = 0; a < 1024; a++) begin
      index = reverse ? 1023 - a : a;
      if (read_points[a] !== expected_points[index]) begin
        if (errors < 8) begin
          $display("%s point %0d read %h expected %h", name, index, read_points[a], expected_points[index]);
        end
        errors++;
      end
    end
    check({name, " points"}, errors == 0 && read_count == 1024);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    read_count = 0;
    done_count = 0;
    rst_n = 1'b0;
    transform_inverse = 1'b0;
    idle_inputs();
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("no +vectors=DIR given");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1);
    end
    if (!$value$plusargs("inverse=%d", inverse)) begin
      inverse = 0;
    end
    $readmemh({vectors, "/in.hex"}, input_points);
    $readmemh({vectors, "/out.hex"}, expected_points);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // paired load, transform, read back
    load_pairs(0);
    read_all(1'b0);
    begin
      int errors;
      errors = 0;
      for (int a = 0; a < 1024; a++) begin
        if (read_points[a] !== input_points[a]) begin
          errors++;
        end
      end
      check("load and read back", errors == 0);
    end
    run_transform();
    check("transform cycles", done_cycle - start_cycle == 5201);
    read_all(1'b0);
    compare_points("paired load", 1'b0);

    // single-lane load with gaps in the read order
    load_single();
    run_transform();
    read_all(1'b1);
    compare_points("single load", 1'b1);

    // abort in mid-transform, then a full run
    load_pairs(7);
    repeat (4) @(negedge clk);
    transform_inverse = 1'(inverse);
    transform_start = 1'b1;
    @(negedge clk);
    transform_start = 1'b0;
    repeat (2000) @(negedge clk);
    unit_abort = 1'b1;
    @(negedge clk);
    unit_abort = 1'b0;
    done_count = 0;
    repeat (6000) @(negedge clk);
    check("no done after abort", done_count == 0);
    load_pairs(11);
    run_transform();
    read_all(1'b0);
    compare_points("after abort", 1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
