`timescale 1ns / 1ps

module acq_peak_tb;

  logic        clk;
  logic        rst_n;
  logic        unit_abort;
  logic        search_start;
  logic [15:0] threshold;
  logic [20:0] input_power;
  logic        search_done;
  logic [8:0]  top_lag;
  logic [8:0]  second_lag;
  logic [23:0] top_power;
  logic [23:0] second_power;
  logic [31:0] total_power;
  logic        detect;
  logic        read_valid;
  logic [9:0]  read_addr;
  logic [23:0] read_data;
  logic        read_data_valid;

  logic [23:0] points [1024];
  logic [31:0] expected [8];
  logic [9:0]  port_addr_1;
  logic [9:0]  port_addr_2;
  logic        port_valid_1;
  logic        port_valid_2;

  string       vectors;
  int          passed;
  int          failed;
  int          cycle;
  int          start_cycle;
  int          done_cycle;
  int          done_count;
  int          read_count;
  int          order_errors;
  int          bus_errors;

  acq_peak dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .unit_abort      (unit_abort),
    .search_start    (search_start),
    .threshold       (threshold),
    .input_power     (input_power),
    .search_done     (search_done),
    .top_lag         (top_lag),
    .second_lag      (second_lag),
    .top_power       (top_power),
    .second_power    (second_power),
    .total_power     (total_power),
    .detect          (detect),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .read_data_valid (read_data_valid)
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

  // unit 0 read port with its three-cycle latency
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_1 <= 1'b0;
      port_valid_2 <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      port_valid_1 <= read_valid;
      port_valid_2 <= port_valid_1;
      read_data_valid <= port_valid_2;
    end
  end

  always @(posedge clk) begin
    port_addr_1 <= read_addr;
    port_addr_2 <= port_addr_1;
    read_data <= points[port_addr_2];
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && !read_valid && read_addr != 10'd0) begin
      bus_errors++;
    end
    if (read_valid) begin
      if (read_addr !== bit_reverse(10'(read_count % 512))) begin
        order_errors++;
      end
      read_count++;
    end
    if (search_done) begin
      done_count++;
      done_cycle <= cycle;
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

  task automatic start_search();
    @(negedge clk);
    search_start = 1'b1;
    threshold = expected[0][15:0];
    input_power = expected[1][20:0];
    start_cycle = cycle;
    done_count = 0;
    read_count = 0;
    order_errors = 0;
    @(negedge clk);
    search_start = 1'b0;
  endtask

  task automatic run_search(input string name);
    start_search();
    while (done_count == 0) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
    check({name, " reads"}, read_count == 1024 && order_errors == 0);
    check({name, " cycles"}, done_cycle - start_cycle == 1033 && done_count == 1);
    check({name, " top"}, top_lag == expected[2][8:0] && top_power == expected[4][23:0]);
    check({name, " second"}, second_lag == expected[3][8:0] && second_power == expected[5][23:0]);
    check({name, " total"}, total_power == expected[6]);
    check({name, " detect"}, detect == expected[7][0]);
    if (top_lag != expected[2][8:0] || second_lag != expected[3][8:0] || total_power != expected[6] || detect != expected[7][0]) begin
      $display("lags %0d %0d powers %0d %0d total %0d detect %0d", top_lag, second_lag, top_power, second_power, total_power, detect);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    done_count = 0;
    read_count = 0;
    order_errors = 0;
    bus_errors = 0;
    rst_n = 1'b0;
    unit_abort = 1'b0;
    search_start = 1'b0;
    threshold = 16'd0;
    input_power = 21'd0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("no +vectors=DIR given");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1);
    end
    $readmemh({vectors, "/points.hex"}, points);
    $readmemh({vectors, "/result.hex"}, expected);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    run_search("search");

    // abort in mid-search, then a full search
    start_search();
    repeat (600) @(negedge clk);
    unit_abort = 1'b1;
    @(negedge clk);
    unit_abort = 1'b0;
    read_count = 0;
    repeat (1200) @(negedge clk);
    check("abort stops the search", done_count == 0 && read_count == 0);
    run_search("search after abort");

    check("idle bus is zero", bus_errors == 0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
