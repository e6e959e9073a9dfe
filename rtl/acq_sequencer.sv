module acq_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run_start,
  input  logic        run_abort,
  input  logic [6:0]  cfg_segments,
  input  logic [3:0]  cfg_passes,
  input  logic [31:0] cfg_carrier_start,
  input  logic [31:0] cfg_carrier_step,
  output logic        pass_active,
  output logic        run_busy,
  output logic        run_done,
  output logic [15:0] segment_cycles,
  output logic        result_valid,
  output logic [2:0]  result_pass,
  output logic [8:0]  result_top_lag,
  output logic [8:0]  result_second_lag,
  output logic        result_detect,
  output logic [23:0] result_top_power,
  output logic [23:0] result_second_power,
  output logic [31:0] result_total_power,

  output logic        unit_abort,
  output logic        pass_start,
  output logic [31:0] pass_carrier,
  output logic        load_start,
  output logic [6:0]  load_segment,
  input  logic        wipeoff_load_done,
  input  logic        replica_load_done,

  output logic        unit0_transform_start,
  output logic        unit1_transform_start,
  output logic        transform_inverse,
  input  logic        unit0_transform_done,
  input  logic        unit1_transform_done,

  output logic        product_start,
  output logic        product_first,
  input  logic        product_done,
  output logic        drain_start,
  input  logic        drain_done,

  output logic        search_start,
  input  logic        search_done,
  input  logic [8:0]  search_top_lag,
  input  logic [8:0]  search_second_lag,
  input  logic        search_detect,
  input  logic [23:0] search_top_power,
  input  logic [23:0] search_second_power,
  input  logic [31:0] search_total_power
);

  typedef enum logic [3:0] {
    IDLE,
    WARMUP,
    PASS,
    LOAD,
    LOAD_SETTLE,
    FORWARD,
    PRODUCT,
    DRAIN,
    DRAIN_SETTLE,
    INVERSE,
    SEARCH,
    RESULT
  } state_t;

  state_t      state;
  logic [1:0]  settle_count;
  logic [2:0]  cooldown;
  logic        first_seen;
  logic        second_seen;
  logic [2:0]  pass_index;
  logic        segment_open;
  logic [15:0] segment_count;
  logic        segment_end;

  logic        last_segment;
  logic        last_pass;

  assign last_segment = (load_segment + 7'd1) == cfg_segments;
  assign last_pass = ({1'b0, pass_index} + 4'd1) == cfg_passes;

  assign result_pass = pass_index;
  assign result_top_lag = search_top_lag;
  assign result_second_lag = search_second_lag;
  assign result_detect = search_detect;
  assign result_top_power = search_top_power;
  assign result_second_power = search_second_power;
  assign result_total_power = search_total_power;

  // pass, segment and phase control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle_count <= 2'd0;
      cooldown <= 3'd0;
      first_seen <= 1'b0;
      second_seen <= 1'b0;
      pass_index <= 3'd0;
      pass_active <= 1'b0;
      run_busy <= 1'b0;
      run_done <= 1'b0;
      result_valid <= 1'b0;
      unit_abort <= 1'b0;
      pass_start <= 1'b0;
      pass_carrier <= 32'd0;
      load_start <= 1'b0;
      load_segment <= 7'd0;
      unit0_transform_start <= 1'b0;
      unit1_transform_start <= 1'b0;
      transform_inverse <= 1'b0;
      product_start <= 1'b0;
      product_first <= 1'b0;
      drain_start <= 1'b0;
      search_start <= 1'b0;
    end else begin
      run_done <= 1'b0;
      result_valid <= 1'b0;
      unit_abort <= 1'b0;
      pass_start <= 1'b0;
      load_start <= 1'b0;
      unit0_transform_start <= 1'b0;
      unit1_transform_start <= 1'b0;
      product_start <= 1'b0;
      drain_start <= 1'b0;
      search_start <= 1'b0;
      if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end

      if (cooldown != 3'd0) begin
        cooldown <= cooldown - 3'd1;
        if (cooldown == 3'd1) begin
          pass_active <= 1'b0;
        end
      end

      if (run_abort && state != IDLE) begin
        state <= IDLE;
        run_busy <= 1'b0;
        unit_abort <= 1'b1;
        cooldown <= 3'd4;
      end else begin
        case (state)
          IDLE: begin
            if (run_start) begin
              state <= WARMUP;
              settle_count <= 2'd3;
              cooldown <= 3'd0;
              pass_active <= 1'b1;
              run_busy <= 1'b1;
              pass_index <= 3'd0;
              pass_carrier <= cfg_carrier_start;
            end
          end

          WARMUP: begin
            if (settle_count == 2'd0) begin
              state <= PASS;
              pass_start <= 1'b1;
            end
          end

          PASS: begin
            state <= LOAD;
            load_start <= 1'b1;
            load_segment <= 7'd0;
            product_first <= 1'b1;
            first_seen <= 1'b0;
            second_seen <= 1'b0;
          end

          LOAD: begin
            first_seen <= first_seen | wipeoff_load_done;
            second_seen <= second_seen | replica_load_done;
            if ((first_seen | wipeoff_load_done) && (second_seen | replica_load_done)) begin
              state <= LOAD_SETTLE;
              settle_count <= 2'd3;
            end
          end

          LOAD_SETTLE: begin
            if (settle_count == 2'd0) begin
              state <= FORWARD;
              unit0_transform_start <= 1'b1;
              unit1_transform_start <= 1'b1;
              transform_inverse <= 1'b0;
              first_seen <= 1'b0;
              second_seen <= 1'b0;
            end
          end

          FORWARD: begin
            first_seen <= first_seen | unit0_transform_done;
            second_seen <= second_seen | unit1_transform_done;
            if ((first_seen | unit0_transform_done) && (second_seen | unit1_transform_done)) begin
              state <= PRODUCT;
              product_start <= 1'b1;
            end
          end

          PRODUCT: begin
            if (product_done) begin
              if (last_segment) begin
                state <= DRAIN;
                drain_start <= 1'b1;
              end else begin
                state <= LOAD;
                load_start <= 1'b1;
                load_segment <= load_segment + 7'd1;
                product_first <= 1'b0;
                first_seen <= 1'b0;
                second_seen <= 1'b0;
              end
            end
          end

          DRAIN: begin
            if (drain_done) begin
              state <= DRAIN_SETTLE;
              settle_count <= 2'd3;
            end
          end

          DRAIN_SETTLE: begin
            if (settle_count == 2'd0) begin
              state <= INVERSE;
              unit0_transform_start <= 1'b1;
              transform_inverse <= 1'b1;
            end
          end

          INVERSE: begin
            if (unit0_transform_done) begin
              state <= SEARCH;
              search_start <= 1'b1;
            end
          end

          SEARCH: begin
            if (search_done) begin
              state <= RESULT;
              result_valid <= 1'b1;
            end
          end

          RESULT: begin
            if (last_pass) begin
              state <= IDLE;
              run_busy <= 1'b0;
              run_done <= 1'b1;
              cooldown <= 3'd4;
            end else begin
              state <= PASS;
              pass_start <= 1'b1;
              pass_index <= pass_index + 3'd1;
              pass_carrier <= pass_carrier + cfg_carrier_step;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // longest segment of the pass, from one load start to the next load or drain start
  assign segment_end = segment_open & (load_start | drain_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_open <= 1'b0;
      segment_count <= 16'd0;
      segment_cycles <= 16'd0;
    end else begin
      if (segment_open && segment_count != 16'hffff) begin
        segment_count <= segment_count + 16'd1;
      end
      if (segment_end && segment_count > segment_cycles) begin
        segment_cycles <= segment_count;
      end
      if (load_start) begin
        segment_open <= 1'b1;
        segment_count <= 16'd1;
      end
      if (drain_start) begin
        segment_open <= 1'b0;
      end
      if (pass_start) begin
        segment_open <= 1'b0;
        segment_cycles <= 16'd0;
      end
    end
  end

endmodule
