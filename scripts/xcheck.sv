`timescale 1ns / 1ps

module xcheck_tb;

  localparam int PORTS = 4;
  localparam int RUN_CYCLES = 300;
  localparam int ACK_TIMEOUT = 64;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n;
  logic ctl_rst_n;
  logic [15:0] smp_data = 16'h0000;
  logic smp_valid = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = 10'h000;
  logic [31:0] reg_wdata = 32'h0000_0000;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic irq_done;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  tamegan_acq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .irq_done  (irq_done),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5.882 clk = ~clk;
  always #12.5 ctl_clk = ~ctl_clk;

  // sampling
  bit sampling = 1'b0;
  int samples = 0;
  int unknowns [PORTS];
  real first_unknown [PORTS];
  string first_value [PORTS];
  string port_names [PORTS] = '{"reg_rdata", "reg_ack", "irq_done", "scan_out"};
  int passed = 0;
  int failed = 0;

  task automatic note_port(input int index, input bit unknown, input string value);
    if (unknown) begin
      if (unknowns[index] == 0) begin
        first_unknown[index] = $realtime;
        first_value[index] = value;
      end
      unknowns[index]++;
    end
  endtask

  task automatic sample_ports();
    if (sampling) begin
      samples++;
      note_port(0, $isunknown(reg_rdata), $sformatf("%h", reg_rdata));
      note_port(1, $isunknown(reg_ack), $sformatf("%b", reg_ack));
      note_port(2, $isunknown(irq_done), $sformatf("%b", irq_done));
      note_port(3, $isunknown(scan_out), $sformatf("%b", scan_out));
    end
  endtask

  always @(negedge clk)
    sample_ports();

  always @(negedge ctl_clk)
    sample_ports();

  // register port
  task automatic read_register(input string name, input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit acknowledged;

    @(posedge ctl_clk);
    #2.0;
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    acknowledged = 1'b0;
    for (int i = 0; i < ACK_TIMEOUT && !acknowledged; i++) begin
      @(posedge ctl_clk);
      #2.0;
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        value = reg_rdata;
      end
    end
    reg_req = 1'b0;

    if (!acknowledged) begin
      failed++;
      $display("FAIL read %s (0x%03h): no reg_ack within %0d ctl_clk cycles", name, address, ACK_TIMEOUT);
    end else if (value !== expected) begin
      failed++;
      $display("FAIL read %s (0x%03h): 0x%08h, expected 0x%08h", name, address, value, expected);
    end else begin
      passed++;
      $display("PASS read %s (0x%03h): 0x%08h", name, address, value);
    end

    for (int i = 0; i < ACK_TIMEOUT && reg_ack !== 1'b0; i++)
      @(posedge ctl_clk);
  endtask

  initial begin
    for (int i = 0; i < PORTS; i++) begin
      unknowns[i] = 0;
      first_unknown[i] = 0.0;
    end

    // the resets fall from X after time 0 so that every asynchronous reset acts
    // before the first clock edge, since an if on an unknown reset takes its else
    // branch and would hide a register without reset
    #1.0;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;

    // both resets, released in turn
    repeat (8) @(posedge ctl_clk);
    #3.0;
    ctl_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    sampling = 1'b1;

    // reads once every synchronizer has settled
    repeat (20) @(posedge ctl_clk);
    read_register("ID", 10'h000, 32'h5441_4301);
    read_register("STATUS", 10'h002, 32'h0000_0000);
    read_register("SEGMENT_CYCLES", 10'h042, 32'h0000_0000);
    read_register("ID", 10'h000, 32'h5441_4301);
    repeat (RUN_CYCLES) @(posedge ctl_clk);

    sampling = 1'b0;
    for (int i = 0; i < PORTS; i++) begin
      if (unknowns[i] == 0) begin
        passed++;
        $display("PASS %s: known at all %0d sampled edges", port_names[i], samples);
      end else begin
        failed++;
        $display("FAIL %s: X or Z at %0d of %0d sampled edges, first at %0.3f ns (%s)",
                 port_names[i], unknowns[i], samples, first_unknown[i], first_value[i]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
