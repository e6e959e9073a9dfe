`timescale 1ns / 1ps

module acq_control_tb;

  localparam logic [9:0] COMMAND = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] CAPTURE_LENGTH = 10'h010;
  localparam logic [9:0] SEGMENTS = 10'h011;
  localparam logic [9:0] PASSES = 10'h012;
  localparam logic [9:0] CARRIER_START = 10'h013;
  localparam logic [9:0] CARRIER_STEP = 10'h014;
  localparam logic [9:0] CODE_RATE = 10'h015;
  localparam logic [9:0] CODE_START_CHIP = 10'h016;
  localparam logic [9:0] CODE_START_FRACTION = 10'h017;
  localparam logic [9:0] CODE_SIGNS = 10'h018;
  localparam logic [9:0] ACC_SHIFT = 10'h019;
  localparam logic [9:0] THRESHOLD = 10'h01A;
  localparam logic [9:0] CODE_ADDR = 10'h020;
  localparam logic [9:0] CODE_DATA_LOW = 10'h021;
  localparam logic [9:0] CODE_DATA_HIGH = 10'h022;
  localparam logic [9:0] MEM_ADDR = 10'h030;
  localparam logic [9:0] MEM_DATA_LOW = 10'h031;
  localparam logic [9:0] MEM_DATA_HIGH = 10'h032;
  localparam logic [9:0] SNAPSHOT_LENGTH = 10'h040;
  localparam logic [9:0] INPUT_POWER = 10'h041;
  localparam logic [9:0] SEGMENT_CYCLES = 10'h042;
  localparam logic [9:0] PASSES_DONE = 10'h043;
  localparam logic [9:0] BEST_PASS = 10'h044;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ARM = 32'h2;
  localparam logic [31:0] ABORT = 32'h4;
  localparam logic [31:0] CAPTURE_BUSY = 32'h01;
  localparam logic [31:0] PASS_BUSY = 32'h02;
  localparam logic [31:0] DONE = 32'h04;
  localparam logic [31:0] ERR_ILLEGAL = 32'h08;
  localparam logic [31:0] ERR_BUSY = 32'h10;
  localparam logic [31:0] ACCESS_LOST = 32'h20;
  localparam logic [31:0] SNAPSHOT_VALID = 32'h40;
  localparam logic [31:0] CODES_VALID = 32'h80;

  localparam int RUN_PASS_CYCLES = 600;

  logic clk;
  logic ctl_clk;
  logic rst_n;
  logic ctl_rst_n;
  logic scan_mode;
  logic core_rst_n;
  logic ctl_rst_n_sync;

  logic        reg_req;
  logic        reg_we;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        irq_done;
  logic [15:0] smp_data;
  logic        smp_valid;

  logic        file_clock_on;
  logic        file_clk;
  logic        core_req;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_data;
  logic [9:0]  access_code_addr;
  logic [31:0] access_code_data_low;
  logic [14:0] access_mem_addr;
  logic [16:0] access_capture_length;
  logic [6:0]  access_segments;
  logic [3:0]  access_passes;
  logic [31:0] access_carrier_start;
  logic [31:0] access_carrier_step;
  logic [31:0] access_code_rate;
  logic [13:0] access_code_start_chip;
  logic [31:0] access_code_start_fraction;
  logic [7:0]  access_code_signs;
  logic [3:0]  access_acc_shift;
  logic [15:0] access_threshold;
  logic        core_ack;
  logic        core_ready;
  logic [63:0] core_rdata;
  logic        capture_busy;
  logic        pass_busy;
  logic        done;
  logic        err_illegal;
  logic        err_busy;
  logic        snapshot_valid;
  logic        codes_valid;

  logic        capture_arm;
  logic        capture_abort;
  logic        capture_done;
  logic [16:0] snapshot_length;
  logic [20:0] input_power;
  logic        run_start;
  logic        run_abort;
  logic [6:0]  cfg_segments;
  logic [3:0]  cfg_passes;
  logic [31:0] cfg_carrier_start;
  logic [31:0] cfg_carrier_step;
  logic [31:0] cfg_code_rate;
  logic [13:0] cfg_code_start_chip;
  logic [31:0] cfg_code_start_fraction;
  logic [7:0]  cfg_code_signs;
  logic [3:0]  cfg_acc_shift;
  logic [15:0] cfg_threshold;
  logic        result_valid;
  logic [2:0]  result_pass;
  logic [8:0]  result_top_lag;
  logic [8:0]  result_second_lag;
  logic        result_detect;
  logic [23:0] result_top_power;
  logic [23:0] result_second_power;
  logic [31:0] result_total_power;
  logic        run_done;
  logic [15:0] segment_cycles;
  logic        code_write;
  logic [11:0] win_addr;
  logic        win_snap_req;
  logic        win_snap_valid;
  logic [63:0] snap_read_data;
  logic        win_code_req;
  logic        win_code_valid;
  logic [63:0] code_row;
  logic        win_acc_req;
  logic        win_acc_valid;
  logic [63:0] win_acc_data;
  logic        win_unit0_req;
  logic        unit0_read_data_valid;
  logic [23:0] unit0_read_data;
  logic        win_unit1_req;
  logic        unit1_read_data_valid;
  logic [23:0] unit1_read_data;
  logic        capture_clock_on;
  logic        record_clock_on;
  logic        win_snap_on;
  logic        code_clock_on;
  logic        win_acc_on;
  logic        win_unit0_on;
  logic        win_unit1_on;

  logic        pass_active;
  logic        capture_clk;
  logic        record_clk;
  logic        replica_clk;
  logic        window_clk;

  logic        replica_done;
  logic        replica0_valid;
  logic [9:0]  replica0_addr;
  logic [23:0] replica0_data;
  logic        replica1_valid;
  logic [9:0]  replica1_addr;
  logic [23:0] replica1_data;

  // sequencer stand-in
  logic        run_active;
  int          run_pass;
  int          run_countdown;
  int          active_tail;
  int          run_extra;
  int          run_starts;
  logic [31:0] started_config [10];

  // product and butterfly window stand-ins
  logic [2:0]  acc_pipe;
  logic [11:0] acc_addr_pipe [3];
  logic [2:0]  unit0_pipe;
  logic [2:0]  unit1_pipe;
  logic [9:0]  unit_addr_pipe [3];
  int          window_clock_errors;

  logic [63:0] codes [640];
  logic [15:0] beats [1024];
  logic [31:0] written [10];
  int          passed;
  int          failed;
  int          ctl_resets;
  int          core_resets;
  bit          port_checks;
  logic        ack_before;
  logic        req_before;
  logic [31:0] rdata_before;

  // end levels on their way to the synchronizers
  realtime     busy_delay;
  realtime     result_delay;
  logic        capture_busy_late;
  logic        pass_busy_late;
  logic        done_late;
  logic        snapshot_valid_late;
  bit          end_checks;
  logic [9:0]  status_before;
  realtime     done_rise;
  realtime     snapshot_rise;
  int          done_straddles;
  int          tail_starts;
  realtime     take_time;
  realtime     capture_busy_fall;
  realtime     pass_busy_fall;
  int          snapshot_straddles;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .rst_n     (ctl_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ctl_rst_n_sync)
  );

  clock_gate u_file_gate (
    .clk         (ctl_clk),
    .enable      (file_clock_on),
    .test_enable (1'b0),
    .gated_clk   (file_clk)
  );

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_clock_on | pass_active | win_snap_on),
    .test_enable (1'b0),
    .gated_clk   (capture_clk)
  );

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_clock_on),
    .test_enable (1'b0),
    .gated_clk   (record_clk)
  );

  clock_gate u_replica_gate (
    .clk         (clk),
    .enable      (pass_active | code_clock_on),
    .test_enable (1'b0),
    .gated_clk   (replica_clk)
  );

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (pass_active | win_acc_on | win_unit0_on | win_unit1_on),
    .test_enable (1'b0),
    .gated_clk   (window_clk)
  );

  acq_regs u_regs (
    .ctl_clk                    (ctl_clk),
    .file_clk                   (file_clk),
    .ctl_rst_n                  (ctl_rst_n_sync),
    .rst_n                      (rst_n),
    .reg_req                    (reg_req),
    .reg_we                     (reg_we),
    .reg_addr                   (reg_addr),
    .reg_wdata                  (reg_wdata),
    .reg_rdata                  (reg_rdata),
    .reg_ack                    (reg_ack),
    .irq_done                   (irq_done),
    .file_clock_on              (file_clock_on),
    .core_req                   (core_req),
    .access_write               (access_write),
    .access_addr                (access_addr),
    .access_data                (access_data),
    .access_code_addr           (access_code_addr),
    .access_code_data_low       (access_code_data_low),
    .access_mem_addr            (access_mem_addr),
    .access_capture_length      (access_capture_length),
    .access_segments            (access_segments),
    .access_passes              (access_passes),
    .access_carrier_start       (access_carrier_start),
    .access_carrier_step        (access_carrier_step),
    .access_code_rate           (access_code_rate),
    .access_code_start_chip     (access_code_start_chip),
    .access_code_start_fraction (access_code_start_fraction),
    .access_code_signs          (access_code_signs),
    .access_acc_shift           (access_acc_shift),
    .access_threshold           (access_threshold),
    .core_ack                   (core_ack),
    .core_ready                 (core_ready),
    .core_rdata                 (core_rdata),
    .capture_busy               (capture_busy_late),
    .pass_busy                  (pass_busy_late),
    .done                       (done_late),
    .err_illegal                (err_illegal),
    .err_busy                   (err_busy),
    .snapshot_valid             (snapshot_valid_late),
    .codes_valid                (codes_valid)
  );

  acq_bridge u_bridge (
    .clk                     (clk),
    .record_clk              (record_clk),
    .rst_n                   (core_rst_n),
    .ctl_rst_n               (ctl_rst_n),
    .core_req                (core_req),
    .access_write            (access_write),
    .access_addr             (access_addr),
    .access_data             (access_data),
    .code_addr               (access_code_addr),
    .mem_addr                (access_mem_addr),
    .capture_length          (access_capture_length),
    .segments                (access_segments),
    .passes                  (access_passes),
    .carrier_start           (access_carrier_start),
    .carrier_step            (access_carrier_step),
    .code_rate               (access_code_rate),
    .code_start_chip         (access_code_start_chip),
    .code_start_fraction     (access_code_start_fraction),
    .code_signs              (access_code_signs),
    .acc_shift               (access_acc_shift),
    .threshold               (access_threshold),
    .core_ack                (core_ack),
    .core_ready              (core_ready),
    .core_rdata              (core_rdata),
    .capture_busy            (capture_busy),
    .pass_busy               (pass_busy),
    .done                    (done),
    .err_illegal             (err_illegal),
    .err_busy                (err_busy),
    .snapshot_valid          (snapshot_valid),
    .codes_valid             (codes_valid),
    .capture_arm             (capture_arm),
    .capture_abort           (capture_abort),
    .capture_done            (capture_done),
    .snapshot_length         (snapshot_length),
    .input_power             (input_power),
    .run_start               (run_start),
    .run_abort               (run_abort),
    .cfg_segments            (cfg_segments),
    .cfg_passes              (cfg_passes),
    .cfg_carrier_start       (cfg_carrier_start),
    .cfg_carrier_step        (cfg_carrier_step),
    .cfg_code_rate           (cfg_code_rate),
    .cfg_code_start_chip     (cfg_code_start_chip),
    .cfg_code_start_fraction (cfg_code_start_fraction),
    .cfg_code_signs          (cfg_code_signs),
    .cfg_acc_shift           (cfg_acc_shift),
    .cfg_threshold           (cfg_threshold),
    .result_valid            (result_valid),
    .result_pass             (result_pass),
    .result_top_lag          (result_top_lag),
    .result_second_lag       (result_second_lag),
    .result_detect           (result_detect),
    .result_top_power        (result_top_power),
    .result_second_power     (result_second_power),
    .result_total_power      (result_total_power),
    .run_done                (run_done),
    .segment_cycles          (segment_cycles),
    .code_write              (code_write),
    .win_addr                (win_addr),
    .win_snap_req            (win_snap_req),
    .win_snap_valid          (win_snap_valid),
    .win_snap_data           (snap_read_data),
    .win_code_req            (win_code_req),
    .win_code_valid          (win_code_valid),
    .win_code_data           (code_row),
    .win_acc_req             (win_acc_req),
    .win_acc_valid           (win_acc_valid),
    .win_acc_data            (win_acc_data),
    .win_unit0_req           (win_unit0_req),
    .unit0_read_data_valid   (unit0_read_data_valid),
    .unit0_read_data         (unit0_read_data),
    .win_unit1_req           (win_unit1_req),
    .unit1_read_data_valid   (unit1_read_data_valid),
    .unit1_read_data         (unit1_read_data),
    .capture_clock_on        (capture_clock_on),
    .record_clock_on         (record_clock_on),
    .win_snap_on             (win_snap_on),
    .code_clock_on           (code_clock_on),
    .win_acc_on              (win_acc_on),
    .win_unit0_on            (win_unit0_on),
    .win_unit1_on            (win_unit1_on)
  );

  acq_capture u_capture (
    .clk             (capture_clk),
    .snap0_clk       (capture_clk),
    .snap1_clk       (capture_clk),
    .rst_n           (core_rst_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .capture_arm     (capture_arm),
    .capture_abort   (capture_abort),
    .capture_length  (access_capture_length),
    .done            (capture_done),
    .snapshot_length (snapshot_length),
    .input_power     (input_power),
    .snap_read_valid (1'b0),
    .snap_read_addr  (12'd0),
    .win_snap_req    (win_snap_req),
    .win_addr        (win_addr),
    .win_snap_valid  (win_snap_valid),
    .snap_read_data  (snap_read_data)
  );

  acq_replica u_replica (
    .clk                 (replica_clk),
    .code_clk            (replica_clk),
    .rst_n               (core_rst_n),
    .unit_abort          (1'b0),
    .pass_start          (1'b0),
    .load_start          (1'b0),
    .code_rate           (cfg_code_rate),
    .code_start_chip     (cfg_code_start_chip),
    .code_start_fraction (cfg_code_start_fraction),
    .code_signs          (cfg_code_signs),
    .load_done           (replica_done),
    .code_write          (code_write),
    .code_addr           (access_code_addr),
    .code_data           ({access_data, access_code_data_low}),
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

  initial begin
    ctl_clk = 1'b0;
    #3.1;
    forever #12.5 ctl_clk = ~ctl_clk;
  end

  // pass results of the stand-in: pass p of run r
  function automatic logic [23:0] top_power_of(input int p);
    case (p)
      0: return 24'd1000;
      1: return 24'd5000;
      2: return 24'd5000;
      3: return 24'd200;
      4: return 24'd7000;
      5: return 24'd7000;
      6: return 24'd10;
      default: return 24'd6999;
    endcase
  endfunction

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_active <= 1'b0;
      run_pass <= 0;
      run_countdown <= 0;
      active_tail <= 0;
      pass_active <= 1'b0;
      result_valid <= 1'b0;
      run_done <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      run_done <= 1'b0;
      pass_active <= run_active || active_tail != 0;
      if (active_tail != 0) begin
        active_tail <= active_tail - 1;
      end
      if (run_abort) begin
        run_active <= 1'b0;
        active_tail <= 4;
      end else if (run_start) begin
        run_active <= 1'b1;
        run_pass <= 0;
        run_countdown <= RUN_PASS_CYCLES + run_extra;
        run_starts <= run_starts + 1;
        started_config[0] <= 32'(cfg_segments);
        started_config[1] <= 32'(cfg_passes);
        started_config[2] <= cfg_carrier_start;
        started_config[3] <= cfg_carrier_step;
        started_config[4] <= cfg_code_rate;
        started_config[5] <= 32'(cfg_code_start_chip);
        started_config[6] <= cfg_code_start_fraction;
        started_config[7] <= 32'(cfg_code_signs);
        started_config[8] <= 32'(cfg_acc_shift);
        started_config[9] <= 32'(cfg_threshold);
      end else if (run_active) begin
        run_countdown <= run_countdown - 1;
        if (run_countdown == 1) begin
          result_valid <= 1'b1;
          result_pass <= 3'(run_pass);
          result_top_lag <= 9'(run_pass * 61 + 7);
          result_second_lag <= 9'(511 - run_pass);
          result_detect <= run_pass[0];
          result_top_power <= top_power_of(run_pass);
          result_second_power <= 24'(run_pass * 3 + 1);
          result_total_power <= 32'hF000_0000 + 32'(run_pass);
          run_pass <= run_pass + 1;
          run_countdown <= RUN_PASS_CYCLES;
          if (run_pass + 1 == int'(cfg_passes)) begin
            run_active <= 1'b0;
            active_tail <= 4;
          end
        end
      end
      if (result_valid && !run_active && !run_abort) begin
        run_done <= 1'b1;
        segment_cycles <= 16'(7000 + 10 * run_starts);
      end
    end
  end

  // accumulator and butterfly read ports: fixed latency of three cycles
  always @(posedge window_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_pipe <= 3'd0;
      unit0_pipe <= 3'd0;
      unit1_pipe <= 3'd0;
    end else begin
      acc_pipe <= {acc_pipe[1:0], win_acc_req};
      unit0_pipe <= {unit0_pipe[1:0], win_unit0_req};
      unit1_pipe <= {unit1_pipe[1:0], win_unit1_req};
      acc_addr_pipe[0] <= win_addr;
      acc_addr_pipe[1] <= acc_addr_pipe[0];
      acc_addr_pipe[2] <= acc_addr_pipe[1];
      unit_addr_pipe[0] <= win_addr[9:0];
      unit_addr_pipe[1] <= unit_addr_pipe[0];
      unit_addr_pipe[2] <= unit_addr_pipe[1];
    end
  end

  assign win_acc_valid = acc_pipe[2];
  assign win_acc_data = {32'h0000_ABCD, 20'h12345, acc_addr_pipe[2]};
  assign unit0_read_data_valid = unit0_pipe[2];
  assign unit1_read_data_valid = unit1_pipe[2];
  assign unit0_read_data = {14'h155, unit_addr_pipe[2]};
  assign unit1_read_data = {14'h0AA, unit_addr_pipe[2]};

  // a window request must find its unit's clock running
  always @(posedge clk) begin
    if ((win_acc_req && !win_acc_on) || (win_unit0_req && !win_unit0_on) || (win_unit1_req && !win_unit1_on) ||
        (win_snap_req && !win_snap_on) || (win_code_req && !code_clock_on) || (code_write && !code_clock_on)) begin
      window_clock_errors++;
    end
  end

  // port rules that hold at every edge
  always @(negedge ctl_clk) begin
    if (port_checks) begin
      if (!reg_ack && reg_rdata != 32'd0) begin
        check(1'b0, "reg_rdata is 0 while reg_ack is 0");
      end
      if (!ctl_rst_n && (reg_ack || irq_done)) begin
        check(1'b0, "reg_ack and irq_done are 0 during a control reset");
      end
      if (reg_ack && ack_before && reg_rdata != rdata_before) begin
        check(1'b0, "reg_rdata holds while reg_ack is 1");
      end
      if (reg_ack && !ack_before && !req_before) begin
        check(1'b0, "reg_ack rises only for a request");
      end
    end
    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;
  end

  always @(negedge ctl_rst_n) begin
    ctl_resets++;
  end

  // each path to a synchronizer may take any time inside the crossing bound
  always @(capture_busy) capture_busy_late <= #(busy_delay) capture_busy;
  always @(pass_busy) pass_busy_late <= #(busy_delay) pass_busy;
  always @(done) done_late <= #(result_delay) done;
  always @(snapshot_valid) snapshot_valid_late <= #(result_delay) snapshot_valid;

  // the edges at which the core takes the end of a run or a capture
  always @(posedge clk) begin
    if (run_done) begin
      done_rise = $realtime;
    end
    if (capture_done) begin
      snapshot_rise = $realtime;
    end
  end

  always @(negedge capture_busy) capture_busy_fall = $realtime;

  // a start that the core executes between DONE and the fall of PASS_BUSY
  always @(posedge clk) begin
    if (u_bridge.executing_command && u_bridge.start_command && u_bridge.pass_end != 3'd0) begin
      tail_starts++;
    end
  end
  always @(negedge pass_busy) pass_busy_fall = $realtime;

  // a ctl_clk edge that falls while a result bit is still on its way
  always @(posedge ctl_clk) begin
    if (end_checks && $realtime - done_rise < result_delay) begin
      done_straddles++;
    end
    if (end_checks && $realtime - snapshot_rise < result_delay) begin
      snapshot_straddles++;
    end
  end

  // every word that a STATUS read can load: a busy bit never falls before the result of its end
  always @(negedge ctl_clk) begin
    if (end_checks && status_before[1] && !u_regs.status[1] && !u_regs.status[2]) begin
      check(1'b0, $sformatf("STATUS 0x%03h: PASS_BUSY fell without DONE", u_regs.status));
    end
    if (end_checks && status_before[0] && !u_regs.status[0] && !u_regs.status[6]) begin
      check(1'b0, $sformatf("STATUS 0x%03h: CAPTURE_BUSY fell without SNAPSHOT_VALID", u_regs.status));
    end
    status_before = u_regs.status;
  end

  always @(negedge rst_n) begin
    core_resets++;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 30) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  task automatic ctl_cycles(input int count);
    repeat (count) @(negedge ctl_clk);
  endtask

  // four-phase master; a control reset cuts the access off, as it resets the master too
  task automatic access(input bit write, input logic [9:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output bit acked, output int latency);
    int resets;
    resets = ctl_resets;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    acked = 1'b0;
    latency = 0;
    rdata = 32'd0;
    while (!acked && latency < 2000) begin
      @(negedge ctl_clk);
      latency++;
      if (ctl_resets != resets) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 10'd0;
    reg_wdata = 32'd0;
    if (!acked) begin
      check(1'b0, $sformatf("no acknowledge for 0x%03h", addr));
      return;
    end
    while (reg_ack && ctl_resets == resets) begin
      @(negedge ctl_clk);
    end
  endtask

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit acked;
    int latency;
    access(1'b1, addr, data, rdata, acked, latency);
    check(acked && rdata == 32'd0, $sformatf("write of 0x%03h acknowledged with 0", addr));
  endtask

  task automatic read_reg(input logic [9:0] addr, output logic [31:0] rdata);
    bit acked;
    int latency;
    access(1'b0, addr, 32'd0, rdata, acked, latency);
  endtask

  task automatic expect_reg(input logic [9:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(addr, value);
    check(value == expected, $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(STATUS, value);
    check((value & mask) == expected, $sformatf("%s: STATUS 0x%02h, expected 0x%02h under 0x%02h", what, value, expected, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int limit, input string what);
    logic [31:0] value;
    int count;
    count = 0;
    value = 32'd0;
    while (count < limit) begin
      read_reg(STATUS, value);
      if ((value & mask) == expected) begin
        break;
      end
      count++;
    end
    check((value & mask) == expected, $sformatf("%s: STATUS 0x%02h, waiting for 0x%02h under 0x%02h", what, value, expected, mask));
  endtask

  task automatic configure(input int segments, input int passes, input int chip);
    written[0] = 32'(segments);
    written[1] = 32'(passes);
    written[2] = $urandom;
    written[3] = $urandom;
    written[4] = $urandom;
    written[5] = 32'(chip);
    written[6] = $urandom;
    written[7] = 32'($urandom_range(255));
    written[8] = 32'($urandom_range(15));
    written[9] = 32'($urandom_range(65535));
    write_reg(SEGMENTS, written[0]);
    write_reg(PASSES, written[1]);
    write_reg(CARRIER_START, written[2]);
    write_reg(CARRIER_STEP, written[3]);
    write_reg(CODE_RATE, written[4]);
    write_reg(CODE_START_CHIP, written[5]);
    write_reg(CODE_START_FRACTION, written[6]);
    write_reg(CODE_SIGNS, written[7]);
    write_reg(ACC_SHIFT, written[8]);
    write_reg(THRESHOLD, written[9]);
  endtask

  task automatic load_codes(input int first, input int last);
    write_reg(CODE_ADDR, 32'(first));
    for (int w = first; w <= last; w++) begin
      write_reg(CODE_DATA_LOW, codes[w][31:0]);
      write_reg(CODE_DATA_HIGH, codes[w][63:32]);
    end
  endtask

  task automatic capture(input int length);
    write_reg(CAPTURE_LENGTH, 32'(length));
    write_reg(COMMAND, ARM);
    for (int b = 0; b < (length + 3) / 4; b++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_data = beats[b % 1024];
    end
    @(negedge clk);
    smp_valid = 1'b0;
    wait_status(CAPTURE_BUSY | SNAPSHOT_VALID, SNAPSHOT_VALID, 20, "capture ends");
  endtask

  task automatic core_reset(input real delay, input real hold);
    #(delay);
    rst_n = 1'b0;
    #(hold);
    rst_n = 1'b1;
  endtask

  task automatic ctl_reset(input real delay, input real hold);
    #(delay);
    ctl_rst_n = 1'b0;
    #(hold);
    ctl_rst_n = 1'b1;
  endtask

  task automatic expect_results(input int passes, input string what);
    int best;
    best = 0;
    for (int p = 0; p < 8; p++) begin
      if (p < passes) begin
        expect_reg(10'h080 + 10'(4 * p), {1'(p % 2), 6'd0, 9'(511 - p), 7'd0, 9'(p * 61 + 7)}, $sformatf("%s RESULT_LAG(%0d)", what, p));
        expect_reg(10'h081 + 10'(4 * p), {8'd0, top_power_of(p)}, $sformatf("%s RESULT_TOP(%0d)", what, p));
        expect_reg(10'h082 + 10'(4 * p), 32'(p * 3 + 1), $sformatf("%s RESULT_SECOND(%0d)", what, p));
        expect_reg(10'h083 + 10'(4 * p), 32'hF000_0000 + 32'(p), $sformatf("%s RESULT_TOTAL(%0d)", what, p));
        if (top_power_of(p) > top_power_of(best)) begin
          best = p;
        end
      end else begin
        expect_reg(10'h080 + 10'(4 * p), 32'd0, $sformatf("%s RESULT_LAG(%0d) cleared", what, p));
        expect_reg(10'h083 + 10'(4 * p), 32'd0, $sformatf("%s RESULT_TOTAL(%0d) cleared", what, p));
      end
    end
    expect_reg(PASSES_DONE, 32'(passes), {what, " PASSES_DONE"});
    expect_reg(BEST_PASS, 32'(best), {what, " BEST_PASS"});
  endtask

  task automatic check_started_config(input string what);
    for (int i = 0; i < 10; i++) begin
      check(started_config[i] == written[i], $sformatf("%s: configuration word %0d 0x%08h, written 0x%08h", what, i, started_config[i], written[i]));
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] high;
    bit          acked;
    int          latency;
    int          starts;
    int          lost;
    int          completed;

    passed = 0;
    failed = 0;
    ctl_resets = 0;
    core_resets = 0;
    run_starts = 0;
    window_clock_errors = 0;
    port_checks = 1'b0;
    busy_delay = 0.0;
    result_delay = 0.0;
    run_extra = 0;
    end_checks = 1'b0;
    status_before = 10'd0;
    done_rise = -1.0e6;
    snapshot_rise = -1.0e6;
    done_straddles = 0;
    tail_starts = 0;
    snapshot_straddles = 0;
    for (int w = 0; w < 640; w++) begin
      codes[w] = {$urandom, $urandom};
    end
    for (int b = 0; b < 1024; b++) begin
      beats[b] = 16'($urandom);
    end

    scan_mode = 1'b0;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 10'd0;
    reg_wdata = 32'd0;
    smp_valid = 1'b0;
    smp_data = 16'd0;
    #200;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    port_checks = 1'b1;
    ctl_cycles(10);
    check(reg_ack === 1'b0 && irq_done === 1'b0 && reg_rdata === 32'd0, "port outputs known after reset");
    check({capture_busy, pass_busy, done, err_illegal, err_busy, snapshot_valid, codes_valid, core_ack, core_ready} === 9'b000000001,
          "core status known after reset");

    // control registers
    expect_reg(10'h000, 32'h5441_4301, "ID");
    expect_reg(STATUS, 32'd0, "STATUS after reset");
    write_reg(CARRIER_START, 32'hDEAD_BEEF);
    write_reg(CODE_START_CHIP, 32'hFFFF_FFFF);
    write_reg(MEM_ADDR, 32'hFFFF_FFFF);
    write_reg(10'h003, 32'h1234_5678);
    write_reg(SNAPSHOT_LENGTH, 32'h1234_5678);
    write_reg(MEM_DATA_HIGH, 32'h1234_5678);
    access(1'b0, CARRIER_START, 32'd0, value, acked, latency);
    check(value == 32'hDEAD_BEEF && latency <= 4, $sformatf("CARRIER_START 0x%08h after %0d cycles", value, latency));
    expect_reg(CODE_START_CHIP, 32'h0000_3FFF, "CODE_START_CHIP width");
    expect_reg(MEM_ADDR, 32'h0000_7FFF, "MEM_ADDR width");
    expect_reg(10'h003, 32'd0, "unlisted address");
    expect_reg(COMMAND, 32'd0, "COMMAND reads 0");
    expect_reg(CODE_DATA_HIGH, 32'd0, "CODE_DATA_HIGH reads 0");
    expect_reg(MEM_DATA_HIGH, 32'd0, "MEM_DATA_HIGH after reset");
    access(1'b0, SNAPSHOT_LENGTH, 32'd0, value, acked, latency);
    check(value == 32'd0 && latency <= 16, $sformatf("SNAPSHOT_LENGTH core read after %0d cycles", latency));
    $display("core read acknowledged after %0d ctl_clk cycles", latency);

    // illegal starts and the interrupt
    configure(1, 1, 0);
    write_reg(COMMAND, START);
    expect_status(32'hFF, DONE | ERR_ILLEGAL, "start without codes or snapshot");
    ctl_cycles(2);
    check(irq_done, "irq_done follows DONE");
    write_reg(STATUS, DONE);
    expect_status(32'hFF, ERR_ILLEGAL, "DONE cleared alone");
    ctl_cycles(2);
    check(!irq_done, "irq_done falls with DONE");
    write_reg(STATUS, 32'hFF);
    expect_status(32'hFF, 32'd0, "sticky bits cleared");

    // code memory through the register port
    load_codes(0, 638);
    expect_status(CODES_VALID, 32'd0, "639 words do not make the codes valid");
    load_codes(639, 639);
    expect_status(CODES_VALID, CODES_VALID, "word 639 sets CODES_VALID");
    expect_reg(CODE_ADDR, 32'd640, "CODE_ADDR advanced");
    write_reg(CODE_ADDR, 32'd1023);
    write_reg(CODE_DATA_LOW, 32'h0123_4567);
    write_reg(CODE_DATA_HIGH, 32'h89AB_CDEF);
    expect_reg(CODE_ADDR, 32'd0, "CODE_ADDR wraps");
    for (int w = 0; w < 640; w += 71) begin
      write_reg(MEM_ADDR, 32'h1000 + 32'(w));
      expect_reg(MEM_DATA_LOW, codes[w][31:0], $sformatf("code word %0d low", w));
      expect_reg(MEM_DATA_HIGH, codes[w][63:32], $sformatf("code word %0d high", w));
    end
    write_reg(MEM_ADDR, 32'h1000 + 32'd1023);
    expect_reg(MEM_DATA_LOW, 32'h0123_4567, "code word 1023 low");
    expect_reg(MEM_DATA_HIGH, 32'h89AB_CDEF, "code word 1023 high");

    // capture and the snapshot window
    write_reg(CAPTURE_LENGTH, 32'd0);
    write_reg(COMMAND, ARM);
    expect_status(32'hFF, ERR_ILLEGAL | CODES_VALID, "arming with length 0");
    write_reg(CAPTURE_LENGTH, 32'd65537);
    write_reg(COMMAND, ARM);
    write_reg(STATUS, ERR_ILLEGAL);
    capture(2048);
    expect_reg(SNAPSHOT_LENGTH, 32'd2048, "SNAPSHOT_LENGTH");
    write_reg(MEM_ADDR, 32'd5);
    expect_reg(MEM_DATA_LOW, {beats[21], beats[20]}, "snapshot word 5 low");
    expect_reg(MEM_DATA_HIGH, {beats[23], beats[22]}, "snapshot word 5 high");
    write_reg(MEM_ADDR, 32'h2000 + 32'd1025);
    expect_reg(MEM_DATA_LOW, {20'h12345, 12'd1025}, "accumulator window");
    expect_reg(MEM_DATA_HIGH, 32'h0000_ABCD, "accumulator window high");
    write_reg(MEM_ADDR, 32'h3000 + 32'd700);
    expect_reg(MEM_DATA_LOW, {8'd0, 14'h155, 10'd700}, "unit 0 window");
    write_reg(MEM_ADDR, 32'h4000 + 32'd3);
    expect_reg(MEM_DATA_LOW, {8'd0, 14'h0AA, 10'd3}, "unit 1 window");
    expect_reg(MEM_DATA_HIGH, 32'd0, "unit 1 window high");
    write_reg(MEM_ADDR, 32'h5000);
    expect_reg(MEM_DATA_LOW, 32'd0, "select 5 reads 0");
    check(window_clock_errors == 0, "window requests find their clocks running");

    // legality at both sides of each edge
    configure(4, 1, 0);
    write_reg(COMMAND, START);
    expect_status(32'h1F, DONE | ERR_ILLEGAL, "S = 4 needs 2560 samples");
    write_reg(STATUS, 32'h1C);
    configure(0, 1, 0);
    write_reg(COMMAND, START);
    expect_status(32'h1F, DONE | ERR_ILLEGAL, "S = 0");
    write_reg(STATUS, 32'h1C);
    configure(3, 9, 0);
    write_reg(COMMAND, START);
    expect_status(32'h1F, DONE | ERR_ILLEGAL, "P = 9");
    write_reg(STATUS, 32'h1C);
    configure(3, 0, 0);
    write_reg(COMMAND, START);
    expect_status(32'h1F, DONE | ERR_ILLEGAL, "P = 0");
    write_reg(STATUS, 32'h1C);
    configure(3, 1, 10230);
    write_reg(COMMAND, START);
    expect_status(32'h1F, DONE | ERR_ILLEGAL, "chip 10230");
    write_reg(STATUS, 32'h1C);
    check(run_starts == 0, "no illegal start reaches the sequencer");

    // a legal run of eight passes
    configure(3, 8, 10229);
    starts = run_starts;
    write_reg(COMMAND, START);
    expect_status(32'h1F, PASS_BUSY, "legal start");
    check(run_starts == starts + 1, "run started");
    check_started_config("start");
    write_reg(COMMAND, START);
    write_reg(COMMAND, ARM);
    write_reg(CODE_ADDR, 32'd7);
    write_reg(CODE_DATA_HIGH, 32'd1);
    expect_reg(CODE_ADDR, 32'd7, "rejected code write keeps CODE_ADDR");
    write_reg(MEM_ADDR, 32'd0);
    expect_reg(MEM_DATA_LOW, 32'd0, "window read during a run");
    expect_status(32'h1F, PASS_BUSY | ERR_BUSY, "commands during a run");
    expect_reg(PASSES_DONE, 32'd0, "PASSES_DONE early");
    wait_status(32'h1F, DONE | ERR_BUSY, 3000, "run ends");
    check(run_starts == starts + 1, "busy start rejected");
    expect_results(8, "eight passes");
    expect_reg(SEGMENT_CYCLES, 32'(7000 + 10 * run_starts), "SEGMENT_CYCLES");
    expect_reg(INPUT_POWER, 32'(input_power), "INPUT_POWER");
    write_reg(STATUS, 32'h1C);

    // aborted run keeps the passes that ended and sets no DONE
    configure(3, 5, 0);
    write_reg(COMMAND, START);
    expect_results(0, "start clears results");
    expect_reg(SEGMENT_CYCLES, 32'd0, "start clears SEGMENT_CYCLES");
    value = 32'd0;
    for (int i = 0; i < 400 && value != 32'd2; i++) begin
      read_reg(PASSES_DONE, value);
    end
    write_reg(COMMAND, ABORT | START);
    expect_status(32'h1F, 32'd0, "aborted run");
    expect_results(2, "aborted run");
    ctl_cycles(100);
    expect_status(32'h1F, 32'd0, "no DONE after the abort");
    write_reg(COMMAND, ABORT);
    expect_status(32'h1F, 32'd0, "abort while idle");

    // arm and start together: the start finds the capture running
    write_reg(CAPTURE_LENGTH, 32'd1024);
    write_reg(COMMAND, ARM | START);
    expect_status(32'h5F, CAPTURE_BUSY | ERR_BUSY, "arm and start together");
    write_reg(COMMAND, ABORT);
    expect_status(32'h5F, ERR_BUSY, "aborted capture");
    expect_reg(SNAPSHOT_LENGTH, 32'd0, "aborted capture leaves no snapshot");
    write_reg(STATUS, 32'h1C);
    capture(2048);

    // core reset alone while idle
    core_reset(0.0, 150.0);
    ctl_cycles(10);
    expect_status(32'hFF, 32'd0, "core reset clears the core status");
    expect_reg(CARRIER_START, written[2], "control registers survive a core reset");
    expect_reg(SNAPSHOT_LENGTH, 32'd0, "core reset clears SNAPSHOT_LENGTH");
    expect_reg(10'h081, 32'd0, "core reset clears results");

    // a core access that starts during a core reset waits for it
    fork
      core_reset(10.0, 400.0);
      begin
        #150;
        access(1'b0, BEST_PASS, 32'd0, value, acked, latency);
      end
    join
    check(acked && value == 32'd0 && latency > 10, $sformatf("core access during a core reset waits, %0d cycles", latency));
    expect_status(ACCESS_LOST, 32'd0, "access started in a core reset is not lost");

    // a control access in the first cycle after a core reset
    fork
      core_reset(5.0, 200.0);
      begin
        wait (!rst_n);
        wait (rst_n);
        access(1'b0, CARRIER_START, 32'd0, value, acked, latency);
        check(acked && value == written[2] && latency <= 4, "control read right after a core reset");
        access(1'b0, SNAPSHOT_LENGTH, 32'd0, value, acked, latency);
        check(acked && value == 32'd0, "core read right after a core reset");
      end
    join
    expect_status(ACCESS_LOST, 32'd0, "nothing lost");

    // core reset in the middle of core accesses
    load_codes(0, 639);
    capture(2048);
    lost = 0;
    completed = 0;
    for (int step = 0; step < 40; step++) begin
      fork
        access(1'b0, INPUT_POWER, 32'd0, value, acked, latency);
        core_reset(real'(step) * 7.3, 110.0);
      join
      read_reg(STATUS, high);
      if (high & ACCESS_LOST) begin
        lost++;
        check(acked && value == 32'd0, $sformatf("lost read returns 0, step %0d", step));
        write_reg(STATUS, ACCESS_LOST);
        expect_status(ACCESS_LOST, 32'd0, "ACCESS_LOST cleared");
      end else begin
        completed++;
        check(acked, $sformatf("read completes, step %0d", step));
      end
      load_codes(639, 639);
      capture(1024);
    end
    $display("core reset inside a read: %0d lost, %0d completed", lost, completed);
    check(lost > 0 && completed > 0, "both outcomes of a core reset inside a read are reached");

    // core reset inside code writes and starts
    for (int step = 0; step < 24; step++) begin
      load_codes(639, 639);
      capture(2048);
      configure(3, 2, 0);
      fork
        access(1'b1, COMMAND, START, value, acked, latency);
        core_reset(real'(step) * 11.0, 120.0);
      join
      check(acked && value == 32'd0, $sformatf("start cut by a core reset is acknowledged, step %0d", step));
      ctl_cycles(10);
      read_reg(STATUS, high);
      check((high & 32'h83) == 32'd0 && ((high & 32'h1C) == 32'd0 || (high & 32'h3C) == (DONE | ERR_ILLEGAL)),
            $sformatf("core reset leaves nothing running, step %0d: 0x%02h", step, high));
      write_reg(STATUS, 32'h3C);
      write_reg(CODE_ADDR, 32'd639);
      write_reg(CODE_DATA_LOW, 32'h5555_AAAA);
      fork
        access(1'b1, CODE_DATA_HIGH, 32'h3C3C_C3C3, value, acked, latency);
        core_reset(real'(step) * 11.0, 120.0);
      join
      read_reg(CODE_ADDR, value);
      read_reg(STATUS, high);
      check(acked && (((high & ACCESS_LOST) != 0 && value == 32'd639) || ((high & ACCESS_LOST) == 0 && value == 32'd640)),
            $sformatf("code write and core reset, step %0d: CODE_ADDR %0d STATUS 0x%02h", step, value, high));
      write_reg(STATUS, ACCESS_LOST);
    end

    // control reset alone during a run: the run goes on and DONE raises the interrupt again
    load_codes(0, 639);
    capture(2048);
    configure(3, 3, 17);
    write_reg(COMMAND, START);
    ctl_reset(40.0, 120.0);
    ctl_cycles(1);
    expect_reg(CARRIER_START, 32'd0, "control reset clears the control registers");
    expect_status(PASS_BUSY, PASS_BUSY, "run survives a control reset");
    wait_status(32'h1F, DONE, 3000, "run ends after a control reset");
    ctl_cycles(2);
    check(irq_done, "irq_done after the run");
    check_started_config("start before a control reset");
    expect_results(3, "run across a control reset");
    ctl_reset(3.0, 110.0);
    check(!irq_done, "irq_done held at 0 in a control reset");
    ctl_cycles(8);
    check(irq_done, "irq_done rises again after a control reset");
    write_reg(STATUS, DONE);

    // control reset inside a start: the run takes the configuration written, or does not run
    starts = run_starts;
    for (int step = 0; step < 40; step++) begin
      configure(3, 1, step);
      completed = run_starts;
      fork
        access(1'b1, COMMAND, START, value, acked, latency);
        ctl_reset(real'(step) * 6.1, 110.0);
      join
      ctl_cycles(1);
      access(1'b0, SEGMENTS, 32'd0, value, acked, latency);
      check(acked && value == 32'd0 && latency <= 4, $sformatf("control read in the first cycle after a control reset, step %0d", step));
      access(1'b0, BEST_PASS, 32'd0, value, acked, latency);
      check(acked, $sformatf("first core access after a control reset completes, step %0d", step));
      if (run_starts != completed) begin
        check_started_config($sformatf("start cut by a control reset, step %0d", step));
        wait_status(32'h1F, DONE, 3000, "run ends");
        write_reg(STATUS, DONE);
      end
      expect_status(32'h3F, 32'd0, $sformatf("status after a start and a control reset, step %0d", step));
    end
    $display("control reset inside a start: %0d of 40 taken", run_starts - starts);
    check(run_starts - starts > 0 && run_starts - starts < 40, "both outcomes of a control reset inside a start are reached");

    // control reset inside code writes
    for (int step = 0; step < 30; step++) begin
      write_reg(CODE_ADDR, 32'd100);
      write_reg(CODE_DATA_LOW, 32'(step));
      fork
        access(1'b1, CODE_DATA_HIGH, 32'hC0DE_0000 + 32'(step), value, acked, latency);
        ctl_reset(real'(step) * 7.7, 110.0);
      join
      ctl_cycles(1);
      write_reg(MEM_ADDR, 32'h1000 + 32'd100);
      read_reg(MEM_DATA_LOW, value);
      read_reg(MEM_DATA_HIGH, high);
      check((value == 32'(step) && high == 32'hC0DE_0000 + 32'(step)) || {high, value} == codes[100],
            $sformatf("code word after a control reset in its write, step %0d", step));
      write_reg(CODE_ADDR, 32'd100);
      write_reg(CODE_DATA_LOW, codes[100][31:0]);
      write_reg(CODE_DATA_HIGH, codes[100][63:32]);
    end

    // back-to-back requests
    for (int i = 0; i < 20; i++) begin
      write_reg(THRESHOLD, 32'(i));
      access(1'b0, THRESHOLD, 32'd0, value, acked, latency);
      check(value == 32'(i), "back-to-back write and read");
    end

    // ends of runs and captures at every phase of ctl_clk, polled at every read, with
    // each result bit reaching its synchronizer 11 ns after the busy bit
    result_delay = 11.0;
    write_reg(STATUS, 32'h3FF);
    end_checks = 1'b1;
    for (int phase = 0; phase < 16; phase++) begin
      configure(3, 1, phase);
      run_extra = phase;
      starts = run_starts;
      write_reg(COMMAND, START);
      check(run_starts == starts + 1, $sformatf("run started at phase %0d", phase));
      value = PASS_BUSY;
      for (int i = 0; i < 3000 && (value & PASS_BUSY) != 0; i++) begin
        read_reg(STATUS, value);
      end
      check((value & (PASS_BUSY | DONE)) == DONE, $sformatf("end of a run at phase %0d: STATUS 0x%03h", phase, value));
      check($rtoi((pass_busy_fall - done_rise) / 11.764 + 0.5) == 4,
            $sformatf("PASS_BUSY falls in the core four cycles after DONE rises, phase %0d", phase));
      write_reg(STATUS, DONE);

      write_reg(CAPTURE_LENGTH, 32'd2048);
      write_reg(COMMAND, ARM);
      fork
        begin
          repeat (phase) @(negedge clk);
          for (int b = 0; b < 512; b++) begin
            @(negedge clk);
            smp_valid = 1'b1;
            smp_data = beats[b];
          end
          @(posedge clk);
          take_time = $realtime;
          @(negedge clk);
          smp_valid = 1'b0;
        end
        begin
          value = CAPTURE_BUSY;
          for (int i = 0; i < 200 && (value & CAPTURE_BUSY) != 0; i++) begin
            read_reg(STATUS, value);
          end
        end
      join
      check((value & (CAPTURE_BUSY | SNAPSHOT_VALID)) == SNAPSHOT_VALID,
            $sformatf("end of a capture at phase %0d: STATUS 0x%03h", phase, value));
      check($rtoi((snapshot_rise - take_time) / 11.764 + 0.5) == 3 && $rtoi((capture_busy_fall - take_time) / 11.764 + 0.5) == 7,
            $sformatf("SNAPSHOT_VALID rises three and CAPTURE_BUSY falls seven cycles after the last beat, phase %0d", phase));
    end
    end_checks = 1'b0;
    result_delay = 0.0;
    run_extra = 0;
    $display("result bits in flight at a ctl_clk edge: %0d ends of runs, %0d ends of captures", done_straddles, snapshot_straddles);
    check(done_straddles > 0 && snapshot_straddles > 0, "a result bit is in flight at a ctl_clk edge at some end");

    // ARM with START around the end of a run, one clk cycle later each time. Taken during the run both are
    // refused, taken after it the arming runs and the start is refused, and PASS_BUSY falls in every case
    completed = 0;
    for (int offset = 0; offset < 28; offset++) begin
      configure(3, 1, 0);
      starts = run_starts;
      write_reg(COMMAND, START);
      wait (run_active && run_countdown == 2 + offset);
      @(negedge clk);
      access(1'b1, COMMAND, ARM | START, value, acked, latency);
      wait_status(PASS_BUSY, 32'd0, 100, $sformatf("ARM with START %0d cycles before the end of a run", offset));
      read_reg(STATUS, value);
      check(run_starts == starts + 1 && (value & (DONE | ERR_BUSY)) == (DONE | ERR_BUSY),
            $sformatf("ARM with START %0d cycles before the end of a run: STATUS 0x%03h", offset, value));
      if (value & CAPTURE_BUSY) begin
        completed++;
        for (int b = 0; b < 512; b++) begin
          @(negedge clk);
          smp_valid = 1'b1;
          smp_data = beats[b];
        end
        @(negedge clk);
        smp_valid = 1'b0;
        wait_status(CAPTURE_BUSY | SNAPSHOT_VALID, SNAPSHOT_VALID, 200, "capture armed at the end of a run");
      end
      write_reg(STATUS, DONE | ERR_BUSY);
    end
    $display("ARM with START around the end of a run: %0d of 28 armed, %0d starts between DONE and PASS_BUSY falling",
             completed, tail_starts);
    check(completed > 0 && completed < 28 && tail_starts > 0, "ARM with START reaches every outcome at the end of a run");

    check(window_clock_errors == 0, "every window and code access finds its clock running");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #60ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
