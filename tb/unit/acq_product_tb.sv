`timescale 1ns / 1ps

module acq_product_tb;

  logic        clk;
  logic        rst_n;
  logic        unit_abort;
  logic        product_start;
  logic        product_first;
  logic        product_done;
  logic        drain_start;
  logic [3:0]  acc_shift;
  logic        drain_done;
  logic        drain_valid;
  logic [9:0]  drain_addr;
  logic [23:0] drain_data;
  logic        read_valid;
  logic [9:0]  read_addr;
  logic [23:0] unit0_read_data;
  logic [23:0] unit1_read_data;
  logic        win_acc_req;
  logic [11:0] win_addr;
  logic        win_acc_valid;
  logic [63:0] win_acc_data;

  logic [23:0] points_x [1024];
  logic [23:0] points_d [1024];
  logic [63:0] acc_in [1024];
  logic [63:0] expected_acc [1024];
  logic [23:0] expected_drain [1024];
  logic [9:0]  port_addr_1;
  logic [9:0]  port_addr_2;

  string       vectors;
  int          first;
  int          shift;
  int          passed;
  int          failed;
  int          cycle;
  int          start_cycle;
  int          done_cycle;
  int          bus_errors;
  int          done_count;
  int          window_count;
  int          window_errors;
  int          drain_count;
  int          drain_errors;
  int          read_count;

  acq_product dut (
    .clk             (clk),
    .acc_clk         (clk),
    .rst_n           (rst_n),
    .unit_abort      (unit_abort),
    .product_start   (product_start),
    .product_first   (product_first),
    .product_done    (product_done),
    .drain_start     (drain_start),
    .acc_shift       (acc_shift),
    .drain_done      (drain_done),
    .drain_valid     (drain_valid),
    .drain_addr      (drain_addr),
    .drain_data      (drain_data),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .unit0_read_data (unit0_read_data),
    .unit1_read_data (unit1_read_data),
    .win_acc_req     (win_acc_req),
    .win_addr        (win_addr),
    .win_acc_valid   (win_acc_valid),
    .win_acc_data    (win_acc_data)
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

  // butterfly read ports with their three-cycle latency
  always @(posedge clk) begin
    port_addr_1 <= read_addr;
    port_addr_2 <= port_addr_1;
    unit0_read_data <= points_x[port_addr_2];
    unit1_read_data <= points_d[port_addr_2];
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (!read_valid && read_addr != 10'd0) begin
        bus_errors++;
      end
      if (!drain_valid && (drain_addr != 10'd0 || drain_data != 24'd0)) begin
        bus_errors++;
      end
    end
    if (read_valid) begin
      read_count++;
    end
    if (product_done) begin
      done_count++;
      done_cycle <= cycle;
    end
    if (win_acc_valid) begin
      if (win_acc_data !== expected_acc[window_count]) begin
        if (window_errors < 8) begin
          $display("acc word %0d read %h expected %h", window_count, win_acc_data, expected_acc[window_count]);
        end
        window_errors++;
      end
      window_count++;
    end
    if (drain_valid) begin
      if (drain_addr !== bit_reverse(10'(drain_count)) || drain_data !== expected_drain[drain_addr]) begin
        if (drain_errors < 8) begin
          $display("drain beat %0d point %0d data %h expected %h", drain_count, drain_addr, drain_data, expected_drain[drain_addr]);
        end
        drain_errors++;
      end
      drain_count++;
    end
  end

  initial begin
    #50_000_000;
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

  // the accumulator macro is preset through the kit model, since only a product pass writes it
  task automatic preset_accumulator();
    for (int a = 0; a < 1024; a++) begin
      dut.u_acc.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = acc_in[a];
    end
  endtask

  task automatic run_product(input logic first_segment);
    @(negedge clk);
    product_start = 1'b1;
    product_first = first_segment;
    start_cycle = cycle;
    done_count = 0;
    read_count = 0;
    @(negedge clk);
    product_start = 1'b0;
    product_first = 1'b0;
    while (done_count == 0) begin
      @(negedge clk);
    end
  endtask

  task automatic read_window();
    window_count = 0;
    window_errors = 0;
    for (int a = 0; a < 1024; a++) begin
      @(negedge clk);
      win_acc_req = 1'b1;
      win_addr = 12'(a + ((a % 3) << 10));
      @(negedge clk);
      win_acc_req = 1'b0;
      win_addr = 12'd0;
      if (a % 5 == 0) begin
        repeat (3) @(negedge clk);
      end
    end
    repeat (5) @(negedge clk);
  endtask

  task automatic run_drain();
    @(negedge clk);
    drain_start = 1'b1;
    acc_shift = 4'(shift);
    drain_count = 0;
    drain_errors = 0;
    @(negedge clk);
    drain_start = 1'b0;
    acc_shift = 4'd0;
    while (!drain_done) begin
      @(negedge clk);
    end
    check($sformatf("drain at shift %0d", shift), drain_errors == 0 && drain_count == 1024);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    bus_errors = 0;
    done_count = 0;
    window_count = 0;
    window_errors = 0;
    drain_count = 0;
    drain_errors = 0;
    read_count = 0;
    rst_n = 1'b0;
    unit_abort = 1'b0;
    product_start = 1'b0;
    product_first = 1'b0;
    drain_start = 1'b0;
    acc_shift = 4'd0;
    win_acc_req = 1'b0;
    win_addr = 12'd0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("no +vectors=DIR given");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1);
    end
    if (!$value$plusargs("first=%d", first)) begin
      first = 0;
    end
    if (!$value$plusargs("shift=%d", shift)) begin
      shift = -1;
    end
    $readmemh({vectors, "/x.hex"}, points_x);
    $readmemh({vectors, "/d.hex"}, points_d);
    $readmemh({vectors, "/acc_in.hex"}, acc_in);
    $readmemh({vectors, "/acc_out.hex"}, expected_acc);
    if (shift >= 0) begin
      $readmemh({vectors, "/inverse.hex"}, expected_drain);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // one product pass, the accumulator checked through the window
    preset_accumulator();
    run_product(1'(first));
    check("product cycles", done_cycle - start_cycle == 2056 && done_count == 1 && read_count == 1024);
    read_window();
    check("accumulator", window_errors == 0 && window_count == 1024);

    if (shift >= 0) begin
      run_drain();
    end

    // abort in mid-pass, then the same pass again
    preset_accumulator();
    @(negedge clk);
    product_start = 1'b1;
    product_first = 1'(first);
    done_count = 0;
    @(negedge clk);
    product_start = 1'b0;
    product_first = 1'b0;
    repeat (700) @(negedge clk);
    unit_abort = 1'b1;
    @(negedge clk);
    unit_abort = 1'b0;
    read_count = 0;
    repeat (3000) @(negedge clk);
    check("abort stops the pass", done_count == 0 && read_count == 0);
    preset_accumulator();
    run_product(1'(first));
    read_window();
    check("pass after abort", window_errors == 0 && window_count == 1024);

    check("idle bus is zero", bus_errors == 0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
