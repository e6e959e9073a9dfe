module acq_capture (
  input  logic        clk,
  input  logic        snap0_clk,
  input  logic        snap1_clk,
  input  logic        rst_n,
  input  logic [15:0] smp_data,
  input  logic        smp_valid,
  input  logic        capture_arm,
  input  logic        capture_abort,
  input  logic [16:0] capture_length,
  output logic        done,
  output logic [16:0] snapshot_length,
  output logic [20:0] input_power,
  input  logic        snap_read_valid,
  input  logic [11:0] snap_read_addr,
  input  logic        win_snap_req,
  input  logic [11:0] win_addr,
  output logic        win_snap_valid,
  output logic [63:0] snap_read_data
);

  logic [15:0] beat;
  logic        beat_valid;

  logic        armed;
  logic        capturing;
  logic        finishing;
  logic [15:0] last_sample;
  logic [13:0] beat_count;
  logic [6:0]  beat_power;
  logic [20:0] power_sum;

  logic        take;
  logic        final_beat;
  logic        write_word;
  logic [6:0]  beat_sum;
  logic [20:0] power_next;

  logic        read_valid;
  logic [11:0] read_addr;

  logic [1:0]  snap_enable;
  logic        snap_write;
  logic [10:0] snap_addr;
  logic [63:0] snap_wdata;
  logic [63:0] snap0_rdata;
  logic [63:0] snap1_rdata;
  logic [63:0] snap0_row;
  logic [63:0] snap1_row;
  logic [2:0]  read_bank;
  logic [3:0]  read_window;

  // sample port registers
  always_ff @(posedge clk) begin
    beat <= smp_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= smp_valid;
    end
  end

  // beat accounting
  assign take = capturing & beat_valid;
  assign final_beat = beat_count == last_sample[15:2];
  assign write_word = take & (beat_count[1:0] == 2'd3 | final_beat);
  assign power_next = power_sum + 21'(beat_power);

  // beat power, without the samples past the capture length
  always_comb begin
    beat_sum = 7'd0;
    for (int j = 0; j < 4; j++) begin
      if (!final_beat || 2'(j) <= last_sample[1:0]) begin
        beat_sum = beat_sum + 7'd2;
        if (beat[4 * j + 3] == beat[4 * j + 2]) begin
          beat_sum = beat_sum + 7'd8;
        end
        if (beat[4 * j + 1] == beat[4 * j]) begin
          beat_sum = beat_sum + 7'd8;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      capturing <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
      last_sample <= 16'd0;
      beat_count <= 14'd0;
      beat_power <= 7'd0;
      power_sum <= 21'd0;
      snapshot_length <= 17'd0;
      input_power <= 21'd0;
    end else begin
      done <= 1'b0;
      armed <= 1'b0;
      beat_power <= take ? beat_sum : 7'd0;
      power_sum <= power_next;

      if (capture_abort) begin
        capturing <= 1'b0;
        finishing <= 1'b0;
        beat_power <= 7'd0;
      end else if (capture_arm) begin
        armed <= 1'b1;
        last_sample <= 16'(capture_length - 17'd1);
        beat_count <= 14'd0;
        beat_power <= 7'd0;
        power_sum <= 21'd0;
        snapshot_length <= 17'd0;
        input_power <= 21'd0;
      end else if (armed) begin
        capturing <= 1'b1;
      end else if (take) begin
        beat_count <= beat_count + 14'd1;
        if (final_beat) begin
          capturing <= 1'b0;
          finishing <= 1'b1;
        end
      end else if (finishing) begin
        finishing <= 1'b0;
        done <= 1'b1;
        snapshot_length <= 17'(last_sample) + 17'd1;
        input_power <= power_next;
      end
    end
  end

  // macro pins
  assign read_valid = snap_read_valid | win_snap_req;
  assign read_addr = win_snap_req ? win_addr : snap_read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_enable <= 2'b00;
      snap_write <= 1'b0;
    end else if (write_word) begin
      snap_enable <= beat_count[13] ? 2'b10 : 2'b01;
      snap_write <= 1'b1;
    end else begin
      snap_enable <= {read_valid & read_addr[11], read_valid & ~read_addr[11]};
      snap_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      snap_addr <= beat_count[12:2];
    end else if (read_valid) begin
      snap_addr <= read_addr[10:0];
    end

    if (take) begin
      case (beat_count[1:0])
        2'd0: snap_wdata <= {48'd0, beat};
        2'd1: snap_wdata[31:16] <= beat;
        2'd2: snap_wdata[47:32] <= beat;
        default: snap_wdata[63:48] <= beat;
      endcase
    end
  end

  sram_1p_2048x64 u_snap0 (
    .clk    (snap0_clk),
    .enable (snap_enable[0]),
    .write  (snap_write),
    .addr   (snap_addr),
    .wdata  (snap_wdata),
    .rdata  (snap0_rdata)
  );

  sram_1p_2048x64 u_snap1 (
    .clk    (snap1_clk),
    .enable (snap_enable[1]),
    .write  (snap_write),
    .addr   (snap_addr),
    .wdata  (snap_wdata),
    .rdata  (snap1_rdata)
  );

  // the macro outputs go straight into these rows, with nothing in front, because the read leaves no room
  always_ff @(posedge clk) begin
    snap0_row <= snap0_rdata;
    snap1_row <= snap1_rdata;
  end

  // read select and window pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 3'd0;
      read_window <= 4'd0;
    end else begin
      read_bank <= {read_bank[1:0], read_addr[11]};
      read_window <= {read_window[2:0], win_snap_req};
    end
  end

  always_ff @(posedge clk) begin
    snap_read_data <= read_bank[2] ? snap1_row : snap0_row;
  end

  assign win_snap_valid = read_window[3];

endmodule
