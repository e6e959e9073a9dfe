module acq_wipeoff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        unit_abort,
  input  logic        load_start,
  input  logic [6:0]  load_segment,
  input  logic [31:0] pass_carrier,
  output logic        load_done,
  output logic        snap_read_valid,
  output logic [11:0] snap_read_addr,
  input  logic [63:0] snap_read_data,
  output logic        load0_valid,
  output logic [9:0]  load0_addr,
  output logic [23:0] load0_data,
  output logic        load1_valid,
  output logic [9:0]  load1_addr,
  output logic [23:0] load1_data
);

  logic        setup;
  logic [3:0]  setup_step;
  logic [6:0]  segment;
  logic [6:0]  multiplier;
  logic [22:0] product;
  logic [22:0] product_base;
  logic [22:0] product_addend;
  logic [22:0] product_next;
  logic [31:0] phase0;
  logic [31:0] phase1;

  logic        running;
  logic [9:0]  position;
  logic [5:0]  fetch_group;
  logic        fetch;
  logic        emit;
  logic [63:0] word0_hold;
  logic [63:0] word0;
  logic [63:0] word1;

  function automatic logic signed [4:0] carrier_cos(input logic [3:0] phase);
    case (phase)
      4'd0: carrier_cos = 5'sd8;
      4'd1: carrier_cos = 5'sd7;
      4'd2: carrier_cos = 5'sd6;
      4'd3: carrier_cos = 5'sd3;
      4'd4: carrier_cos = 5'sd0;
      4'd5: carrier_cos = -5'sd3;
      4'd6: carrier_cos = -5'sd6;
      4'd7: carrier_cos = -5'sd7;
      4'd8: carrier_cos = -5'sd8;
      4'd9: carrier_cos = -5'sd7;
      4'd10: carrier_cos = -5'sd6;
      4'd11: carrier_cos = -5'sd3;
      4'd12: carrier_cos = 5'sd0;
      4'd13: carrier_cos = 5'sd3;
      4'd14: carrier_cos = 5'sd6;
      default: carrier_cos = 5'sd7;
    endcase
  endfunction

  // code c stands for 2c - 3, which is {~c[1], c[0], 1} in three bits
  function automatic logic signed [2:0] sample_value(input logic [1:0] code);
    sample_value = {~code[1], code[0], 1'b1};
  endfunction

  function automatic logic [23:0] wipe(input logic [3:0] sample, input logic [3:0] phase);
    logic signed [2:0] in_i;
    logic signed [2:0] in_q;
    logic signed [4:0] cosine;
    logic signed [4:0] sine;
    logic signed [6:0] out_i;
    logic signed [6:0] out_q;
    in_i = sample_value(sample[3:2]);
    in_q = sample_value(sample[1:0]);
    cosine = carrier_cos(phase);
    sine = carrier_cos(phase - 4'd4);
    out_i = in_i * cosine + in_q * sine;
    out_q = in_q * cosine - in_i * sine;
    wipe = {{5{out_q[6]}}, out_q, {5{out_i[6]}}, out_i};
  endfunction

  // segment start phases, 512 k F and 512 (k + 1) F, by shift and add
  assign product_base = (setup_step == 4'd7) ? product : {product[21:0], 1'b0};
  assign product_addend = (setup_step == 4'd7 || multiplier[6]) ? pass_carrier[22:0] : 23'd0;
  assign product_next = product_base + product_addend;

  // two reads every 16 samples, five cycles ahead of use
  assign fetch = running && !fetch_group[5] && (position[3:0] == 4'd9 || position[3:0] == 4'd10);
  assign emit = running && !position[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup <= 1'b0;
      setup_step <= 4'd0;
      segment <= 7'd0;
      running <= 1'b0;
      position <= 10'd0;
      fetch_group <= 6'd0;
      snap_read_valid <= 1'b0;
      snap_read_addr <= 12'd0;
    end else begin
      snap_read_valid <= fetch;
      snap_read_addr <= 12'd0;

      if (fetch) begin
        snap_read_addr <= {position[0] ? segment : segment + 7'd1, fetch_group[4:0]};
      end

      if (fetch && position[3:0] == 4'd10) begin
        fetch_group <= fetch_group + 6'd1;
      end

      if (unit_abort) begin
        setup <= 1'b0;
        running <= 1'b0;
        snap_read_valid <= 1'b0;
        snap_read_addr <= 12'd0;
      end else if (load_start) begin
        setup <= 1'b1;
        setup_step <= 4'd0;
        segment <= load_segment;
      end else if (setup) begin
        setup_step <= setup_step + 4'd1;
        if (setup_step == 4'd8) begin
          setup <= 1'b0;
          running <= 1'b1;
          position <= 10'd1017;
          fetch_group <= 6'd0;
        end
      end else if (running) begin
        position <= position + 10'd1;
        if (position == 10'd511) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      product <= 23'd0;
      multiplier <= load_segment;
    end else if (setup && setup_step != 4'd8) begin
      product <= product_next;
      multiplier <= {multiplier[5:0], 1'b0};
    end

    if (setup && setup_step == 4'd7) begin
      phase0 <= {product, 9'd0};
    end else if (emit) begin
      phase0 <= phase0 + pass_carrier;
    end

    if (setup && setup_step == 4'd8) begin
      phase1 <= {product, 9'd0};
    end else if (emit) begin
      phase1 <= phase1 + pass_carrier;
    end

    if (running && position[3:0] == 4'd14) begin
      word0_hold <= snap_read_data;
    end

    if (running && position[3:0] == 4'd15) begin
      word0 <= word0_hold;
      word1 <= snap_read_data;
    end else if (emit) begin
      word0 <= {4'd0, word0[63:4]};
      word1 <= {4'd0, word1[63:4]};
    end
  end

  // lanes to unit 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load0_valid <= 1'b0;
      load1_valid <= 1'b0;
      load0_addr <= 10'd0;
      load1_addr <= 10'd0;
      load0_data <= 24'd0;
      load1_data <= 24'd0;
      load_done <= 1'b0;
    end else begin
      load0_valid <= emit && !unit_abort;
      load1_valid <= emit && !unit_abort;
      load0_addr <= 10'd0;
      load1_addr <= 10'd0;
      load0_data <= 24'd0;
      load1_data <= 24'd0;
      load_done <= load0_valid && load0_addr == 10'd511;
      if (emit && !unit_abort) begin
        load0_addr <= {1'b0, position[8:0]};
        load1_addr <= {1'b1, position[8:0]};
        load0_data <= wipe(word0[3:0], phase0[31:28]);
        load1_data <= wipe(word1[3:0], phase1[31:28]);
      end
    end
  end

endmodule
