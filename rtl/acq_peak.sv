module acq_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        unit_abort,
  input  logic        search_start,
  input  logic [15:0] threshold,
  input  logic [20:0] input_power,
  output logic        search_done,
  output logic [8:0]  top_lag,
  output logic [8:0]  second_lag,
  output logic [23:0] top_power,
  output logic [23:0] second_power,
  output logic [31:0] total_power,
  output logic        detect,
  output logic        read_valid,
  output logic [9:0]  read_addr,
  input  logic [23:0] read_data,
  input  logic        read_data_valid
);

  logic        issuing;
  logic [9:0]  issue_count;
  logic [9:0]  issue_point;
  logic        searching;
  logic [2:0]  lag_valid;
  logic [9:0]  compare_count;
  logic        second_found;
  logic        finishing;

  logic [15:0] multiplier;
  logic [36:0] threshold_power;

  logic [23:0] point;
  logic [23:0] rows_sum;
  logic [23:0] rows_carry;
  logic [23:0] partial_sum;
  logic [23:0] partial_carry;
  logic [23:0] power;

  logic [8:0]  lag;
  logic        second_read;
  logic        far;
  logic [32:0] total_next;

  // lag reads, first pass then second pass
  assign issue_point = {issue_count[0], issue_count[1], issue_count[2], issue_count[3], issue_count[4], issue_count[5], issue_count[6], issue_count[7], issue_count[8], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_count <= 10'd0;
      read_valid <= 1'b0;
      read_addr <= 10'd0;
    end else begin
      read_valid <= issuing;
      read_addr <= issuing ? issue_point : 10'd0;
      if (unit_abort) begin
        issuing <= 1'b0;
        read_valid <= 1'b0;
        read_addr <= 10'd0;
      end else if (search_start) begin
        issuing <= 1'b1;
        issue_count <= 10'd0;
      end else if (issuing) begin
        issue_count <= issue_count + 10'd1;
        if (issue_count == 10'd1023) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  // threshold times input power, shifted in over the first 16 cycles
  always_ff @(posedge clk) begin
    if (search_start) begin
      multiplier <= threshold;
      threshold_power <= 37'd0;
    end else if (issuing && issue_count[9:4] == 6'd0) begin
      multiplier <= multiplier << 1;
      threshold_power <= (threshold_power << 1) + (multiplier[15] ? {16'd0, input_power} : 37'd0);
    end
  end

  // squared magnitude
  acq_multiply_add #(
    .A_WIDTH  (12),
    .WIDTH    (24),
    .SUBTRACT (1'b0)
  ) u_square (
    .a0        (point[11:0]),
    .b0        (point[11:0]),
    .a1        (point[23:12]),
    .b1        (point[23:12]),
    .sum_row   (rows_sum),
    .carry_row (rows_carry)
  );

  always_ff @(posedge clk) begin
    point <= read_data;
    partial_sum <= rows_sum;
    partial_carry <= rows_carry;
    power <= partial_sum + partial_carry;
  end

  // top and second lag
  assign lag = compare_count[8:0];
  assign second_read = compare_count[9];
  assign far = ({1'b0, lag} > {1'b0, top_lag} + 10'd6) | ({1'b0, top_lag} > {1'b0, lag} + 10'd6);
  assign total_next = {1'b0, total_power} + {9'd0, power};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      lag_valid <= 3'd0;
      compare_count <= 10'd0;
      second_found <= 1'b0;
      finishing <= 1'b0;
      search_done <= 1'b0;
      detect <= 1'b0;
    end else begin
      lag_valid <= {lag_valid[1:0], read_data_valid & searching};
      finishing <= 1'b0;
      search_done <= finishing;
      if (finishing) begin
        detect <= {2'd0, top_power, 11'd0} >= threshold_power;
      end
      if (unit_abort) begin
        searching <= 1'b0;
        lag_valid <= 3'd0;
      end else if (search_start) begin
        searching <= 1'b1;
        compare_count <= 10'd0;
        second_found <= 1'b0;
      end else if (lag_valid[2]) begin
        compare_count <= compare_count + 10'd1;
        if (second_read && far && (!second_found || power > second_power)) begin
          second_found <= 1'b1;
        end
        if (compare_count == 10'd1023) begin
          searching <= 1'b0;
          finishing <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      total_power <= 32'd0;
    end else if (lag_valid[2]) begin
      if (!second_read) begin
        total_power <= total_next[32] ? 32'hffffffff : total_next[31:0];
        if (lag == 9'd0 || power > top_power) begin
          top_power <= power;
          top_lag <= lag;
        end
      end else if (far && (!second_found || power > second_power)) begin
        second_power <= power;
        second_lag <= lag;
      end
    end
  end

endmodule
