module acq_product (
  input  logic        clk,
  input  logic        acc_clk,
  input  logic        rst_n,
  input  logic        unit_abort,
  input  logic        product_start,
  input  logic        product_first,
  output logic        product_done,
  input  logic        drain_start,
  input  logic [3:0]  acc_shift,
  output logic        drain_done,
  output logic        drain_valid,
  output logic [9:0]  drain_addr,
  output logic [23:0] drain_data,
  output logic        read_valid,
  output logic [9:0]  read_addr,
  input  logic [23:0] unit0_read_data,
  input  logic [23:0] unit1_read_data,
  input  logic        win_acc_req,
  input  logic [11:0] win_addr,
  output logic        win_acc_valid,
  output logic [63:0] win_acc_data,
  output logic        acc_clip,
  output logic        drain_clip
);

  logic        product_running;
  logic        first;
  logic [10:0] issue_count;
  logic [5:0]  bin_valid;
  logic [9:0]  acc_read_bin;
  logic [9:0]  acc_write_bin;

  logic        drain_running;
  logic [9:0]  drain_count;
  logic [3:0]  shift;
  logic [13:0] below_mask;
  logic [3:0]  drain_stage;
  logic [9:0]  drain_out_count;
  logic [1:0]  window_stage;

  logic        acc_enable;
  logic        acc_write;
  logic [9:0]  acc_word;
  logic [47:0] acc_wdata;
  logic [63:0] acc_dout;
  logic [47:0] acc_value;

  logic        product_read_slot;
  logic        product_write_slot;
  logic        drain_read_slot;

  logic [23:0] point_x;
  logic [23:0] point_d;
  logic [24:0] rows_sum_i;
  logic [24:0] rows_carry_i;
  logic [24:0] rows_sum_q;
  logic [24:0] rows_carry_q;
  logic [24:0] partial_sum_i;
  logic [24:0] partial_carry_i;
  logic [24:0] partial_sum_q;
  logic [24:0] partial_carry_q;
  logic [24:0] full_i;
  logic [24:0] full_q;
  logic [22:0] rounded_i;
  logic [22:0] rounded_q;
  logic [23:0] addend_i;
  logic [23:0] addend_q;
  logic [24:0] total_i;
  logic [24:0] total_q;

  logic [12:0] clipped_i;
  logic [12:0] clipped_q;
  logic        up_i;
  logic        up_q;
  logic [12:0] quotient_i;
  logic [12:0] quotient_q;
  logic        round_up_i;
  logic        round_up_q;
  logic [13:0] scaled_i;
  logic [13:0] scaled_q;

  function automatic logic [23:0] saturate_24(input logic [24:0] value);
    if (value[24] == value[23]) begin
      return value[23:0];
    end
    return value[24] ? 24'h800000 : 24'h7fffff;
  endfunction

  function automatic logic [11:0] saturate_12(input logic [13:0] value);
    if (value[13:11] == 3'b000 || value[13:11] == 3'b111) begin
      return value[11:0];
    end
    return value[13] ? 12'h800 : 12'h7ff;
  endfunction

  function automatic logic clips_12(input logic [13:0] value);
    return value[13:11] != 3'b000 && value[13:11] != 3'b111;
  endfunction

  function automatic logic [22:0] round_quarter(input logic [24:0] value);
    return value[24:2] + {22'd0, value[1] & (value[0] | value[2])};
  endfunction

  // the quotient is clipped to 13 bits before rounding, which leaves the 12-bit saturation unchanged
  function automatic logic [13:0] scale_down(input logic [23:0] value, input logic [3:0] amount, input logic [13:0] mask);
    logic [24:0] shifted;
    logic [23:0] quotient;
    logic        up;
    logic [12:0] clipped;
    shifted = $signed({value, 1'b0}) >>> amount;
    quotient = shifted[24:1];
    up = shifted[0] & ((|(value[13:0] & mask)) | quotient[0]);
    if (quotient[23:12] == {12{quotient[23]}}) begin
      clipped = quotient[12:0];
    end else begin
      clipped = quotient[23] ? 13'h1000 : 13'h0fff;
    end
    return {clipped, up};
  endfunction

  function automatic logic [9:0] bit_reverse(input logic [9:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9]};
  endfunction

  // product pass control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_running <= 1'b0;
      first <= 1'b0;
      issue_count <= 11'd0;
      read_valid <= 1'b0;
      read_addr <= 10'd0;
      bin_valid <= 6'd0;
      acc_read_bin <= 10'd0;
      acc_write_bin <= 10'd0;
      product_done <= 1'b0;
    end else begin
      read_valid <= product_running & ~issue_count[0];
      read_addr <= (product_running & ~issue_count[0]) ? issue_count[10:1] : 10'd0;
      bin_valid <= {bin_valid[4:0], read_valid};
      product_done <= acc_enable & acc_write & (acc_word == 10'd1023);
      if (product_read_slot) begin
        acc_read_bin <= acc_read_bin + 10'd1;
      end
      if (product_write_slot) begin
        acc_write_bin <= acc_write_bin + 10'd1;
      end
      if (unit_abort) begin
        product_running <= 1'b0;
        read_valid <= 1'b0;
        read_addr <= 10'd0;
        bin_valid <= 6'd0;
      end else if (product_start) begin
        product_running <= 1'b1;
        first <= product_first;
        issue_count <= 11'd0;
        acc_read_bin <= 10'd0;
        acc_write_bin <= 10'd0;
      end else if (product_running) begin
        issue_count <= issue_count + 11'd1;
        if (issue_count == 11'd2047) begin
          product_running <= 1'b0;
        end
      end
    end
  end

  assign product_read_slot = bin_valid[2];
  assign product_write_slot = bin_valid[5];

  // accumulator drain control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_running <= 1'b0;
      drain_count <= 10'd0;
      shift <= 4'd0;
      drain_stage <= 4'd0;
      drain_out_count <= 10'd0;
      drain_done <= 1'b0;
      drain_valid <= 1'b0;
      drain_addr <= 10'd0;
      drain_data <= 24'd0;
      window_stage <= 2'd0;
      win_acc_valid <= 1'b0;
    end else begin
      drain_stage <= {drain_stage[2:0], drain_running};
      drain_done <= drain_valid & (drain_out_count == 10'd0);
      drain_valid <= drain_stage[3];
      drain_addr <= drain_stage[3] ? bit_reverse(drain_out_count) : 10'd0;
      drain_data <= drain_stage[3] ? {saturate_12(scaled_q), saturate_12(scaled_i)} : 24'd0;
      window_stage <= {window_stage[0], win_acc_req};
      win_acc_valid <= window_stage[1];
      if (drain_stage[3]) begin
        drain_out_count <= drain_out_count + 10'd1;
      end
      if (unit_abort) begin
        drain_running <= 1'b0;
        drain_stage <= 4'd0;
        drain_out_count <= 10'd0;
      end else if (drain_start) begin
        drain_running <= 1'b1;
        drain_count <= 10'd0;
        shift <= acc_shift;
        drain_out_count <= 10'd0;
      end else if (drain_running) begin
        drain_count <= drain_count + 10'd1;
        if (drain_count == 10'd1023) begin
          drain_running <= 1'b0;
        end
      end
    end
  end

  assign drain_read_slot = drain_running;

  // accumulator pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_enable <= 1'b0;
      acc_write <= 1'b0;
    end else begin
      acc_enable <= (product_read_slot & ~first) | product_write_slot | drain_read_slot | win_acc_req;
      acc_write <= product_write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (product_write_slot) begin
      acc_word <= acc_write_bin;
    end else if (product_read_slot) begin
      acc_word <= acc_read_bin;
    end else if (drain_read_slot) begin
      acc_word <= drain_count;
    end else begin
      acc_word <= win_addr[9:0];
    end
    acc_wdata <= {saturate_24(total_q), saturate_24(total_i)};
  end

  sram_1p_1024x64 u_acc (
    .clk    (acc_clk),
    .enable (acc_enable),
    .write  (acc_write),
    .addr   (acc_word),
    .wdata  ({16'd0, acc_wdata}),
    .rdata  (acc_dout)
  );

  always_ff @(posedge clk) begin
    acc_value <= acc_dout[47:0];
  end

  assign win_acc_data = {16'd0, acc_value};

  // product datapath
  always_ff @(posedge clk) begin
    point_x <= unit0_read_data;
    point_d <= unit1_read_data;
  end

  acq_multiply_add #(
    .A_WIDTH  (12),
    .WIDTH    (25),
    .SUBTRACT (1'b0)
  ) u_multiply_i (
    .a0        (point_x[11:0]),
    .b0        (point_d[11:0]),
    .a1        (point_x[23:12]),
    .b1        (point_d[23:12]),
    .sum_row   (rows_sum_i),
    .carry_row (rows_carry_i)
  );

  acq_multiply_add #(
    .A_WIDTH  (12),
    .WIDTH    (25),
    .SUBTRACT (1'b1)
  ) u_multiply_q (
    .a0        (point_x[23:12]),
    .b0        (point_d[11:0]),
    .a1        (point_x[11:0]),
    .b1        (point_d[23:12]),
    .sum_row   (rows_sum_q),
    .carry_row (rows_carry_q)
  );

  assign full_i = partial_sum_i + partial_carry_i;
  assign full_q = partial_sum_q + partial_carry_q;

  always_ff @(posedge clk) begin
    partial_sum_i <= rows_sum_i;
    partial_carry_i <= rows_carry_i;
    partial_sum_q <= rows_sum_q;
    partial_carry_q <= rows_carry_q;
    rounded_i <= round_quarter(full_i);
    rounded_q <= round_quarter(full_q);
  end

  // accumulate
  assign addend_i = first ? 24'd0 : acc_value[23:0];
  assign addend_q = first ? 24'd0 : acc_value[47:24];
  assign total_i = {addend_i[23], addend_i} + {{2{rounded_i[22]}}, rounded_i};
  assign total_q = {addend_q[23], addend_q} + {{2{rounded_q[22]}}, rounded_q};
  assign acc_clip = product_write_slot & ((total_i[24] ^ total_i[23]) | (total_q[24] ^ total_q[23]));

  // inverse transform input
  assign below_mask = 14'h3fff >> (4'd15 - shift);
  assign {clipped_i, up_i} = scale_down(acc_value[23:0], shift, below_mask);
  assign {clipped_q, up_q} = scale_down(acc_value[47:24], shift, below_mask);

  always_ff @(posedge clk) begin
    quotient_i <= clipped_i;
    quotient_q <= clipped_q;
    round_up_i <= up_i;
    round_up_q <= up_q;
  end

  // the q component leaves negated: -(q + up) is ~q + !up
  assign scaled_i = {quotient_i[12], quotient_i} + {13'd0, round_up_i};
  assign scaled_q = {~quotient_q[12], ~quotient_q} + {13'd0, ~round_up_q};
  assign drain_clip = drain_stage[3] & (clips_12(scaled_i) | clips_12(scaled_q));

endmodule
