`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_LENGTH = 4096;
  localparam real TESTER_PERIOD = 40.0;

  logic tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [31:0] reg_rdata;
  wire reg_ack;
  wire irq_done;

  tamegan_acq dut (
    .clk       (tester_clock),
    .rst_n     (1'b1),
    .ctl_clk   (tester_clock),
    .ctl_rst_n (1'b1),
    .smp_data  (16'd0),
    .smp_valid (1'b0),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (10'd0),
    .reg_wdata (32'd0),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .irq_done  (irq_done),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(TESTER_PERIOD / 2) tester_clock = ~tester_clock;

  int length [CHAINS];
  bit sent [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int mismatches [CHAINS];
  int longest;
  int given;
  int passed;
  int failed;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), given) || given < 1 || given > MAX_LENGTH) begin
        $display("chain %0d: no usable length given", c);
        $finish;
      end
      length[c] = given;
      longest = length[c] > longest ? length[c] : longest;
      mismatches[c] = 0;
      for (int i = 0; i < MAX_LENGTH + PATTERN_BITS; i++) begin
        sent[c][i] = $urandom_range(1, 0);
      end
    end

    // Inputs change on the falling edge. After rising edge e, the last flop
    // of a chain of length L holds the bit that was shifted in at edge e-L+1.
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = sent[c][0];
    end
    for (int edge_count = 0; edge_count < longest + PATTERN_BITS; edge_count++) begin
      @(negedge tester_clock);
      for (int c = 0; c < CHAINS; c++) begin
        int index;
        index = edge_count - length[c] + 1;
        if (index >= 0 && index < PATTERN_BITS) begin
          if (scan_out[c] !== sent[c][index]) begin
            if (mismatches[c] < 4) begin
              $display("chain %0d: bit %0d came out as %b, %b was shifted in", c, index, scan_out[c], sent[c][index]);
            end
            mismatches[c]++;
          end
        end
        scan_in[c] = sent[c][edge_count + 1];
      end
    end

    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("chain %0d: length %0d, %0d of %0d bits wrong", c, length[c], mismatches[c], PATTERN_BITS);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

// The Liberty reader leaves out the integrated clock gate, so its model is
// written here: the enable is latched while CLK is low.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  always @* begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
