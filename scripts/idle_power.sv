`timescale 1ns / 1ps

module idle_power_tb;

  tamegan_acq_tb u_bench ();

  string saif_file;
  longint window_start_ns;
  longint window_end_ns;

  initial begin
    if (!$value$plusargs("saif=%s", saif_file))
      $fatal(1, "idle_power_tb needs +saif=FILE");
    if (!$value$plusargs("window_start_ns=%d", window_start_ns))
      $fatal(1, "idle_power_tb needs +window_start_ns=N");
    if (!$value$plusargs("window_end_ns=%d", window_end_ns))
      $fatal(1, "idle_power_tb needs +window_end_ns=N");

    #(window_start_ns * 1ns);
    $display("window opens at %0t", $time);
    $dumpfile(saif_file);
    $dumpvars(0, u_bench.dut);

    #((window_end_ns - window_start_ns) * 1ns);
    $display("window closes at %0t", $time);
    $finish;
  end

endmodule

// the Liberty statetable of the clock gate gives no model, so the latch and
// the AND gate are written out here
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
