module acq_butterfly (
  input  logic        clk,
  input  logic        bank_a_clk,
  input  logic        bank_b_clk,
  input  logic        rst_n,
  input  logic        unit_abort,
  input  logic        load0_valid,
  input  logic [9:0]  load0_addr,
  input  logic [23:0] load0_data,
  input  logic        load1_valid,
  input  logic [9:0]  load1_addr,
  input  logic [23:0] load1_data,
  input  logic        transform_start,
  input  logic        transform_inverse,
  output logic        transform_done,
  input  logic        read_valid,
  input  logic [9:0]  read_addr,
  output logic [23:0] read_data,
  output logic        read_data_valid,
  output logic        inverse_clip
);

  localparam logic [9:0] FIRST_WRITE_COUNT = 10'd7;
  localparam logic [9:0] LAST_WRITE_COUNT = 10'd518;
  localparam logic [9:0] LAST_STAGE_COUNT = 10'd519;

  logic        running;
  logic        inverse;
  logic [3:0]  stage;
  logic [9:0]  count;

  logic [8:0]  half_mask;
  logic [9:0]  half_bit;
  logic        scale;

  logic        read_issue;
  logic [8:0]  read_index;
  logic [9:0]  read_low_point;
  logic [9:0]  read_high_point;
  logic        read_swap;

  logic        write_issue;
  logic [9:0]  write_count;
  logic [8:0]  write_index;
  logic [9:0]  write_low_point;
  logic [9:0]  write_high_point;
  logic        write_swap;

  logic        lane0_odd;
  logic        lane1_odd;
  logic        lane0_to_a;
  logic        lane1_to_a;
  logic        lane0_to_b;
  logic        lane1_to_b;

  logic        bank_a_read_enable;
  logic [8:0]  bank_a_read_word;
  logic        bank_b_read_enable;
  logic [8:0]  bank_b_read_word;
  logic        bank_a_write_enable;
  logic [8:0]  bank_a_write_word;
  logic [23:0] bank_a_write_point;
  logic        bank_b_write_enable;
  logic [8:0]  bank_b_write_word;
  logic [23:0] bank_b_write_point;

  logic [31:0] bank_a_dout;
  logic [31:0] bank_b_dout;
  logic [23:0] bank_a_point;
  logic [23:0] bank_b_point;

  logic        select_0;
  logic        select_1;
  logic        select_2;
  logic        port_valid_0;
  logic        port_valid_1;

  logic [23:0] low_input;
  logic [23:0] high_input;

  logic [12:0] sum_i;
  logic [12:0] sum_q;
  logic [12:0] diff_i;
  logic [12:0] diff_q;

  logic [23:0] upper_4;
  logic [23:0] upper_5;
  logic [23:0] upper_6;
  logic [23:0] lower_6;
  logic        lower_clip_6;
  logic [12:0] sum_round_i;
  logic [12:0] sum_round_q;

  logic [23:0] rows_sum_i;
  logic [23:0] rows_carry_i;
  logic [23:0] rows_sum_q;
  logic [23:0] rows_carry_q;
  logic [23:0] partial_sum_i;
  logic [23:0] partial_carry_i;
  logic [23:0] partial_sum_q;
  logic [23:0] partial_carry_q;
  logic [23:0] product_i;
  logic [23:0] product_q;
  logic [13:0] product_round_i;
  logic [13:0] product_round_q;

  logic [8:0]  twiddle_index;
  logic [7:0]  twiddle_angle;
  logic        twiddle_fold;
  logic        twiddle_turn_1;
  logic        twiddle_swap_1;
  logic [7:0]  octant_low;
  logic [7:0]  octant_high;
  logic [8:0]  quarter_low;
  logic [8:0]  quarter_high;
  logic        twiddle_turn_2;
  logic        twiddle_swap_2;
  logic [10:0] magnitude_low;
  logic [10:0] magnitude_high;
  logic [10:0] table_low;
  logic [10:0] table_high;
  logic [10:0] cosine_magnitude;
  logic [10:0] sine_magnitude;
  logic [11:0] cosine;
  logic [11:0] sine;

  function automatic logic [11:0] saturate_12(input logic [13:0] value);
    if (value[13:11] == 3'b000 || value[13:11] == 3'b111) begin
      return value[11:0];
    end
    return value[13] ? 12'h800 : 12'h7ff;
  endfunction

  function automatic logic clips_12(input logic [13:0] value);
    return value[13:11] != 3'b000 && value[13:11] != 3'b111;
  endfunction

  function automatic logic [13:0] round_product(input logic [23:0] value, input logic halve);
    logic [13:0] kept;
    logic        up;
    if (halve) begin
      kept = {value[23], value[23:11]};
      up = value[10] & ((|value[9:0]) | value[11]);
    end else begin
      kept = value[23:10];
      up = value[9] & ((|value[8:0]) | value[10]);
    end
    return kept + {13'd0, up};
  endfunction

  // stage control
  assign half_mask = 9'h1ff >> stage;
  assign half_bit = {half_mask, 1'b1} ^ {1'b0, half_mask};
  assign scale = inverse | (stage == 4'd2) | (stage == 4'd5) | (stage == 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      inverse <= 1'b0;
      stage <= 4'd0;
      count <= 10'd0;
      transform_done <= 1'b0;
    end else begin
      transform_done <= 1'b0;
      if (unit_abort) begin
        running <= 1'b0;
      end else if (transform_start) begin
        running <= 1'b1;
        inverse <= transform_inverse;
        stage <= 4'd0;
        count <= 10'd0;
      end else if (running) begin
        if (count == LAST_STAGE_COUNT) begin
          count <= 10'd0;
          stage <= stage + 4'd1;
          if (stage == 4'd9) begin
            running <= 1'b0;
            transform_done <= 1'b1;
          end
        end else begin
          count <= count + 10'd1;
        end
      end
    end
  end

  // butterfly addresses
  assign read_issue = running & ~count[9];
  assign read_index = count[8:0];
  assign read_low_point = {read_index & ~half_mask, 1'b0} | {1'b0, read_index & half_mask};
  assign read_high_point = read_low_point | half_bit;
  assign read_swap = ^read_index;

  assign write_issue = running & (count >= FIRST_WRITE_COUNT) & (count <= LAST_WRITE_COUNT);
  assign write_count = count - FIRST_WRITE_COUNT;
  assign write_index = write_count[8:0];
  assign write_low_point = {write_index & ~half_mask, 1'b0} | {1'b0, write_index & half_mask};
  assign write_high_point = write_low_point | half_bit;
  assign write_swap = ^write_index;

  // load lanes
  assign lane0_odd = ^load0_addr;
  assign lane1_odd = ^load1_addr;
  assign lane0_to_a = load0_valid & ~lane0_odd;
  assign lane1_to_a = load1_valid & ~lane1_odd;
  assign lane0_to_b = load0_valid & lane0_odd;
  assign lane1_to_b = load1_valid & lane1_odd;

  // bank pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_read_enable <= 1'b0;
      bank_b_read_enable <= 1'b0;
      bank_a_write_enable <= 1'b0;
      bank_b_write_enable <= 1'b0;
    end else begin
      bank_a_read_enable <= read_issue | (read_valid & ~(^read_addr));
      bank_b_read_enable <= read_issue | (read_valid & (^read_addr));
      bank_a_write_enable <= write_issue | lane0_to_a | lane1_to_a;
      bank_b_write_enable <= write_issue | lane0_to_b | lane1_to_b;

      // the macro has no collision handling
      if (bank_a_read_enable && bank_a_write_enable) begin
        assert (bank_a_read_word != bank_a_write_word);
      end
      if (bank_b_read_enable && bank_b_write_enable) begin
        assert (bank_b_read_word != bank_b_write_word);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      bank_a_read_word <= read_swap ? read_high_point[9:1] : read_low_point[9:1];
      bank_b_read_word <= read_swap ? read_low_point[9:1] : read_high_point[9:1];
      select_0 <= read_swap;
    end else begin
      bank_a_read_word <= read_addr[9:1];
      bank_b_read_word <= read_addr[9:1];
      select_0 <= ^read_addr;
    end

    if (write_issue) begin
      bank_a_write_word <= write_swap ? write_high_point[9:1] : write_low_point[9:1];
      bank_b_write_word <= write_swap ? write_low_point[9:1] : write_high_point[9:1];
      bank_a_write_point <= write_swap ? lower_6 : upper_6;
      bank_b_write_point <= write_swap ? upper_6 : lower_6;
    end else begin
      bank_a_write_word <= lane0_to_a ? load0_addr[9:1] : load1_addr[9:1];
      bank_b_write_word <= lane0_to_b ? load0_addr[9:1] : load1_addr[9:1];
      bank_a_write_point <= lane0_to_a ? load0_data : load1_data;
      bank_b_write_point <= lane0_to_b ? load0_data : load1_data;
    end
  end

  sram_2p_512x32 u_bank_a (
    .clk          (bank_a_clk),
    .write_enable (bank_a_write_enable),
    .write_addr   (bank_a_write_word),
    .write_data   ({8'd0, bank_a_write_point}),
    .read_enable  (bank_a_read_enable),
    .read_addr    (bank_a_read_word),
    .read_data    (bank_a_dout)
  );

  sram_2p_512x32 u_bank_b (
    .clk          (bank_b_clk),
    .write_enable (bank_b_write_enable),
    .write_addr   (bank_b_write_word),
    .write_data   ({8'd0, bank_b_write_point}),
    .read_enable  (bank_b_read_enable),
    .read_addr    (bank_b_read_word),
    .read_data    (bank_b_dout)
  );

  // read registers and port
  always_ff @(posedge clk) begin
    bank_a_point <= bank_a_dout[23:0];
    bank_b_point <= bank_b_dout[23:0];
    select_1 <= select_0;
    select_2 <= select_1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_0 <= 1'b0;
      port_valid_1 <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      port_valid_0 <= read_valid;
      port_valid_1 <= port_valid_0;
      read_data_valid <= port_valid_1;
    end
  end

  assign low_input = select_2 ? bank_b_point : bank_a_point;
  assign high_input = select_2 ? bank_a_point : bank_b_point;
  assign read_data = low_input;

  // add and subtract
  always_ff @(posedge clk) begin
    sum_i <= {bank_a_point[11], bank_a_point[11:0]} + {bank_b_point[11], bank_b_point[11:0]};
    sum_q <= {bank_a_point[23], bank_a_point[23:12]} + {bank_b_point[23], bank_b_point[23:12]};
    diff_i <= {low_input[11], low_input[11:0]} - {high_input[11], high_input[11:0]};
    diff_q <= {low_input[23], low_input[23:12]} - {high_input[23], high_input[23:12]};
  end

  // twiddle
  assign twiddle_angle = twiddle_index[7:0];
  assign twiddle_fold = twiddle_angle[7] & (|twiddle_angle[6:0]);

  // octant_low is at most 128 and octant_high is 128 minus it. The masks change no legal
  // index, and they let synthesis drop the half of each table that its instance never reads.
  assign quarter_low = {1'b0, octant_low[7], octant_low[6:0] & ~{7{octant_low[7]}}};
  assign quarter_high = {octant_high[7], ~octant_high[7], octant_high[6:0] & ~{7{octant_high[7]}}};

  acq_twiddle u_twiddle_low (
    .quarter_index (quarter_low),
    .magnitude     (table_low)
  );

  acq_twiddle u_twiddle_high (
    .quarter_index (quarter_high),
    .magnitude     (table_high)
  );

  assign cosine_magnitude = (twiddle_turn_2 ^ twiddle_swap_2) ? magnitude_high : magnitude_low;
  assign sine_magnitude = (twiddle_turn_2 ^ twiddle_swap_2) ? magnitude_low : magnitude_high;

  always_ff @(posedge clk) begin
    twiddle_index <= read_index << stage;
    twiddle_turn_1 <= twiddle_index[8];
    twiddle_swap_1 <= twiddle_fold;
    octant_low <= twiddle_fold ? 8'd0 - twiddle_angle : twiddle_angle;
    octant_high <= twiddle_fold ? {1'b0, twiddle_angle[6:0]} : 8'd128 - twiddle_angle;
    twiddle_turn_2 <= twiddle_turn_1;
    twiddle_swap_2 <= twiddle_swap_1;
    magnitude_low <= table_low;
    magnitude_high <= table_high;
    cosine <= twiddle_turn_2 ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    sine <= {1'b0, sine_magnitude};
  end

  // upper output rounding
  assign sum_round_i = (scale ? {sum_i[12], sum_i[12:1]} : sum_i) + {12'd0, scale & sum_i[0] & sum_i[1]};
  assign sum_round_q = (scale ? {sum_q[12], sum_q[12:1]} : sum_q) + {12'd0, scale & sum_q[0] & sum_q[1]};

  // multiply, partial products
  acq_multiply_add #(
    .A_WIDTH  (13),
    .WIDTH    (24),
    .SUBTRACT (1'b0)
  ) u_multiply_i (
    .a0        (diff_i),
    .b0        (cosine),
    .a1        (diff_q),
    .b1        (sine),
    .sum_row   (rows_sum_i),
    .carry_row (rows_carry_i)
  );

  acq_multiply_add #(
    .A_WIDTH  (13),
    .WIDTH    (24),
    .SUBTRACT (1'b1)
  ) u_multiply_q (
    .a0        (diff_q),
    .b0        (cosine),
    .a1        (diff_i),
    .b1        (sine),
    .sum_row   (rows_sum_q),
    .carry_row (rows_carry_q)
  );

  always_ff @(posedge clk) begin
    upper_4 <= {saturate_12({sum_round_q[12], sum_round_q}), saturate_12({sum_round_i[12], sum_round_i})};
    partial_sum_i <= rows_sum_i;
    partial_carry_i <= rows_carry_i;
    partial_sum_q <= rows_sum_q;
    partial_carry_q <= rows_carry_q;
  end

  // multiply, final sum
  always_ff @(posedge clk) begin
    upper_5 <= upper_4;
    product_i <= partial_sum_i + partial_carry_i;
    product_q <= partial_sum_q + partial_carry_q;
  end

  // lower output rounding
  assign product_round_i = round_product(product_i, scale);
  assign product_round_q = round_product(product_q, scale);

  always_ff @(posedge clk) begin
    upper_6 <= upper_5;
    lower_6 <= {saturate_12(product_round_q), saturate_12(product_round_i)};
    lower_clip_6 <= clips_12(product_round_i) | clips_12(product_round_q);
  end

  // a' of a halving stage cannot clip, and every inverse stage halves
  assign inverse_clip = write_issue & inverse & lower_clip_6;

endmodule
