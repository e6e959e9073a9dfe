module acq_regs (
  input  logic        ctl_clk,
  input  logic        file_clk,
  input  logic        ctl_rst_n,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        irq_done,
  output logic        file_clock_on,

  output logic        core_req,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_data,
  output logic [9:0]  access_code_addr,
  output logic [31:0] access_code_data_low,
  output logic [14:0] access_mem_addr,
  output logic [16:0] access_capture_length,
  output logic [6:0]  access_segments,
  output logic [3:0]  access_passes,
  output logic [31:0] access_carrier_start,
  output logic [31:0] access_carrier_step,
  output logic [31:0] access_code_rate,
  output logic [13:0] access_code_start_chip,
  output logic [31:0] access_code_start_fraction,
  output logic [7:0]  access_code_signs,
  output logic [3:0]  access_acc_shift,
  output logic [15:0] access_threshold,
  input  logic        core_ack,
  input  logic        core_ready,
  input  logic [63:0] core_rdata,
  input  logic        capture_busy,
  input  logic        pass_busy,
  input  logic        done,
  input  logic        err_illegal,
  input  logic        err_busy,
  input  logic        snapshot_valid,
  input  logic        codes_valid,
  input  logic        acc_saturated,
  input  logic        inverse_clipped
);

  localparam logic [2:0] PORT_IDLE = 3'd0;
  localparam logic [2:0] PORT_ACCESS = 3'd1;
  localparam logic [2:0] PORT_WAIT = 3'd2;
  localparam logic [2:0] PORT_DELAY = 3'd3;
  localparam logic [2:0] PORT_LOST = 3'd4;
  localparam logic [2:0] PORT_HOLD = 3'd5;

  localparam logic [31:0] BLOCK_ID = 32'h5441_4301;

  logic [2:0]  state;
  logic        port_core;
  logic        port_write;
  logic        access_lost;

  logic        ack_sync;
  logic        ready_sync;
  logic        core_alive;
  logic [9:0]  status;
  logic        capture_busy_sync;
  logic        pass_busy_sync;
  logic        done_sync;
  logic        err_illegal_sync;
  logic        err_busy_sync;
  logic        snapshot_valid_sync;
  logic        codes_valid_sync;
  logic        acc_saturated_sync;
  logic        inverse_clipped_sync;

  logic        core_write_address;
  logic        core_read_address;
  logic        core_address;
  logic        request_allowed;
  logic        request_rise;
  logic        file_write;
  logic        window_read;
  logic        code_advance;
  logic [31:0] read_value;

  logic [16:0] capture_length;
  logic [6:0]  segments;
  logic [3:0]  passes;
  logic [31:0] carrier_start;
  logic [31:0] carrier_step;
  logic [31:0] code_rate;
  logic [13:0] code_start_chip;
  logic [31:0] code_start_fraction;
  logic [7:0]  code_signs;
  logic [3:0]  acc_shift;
  logic [15:0] threshold;
  logic [9:0]  code_addr;
  logic [31:0] code_data_low;
  logic [14:0] mem_addr;
  logic [31:0] mem_data_high;

  // crossings from the core
  sync_cell u_ack_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  sync_cell u_ready_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  sync_cell u_core_alive_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     (rst_n),
    .q     (core_alive)
  );

  sync_cell u_capture_busy_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     (capture_busy),
    .q     (capture_busy_sync)
  );

  sync_cell u_pass_busy_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     (pass_busy),
    .q     (pass_busy_sync)
  );

  sync_cell u_done_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     (done),
    .q     (done_sync)
  );

  sync_cell u_err_illegal_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     (err_illegal),
    .q     (err_illegal_sync)
  );

  sync_cell u_err_busy_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     (err_busy),
    .q     (err_busy_sync)
  );

  sync_cell u_snapshot_valid_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     (snapshot_valid),
    .q     (snapshot_valid_sync)
  );

  sync_cell u_codes_valid_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     (codes_valid),
    .q     (codes_valid_sync)
  );

  sync_cell u_acc_saturated_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     (acc_saturated),
    .q     (acc_saturated_sync)
  );

  sync_cell u_inverse_clipped_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     (inverse_clipped),
    .q     (inverse_clipped_sync)
  );

  assign status = {inverse_clipped_sync, acc_saturated_sync, codes_valid_sync, snapshot_valid_sync, access_lost,
                   err_busy_sync, err_illegal_sync, done_sync, pass_busy_sync, capture_busy_sync};

  // accesses served by the core
  assign core_write_address = reg_addr == 10'h001 || reg_addr == 10'h002 || reg_addr == 10'h022;
  assign core_read_address = reg_addr == 10'h031 || (reg_addr >= 10'h040 && reg_addr <= 10'h044) || reg_addr[9:5] == 5'b00100;
  assign core_address = reg_we ? core_write_address : core_read_address;

  // a request rises only once the core is out of reset, has seen this side's reset end and has dropped its acknowledge
  assign request_allowed = core_alive && ready_sync && !ack_sync;
  assign request_rise = state == PORT_ACCESS && port_core && request_allowed;
  assign file_write = state == PORT_ACCESS && !port_core && port_write;
  assign window_read = !access_write && access_addr == 10'h031;
  assign code_advance = access_write && access_addr == 10'h022 && core_rdata[0];
  assign file_clock_on = (state == PORT_ACCESS && (port_core || port_write)) || (state == PORT_DELAY && (window_read || code_advance));

  // register port
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      state <= PORT_IDLE;
      port_core <= 1'b0;
      port_write <= 1'b0;
      access_lost <= 1'b0;
      core_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      irq_done <= 1'b0;
    end else begin
      irq_done <= done_sync;

      case (state)
        PORT_IDLE: begin
          if (reg_req) begin
            port_core <= core_address;
            port_write <= reg_we;
            state <= PORT_ACCESS;
          end
        end

        PORT_ACCESS: begin
          if (!port_core) begin
            reg_ack <= 1'b1;
            reg_rdata <= port_write ? 32'd0 : read_value;
            state <= PORT_HOLD;
          end else if (request_allowed) begin
            core_req <= 1'b1;
            state <= PORT_WAIT;
          end
        end

        PORT_WAIT: begin
          if (ack_sync) begin
            core_req <= 1'b0;
            state <= PORT_DELAY;
          end else if (!core_alive) begin
            core_req <= 1'b0;
            state <= PORT_LOST;
          end
        end

        // one more cycle, so that every status synchronizer has caught up with the acknowledge
        PORT_DELAY: begin
          reg_ack <= 1'b1;
          reg_rdata <= access_write ? 32'd0 : core_rdata[31:0];
          if (access_write && access_addr == 10'h002 && access_data[5]) begin
            access_lost <= 1'b0;
          end
          state <= PORT_HOLD;
        end

        PORT_LOST: begin
          if (request_allowed) begin
            reg_ack <= 1'b1;
            reg_rdata <= 32'd0;
            access_lost <= 1'b1;
            state <= PORT_HOLD;
          end
        end

        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // control register reads
  always_comb begin
    case (reg_addr)
      10'h000: read_value = BLOCK_ID;
      10'h002: read_value = {22'd0, status};
      10'h010: read_value = {15'd0, capture_length};
      10'h011: read_value = {25'd0, segments};
      10'h012: read_value = {28'd0, passes};
      10'h013: read_value = carrier_start;
      10'h014: read_value = carrier_step;
      10'h015: read_value = code_rate;
      10'h016: read_value = {18'd0, code_start_chip};
      10'h017: read_value = code_start_fraction;
      10'h018: read_value = {24'd0, code_signs};
      10'h019: read_value = {28'd0, acc_shift};
      10'h01A: read_value = {16'd0, threshold};
      10'h020: read_value = {22'd0, code_addr};
      10'h021: read_value = code_data_low;
      10'h030: read_value = {17'd0, mem_addr};
      10'h032: read_value = mem_data_high;
      default: read_value = 32'd0;
    endcase
  end

  // register file, clocked only for its own writes and for requests
  always_ff @(posedge file_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      capture_length <= 17'd0;
      segments <= 7'd0;
      passes <= 4'd0;
      carrier_start <= 32'd0;
      carrier_step <= 32'd0;
      code_rate <= 32'd0;
      code_start_chip <= 14'd0;
      code_start_fraction <= 32'd0;
      code_signs <= 8'd0;
      acc_shift <= 4'd0;
      threshold <= 16'd0;
      code_addr <= 10'd0;
      code_data_low <= 32'd0;
      mem_addr <= 15'd0;
      mem_data_high <= 32'd0;
    end else begin
      if (file_write) begin
        case (reg_addr)
          10'h010: capture_length <= reg_wdata[16:0];
          10'h011: segments <= reg_wdata[6:0];
          10'h012: passes <= reg_wdata[3:0];
          10'h013: carrier_start <= reg_wdata;
          10'h014: carrier_step <= reg_wdata;
          10'h015: code_rate <= reg_wdata;
          10'h016: code_start_chip <= reg_wdata[13:0];
          10'h017: code_start_fraction <= reg_wdata;
          10'h018: code_signs <= reg_wdata[7:0];
          10'h019: acc_shift <= reg_wdata[3:0];
          10'h01A: threshold <= reg_wdata[15:0];
          10'h020: code_addr <= reg_wdata[9:0];
          10'h021: code_data_low <= reg_wdata;
          10'h030: mem_addr <= reg_wdata[14:0];
          default: ;
        endcase
      end

      if (state == PORT_DELAY && window_read) begin
        mem_data_high <= core_rdata[63:32];
      end

      if (state == PORT_DELAY && code_advance) begin
        code_addr <= code_addr + 10'd1;
      end
    end
  end

  // access payload, without reset, loaded only as the request rises
  always_ff @(posedge file_clk) begin
    if (request_rise) begin
      access_write <= port_write;
      access_addr <= reg_addr;
      access_data <= reg_wdata;
      access_code_addr <= code_addr;
      access_code_data_low <= code_data_low;
      access_mem_addr <= mem_addr;
      access_capture_length <= capture_length;
      access_segments <= segments;
      access_passes <= passes;
      access_carrier_start <= carrier_start;
      access_carrier_step <= carrier_step;
      access_code_rate <= code_rate;
      access_code_start_chip <= code_start_chip;
      access_code_start_fraction <= code_start_fraction;
      access_code_signs <= code_signs;
      access_acc_shift <= acc_shift;
      access_threshold <= threshold;
    end
  end

endmodule
