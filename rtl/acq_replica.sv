module acq_replica (
  input  logic        clk,
  input  logic        code_clk,
  input  logic        rst_n,
  input  logic        unit_abort,
  input  logic        pass_start,
  input  logic        load_start,
  input  logic [31:0] code_rate,
  input  logic [13:0] code_start_chip,
  input  logic [31:0] code_start_fraction,
  input  logic [7:0]  code_signs,
  output logic        load_done,
  input  logic        code_write,
  input  logic [9:0]  code_addr,
  input  logic [63:0] code_data,
  input  logic        win_code_req,
  input  logic [9:0]  win_addr,
  output logic        win_code_valid,
  output logic [63:0] code_row,
  output logic        load0_valid,
  output logic [9:0]  load0_addr,
  output logic [23:0] load0_data,
  output logic        load1_valid,
  output logic [9:0]  load1_addr,
  output logic [23:0] load1_data
);

  localparam logic [13:0] LAST_CHIP = 14'd10229;
  localparam logic [9:0]  LAST_WORD = 10'd639;

  logic [2:0]  prime_step;
  logic        primed;
  logic        load_pending;
  logic        running;
  logic [8:0]  count;

  logic [13:0] chip;
  logic [31:0] fraction_ahead;
  logic        carry_ahead;
  logic [2:0]  twelfth;
  logic        wrapped;
  logic [63:0] chip_word;
  logic [9:0]  next_word;

  logic        advance;
  logic [32:0] fraction_sum;
  logic [32:0] fraction_triple;
  logic        crossing;
  logic        fetch;
  logic [3:0]  sign;

  logic        sample_valid;
  logic [8:0]  sample_point;
  logic [3:0]  sample_chips;
  logic        sample_odd;
  logic [2:0]  sample_twelfth;
  logic [6:0]  altboc_index;
  logic [2:0]  phase;

  logic        code_enable;
  logic        code_we;
  logic [9:0]  code_pin_addr;
  logic [63:0] code_pin_data;
  logic [63:0] code_rdata;
  logic [2:0]  window;

  // the fraction runs one sample ahead of the chip, so that no adder sits in front of the chip and fetch logic
  assign advance = running || prime_step == 3'd1;
  assign fraction_sum = {1'b0, fraction_ahead} + {1'b0, code_rate};
  assign fraction_triple = {1'b0, fraction_ahead} + {fraction_ahead, 1'b0};
  assign crossing = running && carry_ahead && (chip == LAST_CHIP || chip[3:0] == 4'd15);
  assign fetch = prime_step == 3'd1 || prime_step == 3'd2 || crossing;
  assign sign = wrapped ? code_signs[7:4] : code_signs[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime_step <= 3'd0;
      primed <= 1'b0;
      load_pending <= 1'b0;
      running <= 1'b0;
      count <= 9'd0;
    end else if (unit_abort) begin
      prime_step <= 3'd0;
      primed <= 1'b0;
      load_pending <= 1'b0;
      running <= 1'b0;
    end else begin
      if (pass_start) begin
        prime_step <= 3'd1;
        primed <= 1'b0;
      end else if (prime_step == 3'd5) begin
        prime_step <= 3'd0;
        primed <= 1'b1;
      end else if (prime_step != 3'd0) begin
        prime_step <= prime_step + 3'd1;
      end

      if (load_start) begin
        load_pending <= 1'b1;
      end

      if (running) begin
        count <= count + 9'd1;
        if (count == 9'd511) begin
          running <= 1'b0;
        end
      end else if (primed && load_pending) begin
        running <= 1'b1;
        load_pending <= 1'b0;
        count <= 9'd0;
      end
    end
  end

  // the word after the current one is fetched ahead and waits in the read row
  always_ff @(posedge clk) begin
    if (pass_start) begin
      chip <= code_start_chip;
      fraction_ahead <= code_start_fraction;
      wrapped <= 1'b0;
      next_word <= code_start_chip[13:4];
    end else if (advance) begin
      fraction_ahead <= fraction_sum[31:0];
      carry_ahead <= fraction_sum[32];
      twelfth <= fraction_triple[32:30];
      if (running && carry_ahead && chip == LAST_CHIP) begin
        chip <= 14'd0;
        wrapped <= 1'b1;
      end else if (running && carry_ahead) begin
        chip <= chip + 14'd1;
      end
    end

    if (fetch) begin
      next_word <= (next_word == LAST_WORD) ? 10'd0 : next_word + 10'd1;
    end

    if (prime_step == 3'd4 || crossing) begin
      chip_word <= code_row;
    end
  end

  // replica sample pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= running && !unit_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      sample_point <= count;
      sample_chips <= chip_word[4 * chip[3:0] +: 4] ^ sign;
      sample_odd <= chip[0];
      sample_twelfth <= twelfth;
    end
  end

  assign altboc_index = {sample_chips, sample_twelfth[2] ^ sample_odd, sample_twelfth[1:0]};

  acq_altboc u_altboc (
    .index (altboc_index),
    .phase (phase)
  );

  // lanes to unit 1, zero on points 512 to 1023
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load0_valid <= 1'b0;
      load1_valid <= 1'b0;
      load0_addr <= 10'd0;
      load1_addr <= 10'd0;
      load0_data <= 24'd0;
      load_done <= 1'b0;
    end else begin
      load0_valid <= sample_valid && !unit_abort;
      load1_valid <= sample_valid && !unit_abort;
      load0_addr <= 10'd0;
      load1_addr <= 10'd0;
      load0_data <= 24'd0;
      load_done <= load0_valid && load0_addr == 10'd511;
      if (sample_valid && !unit_abort) begin
        load0_addr <= {1'b0, sample_point};
        load1_addr <= {1'b1, sample_point};
        case (phase)
          3'd0: load0_data <= {12'd0, 12'd7};
          3'd1: load0_data <= {12'd5, 12'd5};
          3'd2: load0_data <= {12'd7, 12'd0};
          3'd3: load0_data <= {12'd5, -12'sd5};
          3'd4: load0_data <= {12'd0, -12'sd7};
          3'd5: load0_data <= {-12'sd5, -12'sd5};
          3'd6: load0_data <= {-12'sd7, 12'd0};
          default: load0_data <= {-12'sd5, 12'd5};
        endcase
      end
    end
  end

  assign load1_data = 24'd0;

  // macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_enable <= 1'b0;
      code_we <= 1'b0;
      window <= 3'd0;
    end else begin
      code_enable <= code_write || win_code_req || fetch;
      code_we <= code_write;
      window <= {window[1:0], win_code_req};
    end
  end

  always_ff @(posedge clk) begin
    if (code_write) begin
      code_pin_addr <= code_addr;
      code_pin_data <= code_data;
    end else if (win_code_req) begin
      code_pin_addr <= win_addr;
    end else if (fetch) begin
      code_pin_addr <= next_word;
    end
  end

  sram_1p_1024x64 u_code (
    .clk    (code_clk),
    .enable (code_enable),
    .write  (code_we),
    .addr   (code_pin_addr),
    .wdata  (code_pin_data),
    .rdata  (code_rdata)
  );

  always_ff @(posedge clk) begin
    code_row <= code_rdata;
  end

  assign win_code_valid = window[2];

endmodule
