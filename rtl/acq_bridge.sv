module acq_bridge (
  input  logic        clk,
  input  logic        record_clk,
  input  logic        rst_n,
  input  logic        ctl_rst_n,

  input  logic        core_req,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_data,
  input  logic [9:0]  code_addr,
  input  logic [14:0] mem_addr,
  input  logic [16:0] capture_length,
  input  logic [6:0]  segments,
  input  logic [3:0]  passes,
  input  logic [31:0] carrier_start,
  input  logic [31:0] carrier_step,
  input  logic [31:0] code_rate,
  input  logic [13:0] code_start_chip,
  input  logic [31:0] code_start_fraction,
  input  logic [7:0]  code_signs,
  input  logic [3:0]  acc_shift,
  input  logic [15:0] threshold,
  output logic        core_ack,
  output logic        core_ready,
  output logic [63:0] core_rdata,
  output logic        capture_busy,
  output logic        pass_busy,
  output logic        done,
  output logic        err_illegal,
  output logic        err_busy,
  output logic        snapshot_valid,
  output logic        codes_valid,
  output logic        acc_saturated,
  output logic        inverse_clipped,

  output logic        capture_arm,
  output logic        capture_abort,
  input  logic        capture_done,
  input  logic [16:0] snapshot_length,
  input  logic [20:0] input_power,

  output logic        run_start,
  output logic        run_abort,
  output logic [6:0]  cfg_segments,
  output logic [3:0]  cfg_passes,
  output logic [31:0] cfg_carrier_start,
  output logic [31:0] cfg_carrier_step,
  output logic [31:0] cfg_code_rate,
  output logic [13:0] cfg_code_start_chip,
  output logic [31:0] cfg_code_start_fraction,
  output logic [7:0]  cfg_code_signs,
  output logic [3:0]  cfg_acc_shift,
  output logic [15:0] cfg_threshold,
  input  logic        result_valid,
  input  logic [2:0]  result_pass,
  input  logic [8:0]  result_top_lag,
  input  logic [8:0]  result_second_lag,
  input  logic        result_detect,
  input  logic [23:0] result_top_power,
  input  logic [23:0] result_second_power,
  input  logic [31:0] result_total_power,
  input  logic        run_done,
  input  logic [15:0] segment_cycles,
  input  logic        acc_clip,
  input  logic        drain_clip,
  input  logic        inverse_clip,

  output logic        code_write,
  output logic [11:0] win_addr,
  output logic        win_snap_req,
  input  logic        win_snap_valid,
  input  logic [63:0] win_snap_data,
  output logic        win_code_req,
  input  logic        win_code_valid,
  input  logic [63:0] win_code_data,
  output logic        win_acc_req,
  input  logic        win_acc_valid,
  input  logic [63:0] win_acc_data,
  output logic        win_unit0_req,
  input  logic        unit0_read_data_valid,
  input  logic [23:0] unit0_read_data,
  output logic        win_unit1_req,
  input  logic        unit1_read_data_valid,
  input  logic [23:0] unit1_read_data,

  output logic        capture_clock_on,
  output logic        record_clock_on,
  output logic        win_snap_on,
  output logic        code_clock_on,
  output logic        win_acc_on,
  output logic        win_unit0_on,
  output logic        win_unit1_on
);

  localparam logic [2:0] CORE_IDLE = 3'd0;
  localparam logic [2:0] CORE_OPEN = 3'd1;
  localparam logic [2:0] CORE_EXECUTE = 3'd2;
  localparam logic [2:0] CORE_WINDOW = 3'd3;
  localparam logic [2:0] CORE_FINISH = 3'd4;

  localparam int GATE_CAPTURE = 0;
  localparam int GATE_RECORD = 1;
  localparam int GATE_SNAP = 2;
  localparam int GATE_CODE = 3;
  localparam int GATE_ACC = 4;
  localparam int GATE_UNIT0 = 5;
  localparam int GATE_UNIT1 = 6;

  logic        req_sync;
  logic        ctl_alive;

  logic [2:0]  state;
  logic [2:0]  timer;
  logic        access_live;
  logic        access_rejected;
  logic [6:0]  access_gate;
  logic [2:0]  capture_tail;
  logic [2:0]  record_tail;

  logic        is_command;
  logic        is_status;
  logic        is_code;
  logic        is_window;
  logic        access_command;
  logic        access_status;
  logic        access_code;
  logic        access_window;
  logic        access_arm_legal;
  logic        access_start_legal;
  logic        busy;
  logic        capturing;
  logic        running;
  logic [2:0]  capture_end;
  logic [2:0]  pass_end;
  logic [2:0]  window_select;
  logic        window_known;
  logic        window_return;
  logic [63:0] window_data;
  logic [6:0]  gate_request;

  logic        abort_command;
  logic        arm_command;
  logic        start_command;
  logic        arm_legal;
  logic        segments_legal;
  logic        passes_legal;
  logic        start_legal;
  logic        arm_taken;
  logic        start_taken;
  logic        executing_command;
  logic [16:0] start_length;
  logic [31:0] read_value;

  logic [7:0][8:0]  top_lags;
  logic [7:0][8:0]  second_lags;
  logic [7:0]       detects;
  logic [7:0][23:0] top_powers;
  logic [7:0][23:0] second_powers;
  logic [7:0][31:0] total_powers;
  logic [3:0]       passes_done;
  logic [2:0]       best_pass;
  logic [23:0]      best_power;
  logic [15:0]      last_segment_cycles;

  // crossings from the control side
  sync_cell u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_req),
    .q     (req_sync)
  );

  sync_cell u_ctl_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctl_rst_n),
    .q     (ctl_alive)
  );

  // access decode
  assign is_command = access_write && access_addr == 10'h001;
  assign is_status = access_write && access_addr == 10'h002;
  assign is_code = access_write && access_addr == 10'h022;
  assign is_window = !access_write && access_addr == 10'h031;
  assign busy = capturing || running;
  assign window_select = mem_addr[14:12];
  assign window_known = window_select <= 3'd4;

  always_comb begin
    gate_request = 7'd0;
    if (is_command) begin
      gate_request[GATE_CAPTURE] = 1'b1;
      gate_request[GATE_RECORD] = 1'b1;
    end else if (is_code && !busy) begin
      gate_request[GATE_CODE] = 1'b1;
    end else if (is_window && !busy) begin
      case (window_select)
        3'd0: gate_request[GATE_SNAP] = 1'b1;
        3'd1: gate_request[GATE_CODE] = 1'b1;
        3'd2: gate_request[GATE_ACC] = 1'b1;
        3'd3: gate_request[GATE_UNIT0] = 1'b1;
        3'd4: gate_request[GATE_UNIT1] = 1'b1;
        default: gate_request = 7'd0;
      endcase
    end
  end

  // abort goes alone, and arm is taken ahead of start
  assign abort_command = access_data[2];
  assign arm_command = access_data[1] && !access_data[2];
  assign start_command = access_data[0] && !access_data[2];
  assign start_length = (17'(segments) + 17'd1) << 9;
  assign arm_legal = capture_length != 17'd0 && capture_length <= 17'd65536;
  assign segments_legal = segments != 7'd0 && segments <= 7'd120;
  assign passes_legal = passes != 4'd0 && passes <= 4'd8;
  assign start_legal = segments_legal && passes_legal && start_length <= snapshot_length && codes_valid && code_start_chip <= 14'd10229;
  assign executing_command = state == CORE_EXECUTE && access_command;
  assign arm_taken = executing_command && arm_command && !access_rejected && access_arm_legal;
  assign start_taken = executing_command && start_command && !access_rejected && !arm_taken && access_start_legal;

  // core register reads
  always_comb begin
    case (access_addr)
      10'h040: read_value = {15'd0, snapshot_length};
      10'h041: read_value = {11'd0, input_power};
      10'h042: read_value = {16'd0, last_segment_cycles};
      10'h043: read_value = {28'd0, passes_done};
      10'h044: read_value = {29'd0, best_pass};
      default: read_value = 32'd0;
    endcase
    if (access_addr[9:5] == 5'b00100) begin
      case (access_addr[1:0])
        2'd0: read_value = {detects[access_addr[4:2]], 6'd0, second_lags[access_addr[4:2]], 7'd0, top_lags[access_addr[4:2]]};
        2'd1: read_value = {8'd0, top_powers[access_addr[4:2]]};
        2'd2: read_value = {8'd0, second_powers[access_addr[4:2]]};
        default: read_value = total_powers[access_addr[4:2]];
      endcase
    end
  end

  always_comb begin
    case (window_select)
      3'd0: begin
        window_return = win_snap_valid;
        window_data = win_snap_data;
      end
      3'd1: begin
        window_return = win_code_valid;
        window_data = win_code_data;
      end
      3'd2: begin
        window_return = win_acc_valid;
        window_data = win_acc_data;
      end
      3'd3: begin
        window_return = unit0_read_data_valid;
        window_data = {40'd0, unit0_read_data};
      end
      default: begin
        window_return = unit1_read_data_valid;
        window_data = {40'd0, unit1_read_data};
      end
    endcase
  end

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CORE_IDLE;
      timer <= 3'd0;
      access_live <= 1'b0;
      access_rejected <= 1'b0;
      access_command <= 1'b0;
      access_status <= 1'b0;
      access_code <= 1'b0;
      access_window <= 1'b0;
      access_arm_legal <= 1'b0;
      access_start_legal <= 1'b0;
      access_gate <= 7'd0;
      core_ack <= 1'b0;
      core_ready <= 1'b0;
      code_write <= 1'b0;
      win_addr <= 12'd0;
      win_snap_req <= 1'b0;
      win_code_req <= 1'b0;
      win_acc_req <= 1'b0;
      win_unit0_req <= 1'b0;
      win_unit1_req <= 1'b0;
    end else begin
      core_ready <= ctl_alive && state == CORE_IDLE;
      code_write <= 1'b0;
      win_addr <= 12'd0;
      win_snap_req <= 1'b0;
      win_code_req <= 1'b0;
      win_acc_req <= 1'b0;
      win_unit0_req <= 1'b0;
      win_unit1_req <= 1'b0;

      if (!ctl_alive) begin
        access_live <= 1'b0;
        core_ack <= 1'b0;
      end

      case (state)
        CORE_IDLE: begin
          if (req_sync && ctl_alive) begin
            access_live <= 1'b1;
            access_rejected <= busy;
            access_command <= is_command;
            access_status <= is_status;
            access_code <= is_code;
            access_window <= is_window;
            access_arm_legal <= arm_legal;
            access_start_legal <= start_legal;
            access_gate <= gate_request;
            timer <= 3'd4;
            state <= (gate_request != 7'd0) ? CORE_OPEN : CORE_EXECUTE;
          end
        end

        CORE_OPEN: begin
          timer <= timer - 3'd1;
          if (timer == 3'd1) begin
            state <= CORE_EXECUTE;
          end
        end

        CORE_EXECUTE: begin
          timer <= 3'd4;
          state <= CORE_FINISH;
          core_ack <= access_live && ctl_alive;
          if (access_code && !access_rejected) begin
            code_write <= 1'b1;
          end
          if (access_window && !access_rejected && window_known) begin
            win_addr <= mem_addr[11:0];
            win_snap_req <= window_select == 3'd0;
            win_code_req <= window_select == 3'd1;
            win_acc_req <= window_select == 3'd2;
            win_unit0_req <= window_select == 3'd3;
            win_unit1_req <= window_select == 3'd4;
            core_ack <= 1'b0;
            state <= CORE_WINDOW;
          end
        end

        CORE_WINDOW: begin
          if (window_return) begin
            timer <= 3'd4;
            state <= CORE_FINISH;
            core_ack <= access_live && ctl_alive;
          end
        end

        default: begin
          if (timer != 3'd0) begin
            timer <= timer - 3'd1;
          end else begin
            access_gate <= 7'd0;
          end
          if (!req_sync) begin
            core_ack <= 1'b0;
          end
          if (!req_sync && timer == 3'd0) begin
            state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // read data crosses back without reset, loaded with the acknowledge
  always_ff @(posedge record_clk) begin
    if (state == CORE_EXECUTE && access_code) begin
      core_rdata <= {63'd0, !access_rejected};
    end else if (state == CORE_EXECUTE && access_window && (access_rejected || !window_known)) begin
      core_rdata <= 64'd0;
    end else if (state == CORE_EXECUTE && !access_window) begin
      core_rdata <= {32'd0, read_value};
    end else if (state == CORE_WINDOW && window_return) begin
      core_rdata <= window_data;
    end
  end

  // status and commands
  // The busy bits that cross to STATUS fall four cycles after the end of a
  // capture or a run sets SNAPSHOT_VALID or DONE, more than a ctl_clk period
  // plus the crossing bound, so that no STATUS word shows a finished capture or
  // run as aborted. An abort clears them at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      running <= 1'b0;
      capture_busy <= 1'b0;
      pass_busy <= 1'b0;
      capture_end <= 3'd0;
      pass_end <= 3'd0;
      done <= 1'b0;
      err_illegal <= 1'b0;
      err_busy <= 1'b0;
      snapshot_valid <= 1'b0;
      codes_valid <= 1'b0;
      acc_saturated <= 1'b0;
      inverse_clipped <= 1'b0;
      capture_arm <= 1'b0;
      capture_abort <= 1'b0;
      run_start <= 1'b0;
      run_abort <= 1'b0;
    end else begin
      capture_arm <= arm_taken;
      capture_abort <= 1'b0;
      run_start <= start_taken;
      run_abort <= 1'b0;

      if (capture_end != 3'd0) begin
        capture_end <= capture_end - 3'd1;
      end
      if (capture_end == 3'd1) begin
        capture_busy <= 1'b0;
      end

      if (pass_end != 3'd0) begin
        pass_end <= pass_end - 3'd1;
      end
      if (pass_end == 3'd1) begin
        pass_busy <= 1'b0;
      end

      if (executing_command && abort_command) begin
        capture_abort <= capturing;
        run_abort <= running;
        capturing <= 1'b0;
        running <= 1'b0;
        capture_busy <= 1'b0;
        pass_busy <= 1'b0;
        capture_end <= 3'd0;
        pass_end <= 3'd0;
      end

      if (executing_command && arm_command) begin
        if (access_rejected) begin
          err_busy <= 1'b1;
        end else if (!access_arm_legal) begin
          err_illegal <= 1'b1;
        end else begin
          capturing <= 1'b1;
          capture_busy <= 1'b1;
          capture_end <= 3'd0;
          snapshot_valid <= 1'b0;
        end
      end

      if (executing_command && start_command) begin
        if (access_rejected || arm_taken) begin
          err_busy <= 1'b1;
        end else if (!access_start_legal) begin
          err_illegal <= 1'b1;
          done <= 1'b1;
        end else begin
          running <= 1'b1;
          pass_busy <= 1'b1;
          pass_end <= 3'd0;
          acc_saturated <= 1'b0;
          inverse_clipped <= 1'b0;
        end
      end

      if (state == CORE_EXECUTE && access_status) begin
        done <= done && !access_data[2];
        err_illegal <= err_illegal && !access_data[3];
        err_busy <= err_busy && !access_data[4];
        acc_saturated <= acc_saturated && !access_data[8];
        inverse_clipped <= inverse_clipped && !access_data[9];
      end

      if (state == CORE_EXECUTE && access_code) begin
        if (access_rejected) begin
          err_busy <= 1'b1;
        end else if (code_addr == 10'd639) begin
          codes_valid <= 1'b1;
        end
      end

      if (state == CORE_EXECUTE && access_window && access_rejected) begin
        err_busy <= 1'b1;
      end

      if (capture_done) begin
        capturing <= 1'b0;
        capture_end <= 3'd4;
        snapshot_valid <= 1'b1;
      end

      if (run_done) begin
        running <= 1'b0;
        pass_end <= 3'd4;
        done <= 1'b1;
      end

      // a clip in the cycle of a clear leaves the bit set
      if (acc_clip) begin
        acc_saturated <= 1'b1;
      end

      if (drain_clip || inverse_clip) begin
        inverse_clipped <= 1'b1;
      end
    end
  end

  // clock gates stay open four cycles past their last use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_tail <= 3'd0;
      record_tail <= 3'd0;
    end else begin
      if (capturing) begin
        capture_tail <= 3'd4;
      end else if (capture_tail != 3'd0) begin
        capture_tail <= capture_tail - 3'd1;
      end

      if (running) begin
        record_tail <= 3'd4;
      end else if (record_tail != 3'd0) begin
        record_tail <= record_tail - 3'd1;
      end
    end
  end

  assign capture_clock_on = access_gate[GATE_CAPTURE] || capturing || capture_tail != 3'd0;
  assign record_clock_on = access_gate[GATE_RECORD] || running || record_tail != 3'd0 || state == CORE_EXECUTE || state == CORE_WINDOW;
  assign win_snap_on = access_gate[GATE_SNAP];
  assign code_clock_on = access_gate[GATE_CODE];
  assign win_acc_on = access_gate[GATE_ACC];
  assign win_unit0_on = access_gate[GATE_UNIT0];
  assign win_unit1_on = access_gate[GATE_UNIT1];

  // configuration taken at start
  always_ff @(posedge record_clk) begin
    if (start_taken) begin
      cfg_segments <= segments;
      cfg_passes <= passes;
      cfg_carrier_start <= carrier_start;
      cfg_carrier_step <= carrier_step;
      cfg_code_rate <= code_rate;
      cfg_code_start_chip <= code_start_chip;
      cfg_code_start_fraction <= code_start_fraction;
      cfg_code_signs <= code_signs;
      cfg_acc_shift <= acc_shift;
      cfg_threshold <= threshold;
    end
  end

  // pass results
  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_lags <= '0;
      second_lags <= '0;
      detects <= '0;
      top_powers <= '0;
      second_powers <= '0;
      total_powers <= '0;
      passes_done <= 4'd0;
      best_pass <= 3'd0;
      best_power <= 24'd0;
      last_segment_cycles <= 16'd0;
    end else if (start_taken) begin
      top_lags <= '0;
      second_lags <= '0;
      detects <= '0;
      top_powers <= '0;
      second_powers <= '0;
      total_powers <= '0;
      passes_done <= 4'd0;
      best_pass <= 3'd0;
      best_power <= 24'd0;
      last_segment_cycles <= 16'd0;
    end else begin
      if (result_valid) begin
        top_lags[result_pass] <= result_top_lag;
        second_lags[result_pass] <= result_second_lag;
        detects[result_pass] <= result_detect;
        top_powers[result_pass] <= result_top_power;
        second_powers[result_pass] <= result_second_power;
        total_powers[result_pass] <= result_total_power;
        passes_done <= passes_done + 4'd1;
        if (passes_done == 4'd0 || result_top_power > best_power) begin
          best_pass <= result_pass;
          best_power <= result_top_power;
        end
      end
      if (run_done) begin
        last_segment_cycles <= segment_cycles;
      end
    end
  end

endmodule
