module acq_multiply_add #(
  parameter int A_WIDTH = 12,
  parameter int WIDTH = 24,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic signed [A_WIDTH-1:0] a0,
  input  logic signed [11:0]        b0,
  input  logic signed [A_WIDTH-1:0] a1,
  input  logic signed [11:0]        b1,
  output logic [WIDTH-1:0]          sum_row,
  output logic [WIDTH-1:0]          carry_row
);

  logic [12:0]      b0_ext;
  logic [12:0]      b1_ext;
  logic [WIDTH-1:0] a0_ext;
  logic [WIDTH-1:0] a1_ext;
  logic [WIDTH-1:0] correction;
  logic [WIDTH-1:0] rows [13];

  logic [WIDTH-1:0] sum_1 [4];
  logic [WIDTH-1:0] carry_1 [4];
  logic [WIDTH-1:0] sum_2 [3];
  logic [WIDTH-1:0] carry_2 [3];
  logic [WIDTH-1:0] sum_3 [2];
  logic [WIDTH-1:0] carry_3 [2];
  logic [WIDTH-1:0] sum_4;
  logic [WIDTH-1:0] carry_4;

  function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [WIDTH-1:0] booth_row(input logic [WIDTH-1:0] multiplicand, input logic [2:0] triple, input logic negate);
    logic [WIDTH-1:0] chosen;
    chosen = '0;
    if (triple[1] ^ triple[0]) begin
      chosen = multiplicand;
    end else if (triple[2] != triple[1]) begin
      chosen = multiplicand << 1;
    end
    return (triple[2] ^ negate) ? ~chosen : chosen;
  endfunction

  // booth radix-4 partial products and their negation bits
  assign b0_ext = {b0, 1'b0};
  assign b1_ext = {b1, 1'b0};
  assign a0_ext = WIDTH'(a0);
  assign a1_ext = WIDTH'(a1);

  for (genvar k = 0; k < 6; k++) begin : g_digit
    assign rows[k] = booth_row(a0_ext, b0_ext[2*k +: 3], 1'b0) << (2 * k);
    assign rows[k + 6] = booth_row(a1_ext, b1_ext[2*k +: 3], SUBTRACT) << (2 * k);
    assign correction[2*k] = b0_ext[2*k + 2] ^ b1_ext[2*k + 2] ^ SUBTRACT;
    assign correction[2*k + 1] = b0_ext[2*k + 2] & (b1_ext[2*k + 2] ^ SUBTRACT);
  end

  assign correction[WIDTH-1:12] = '0;
  assign rows[12] = correction;

  // carry-save tree, 13 rows to 2
  for (genvar i = 0; i < 4; i++) begin : g_level1
    assign sum_1[i] = rows[3*i] ^ rows[3*i + 1] ^ rows[3*i + 2];
    assign carry_1[i] = majority(rows[3*i], rows[3*i + 1], rows[3*i + 2]);
  end

  assign sum_2[0] = sum_1[0] ^ carry_1[0] ^ sum_1[1];
  assign carry_2[0] = majority(sum_1[0], carry_1[0], sum_1[1]);
  assign sum_2[1] = carry_1[1] ^ sum_1[2] ^ carry_1[2];
  assign carry_2[1] = majority(carry_1[1], sum_1[2], carry_1[2]);
  assign sum_2[2] = sum_1[3] ^ carry_1[3] ^ rows[12];
  assign carry_2[2] = majority(sum_1[3], carry_1[3], rows[12]);

  assign sum_3[0] = sum_2[0] ^ carry_2[0] ^ sum_2[1];
  assign carry_3[0] = majority(sum_2[0], carry_2[0], sum_2[1]);
  assign sum_3[1] = carry_2[1] ^ sum_2[2] ^ carry_2[2];
  assign carry_3[1] = majority(carry_2[1], sum_2[2], carry_2[2]);

  assign sum_4 = sum_3[0] ^ carry_3[0] ^ sum_3[1];
  assign carry_4 = majority(sum_3[0], carry_3[0], sum_3[1]);

  assign sum_row = sum_4 ^ carry_4 ^ carry_3[1];
  assign carry_row = majority(sum_4, carry_4, carry_3[1]);

endmodule
