module tamegan_acq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic [15:0] smp_data,
  input  logic        smp_valid,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        irq_done,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        core_rst_n;
  logic        ctl_rst_n_sync;
  logic        test_enable;

  // gate enables and gated clocks
  logic        file_clock_on;
  logic        record_clock_on;
  logic        capture_clock_on;
  logic        win_snap_on;
  logic        code_clock_on;
  logic        win_acc_on;
  logic        win_unit0_on;
  logic        win_unit1_on;
  logic        pass_active;
  logic        snapshot_on;
  logic        replica_on;
  logic        unit0_on;
  logic        unit1_on;
  logic        product_on;
  logic        file_clk;
  logic        record_clk;
  logic        capture_clk;
  logic        snap0_clk;
  logic        snap1_clk;
  logic        wipeoff_clk;
  logic        peak_clk;
  logic        replica_clk;
  logic        code_clk;
  logic        unit0_clk;
  logic        bank0a_clk;
  logic        bank0b_clk;
  logic        unit1_clk;
  logic        bank1a_clk;
  logic        bank1b_clk;
  logic        product_clk;
  logic        acc_clk;

  // register port to bridge
  logic        core_req;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_data;
  logic [9:0]  access_code_addr;
  logic [31:0] access_code_data_low;
  logic [14:0] access_mem_addr;
  logic [16:0] access_capture_length;
  logic [6:0]  access_segments;
  logic [3:0]  access_passes;
  logic [31:0] access_carrier_start;
  logic [31:0] access_carrier_step;
  logic [31:0] access_code_rate;
  logic [13:0] access_code_start_chip;
  logic [31:0] access_code_start_fraction;
  logic [7:0]  access_code_signs;
  logic [3:0]  access_acc_shift;
  logic [15:0] access_threshold;
  logic        core_ack;
  logic        core_ready;
  logic [63:0] core_rdata;
  logic        capture_busy;
  logic        pass_busy;
  logic        done;
  logic        err_illegal;
  logic        err_busy;
  logic        snapshot_valid;
  logic        codes_valid;
  logic        acc_saturated;
  logic        inverse_clipped;

  // bridge to units
  logic        capture_arm;
  logic        capture_abort;
  logic        capture_done;
  logic [16:0] snapshot_length;
  logic [20:0] input_power;
  logic        run_start;
  logic        run_abort;
  logic [6:0]  cfg_segments;
  logic [3:0]  cfg_passes;
  logic [31:0] cfg_carrier_start;
  logic [31:0] cfg_carrier_step;
  logic [31:0] cfg_code_rate;
  logic [13:0] cfg_code_start_chip;
  logic [31:0] cfg_code_start_fraction;
  logic [7:0]  cfg_code_signs;
  logic [3:0]  cfg_acc_shift;
  logic [15:0] cfg_threshold;
  logic        code_write;
  logic [11:0] win_addr;
  logic        win_snap_req;
  logic        win_snap_valid;
  logic        win_code_req;
  logic        win_code_valid;
  logic [63:0] code_row;
  logic        win_acc_req;
  logic        win_acc_valid;
  logic [63:0] win_acc_data;
  logic        win_unit0_req;
  logic        win_unit1_req;

  // sequencer
  logic        run_done;
  logic [15:0] segment_cycles;
  logic        result_valid;
  logic [2:0]  result_pass;
  logic [8:0]  result_top_lag;
  logic [8:0]  result_second_lag;
  logic        result_detect;
  logic [23:0] result_top_power;
  logic [23:0] result_second_power;
  logic [31:0] result_total_power;
  logic        unit_abort;
  logic        pass_start;
  logic [31:0] pass_carrier;
  logic        load_start;
  logic [6:0]  load_segment;
  logic        wipeoff_load_done;
  logic        replica_load_done;
  logic        unit0_transform_start;
  logic        unit1_transform_start;
  logic        transform_inverse;
  logic        unit0_transform_done;
  logic        unit1_transform_done;
  logic        product_start;
  logic        product_first;
  logic        product_done;
  logic        drain_start;
  logic        drain_done;
  logic        search_start;
  logic        search_done;
  logic [8:0]  search_top_lag;
  logic [8:0]  search_second_lag;
  logic        search_detect;
  logic [23:0] search_top_power;
  logic [23:0] search_second_power;
  logic [31:0] search_total_power;

  // clipping reports
  logic        acc_clip;
  logic        drain_clip;
  logic        inverse_clip;

  // snapshot, load lanes and read ports
  logic        snap_read_valid;
  logic [11:0] snap_read_addr;
  logic [63:0] snap_read_data;
  logic        wipe0_valid;
  logic [9:0]  wipe0_addr;
  logic [23:0] wipe0_data;
  logic        wipe1_valid;
  logic [9:0]  wipe1_addr;
  logic [23:0] wipe1_data;
  logic        replica0_valid;
  logic [9:0]  replica0_addr;
  logic [23:0] replica0_data;
  logic        replica1_valid;
  logic [9:0]  replica1_addr;
  logic [23:0] replica1_data;
  logic        drain_valid;
  logic [9:0]  drain_addr;
  logic [23:0] drain_data;
  logic        product_read_valid;
  logic [9:0]  product_read_addr;
  logic        peak_read_valid;
  logic [9:0]  peak_read_addr;
  logic        unit0_load0_valid;
  logic [9:0]  unit0_load0_addr;
  logic [23:0] unit0_load0_data;
  logic        unit0_read_valid;
  logic [9:0]  unit0_read_addr;
  logic [23:0] unit0_read_data;
  logic        unit0_read_data_valid;
  logic        unit1_read_valid;
  logic [9:0]  unit1_read_addr;
  logic [23:0] unit1_read_data;
  logic        unit1_read_data_valid;

  assign scan_out = 8'd0;

  // resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .rst_n     (ctl_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ctl_rst_n_sync)
  );

  // clock gates
  assign test_enable = scan_en | scan_mode;
  assign snapshot_on = capture_clock_on | pass_active | win_snap_on;
  assign replica_on = pass_active | code_clock_on;
  assign unit0_on = pass_active | win_unit0_on;
  assign unit1_on = pass_active | win_unit1_on;
  assign product_on = pass_active | win_acc_on;

  clock_gate u_file_gate (
    .clk         (ctl_clk),
    .enable      (file_clock_on),
    .test_enable (test_enable),
    .gated_clk   (file_clk)
  );

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_clock_on),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (snapshot_on),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  clock_gate u_snap0_gate (
    .clk         (clk),
    .enable      (snapshot_on),
    .test_enable (test_enable),
    .gated_clk   (snap0_clk)
  );

  clock_gate u_snap1_gate (
    .clk         (clk),
    .enable      (snapshot_on),
    .test_enable (test_enable),
    .gated_clk   (snap1_clk)
  );

  clock_gate u_wipeoff_gate (
    .clk         (clk),
    .enable      (pass_active),
    .test_enable (test_enable),
    .gated_clk   (wipeoff_clk)
  );

  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (pass_active),
    .test_enable (test_enable),
    .gated_clk   (peak_clk)
  );

  clock_gate u_replica_gate (
    .clk         (clk),
    .enable      (replica_on),
    .test_enable (test_enable),
    .gated_clk   (replica_clk)
  );

  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (replica_on),
    .test_enable (test_enable),
    .gated_clk   (code_clk)
  );

  clock_gate u_unit0_gate (
    .clk         (clk),
    .enable      (unit0_on),
    .test_enable (test_enable),
    .gated_clk   (unit0_clk)
  );

  clock_gate u_bank0a_gate (
    .clk         (clk),
    .enable      (unit0_on),
    .test_enable (test_enable),
    .gated_clk   (bank0a_clk)
  );

  clock_gate u_bank0b_gate (
    .clk         (clk),
    .enable      (unit0_on),
    .test_enable (test_enable),
    .gated_clk   (bank0b_clk)
  );

  clock_gate u_unit1_gate (
    .clk         (clk),
    .enable      (unit1_on),
    .test_enable (test_enable),
    .gated_clk   (unit1_clk)
  );

  clock_gate u_bank1a_gate (
    .clk         (clk),
    .enable      (unit1_on),
    .test_enable (test_enable),
    .gated_clk   (bank1a_clk)
  );

  clock_gate u_bank1b_gate (
    .clk         (clk),
    .enable      (unit1_on),
    .test_enable (test_enable),
    .gated_clk   (bank1b_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_on),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (product_on),
    .test_enable (test_enable),
    .gated_clk   (acc_clk)
  );

  // control domain
  acq_regs u_regs (
    .ctl_clk                    (ctl_clk),
    .file_clk                   (file_clk),
    .ctl_rst_n                  (ctl_rst_n_sync),
    .rst_n                      (rst_n),
    .reg_req                    (reg_req),
    .reg_we                     (reg_we),
    .reg_addr                   (reg_addr),
    .reg_wdata                  (reg_wdata),
    .reg_rdata                  (reg_rdata),
    .reg_ack                    (reg_ack),
    .irq_done                   (irq_done),
    .file_clock_on              (file_clock_on),
    .core_req                   (core_req),
    .access_write               (access_write),
    .access_addr                (access_addr),
    .access_data                (access_data),
    .access_code_addr           (access_code_addr),
    .access_code_data_low       (access_code_data_low),
    .access_mem_addr            (access_mem_addr),
    .access_capture_length      (access_capture_length),
    .access_segments            (access_segments),
    .access_passes              (access_passes),
    .access_carrier_start       (access_carrier_start),
    .access_carrier_step        (access_carrier_step),
    .access_code_rate           (access_code_rate),
    .access_code_start_chip     (access_code_start_chip),
    .access_code_start_fraction (access_code_start_fraction),
    .access_code_signs          (access_code_signs),
    .access_acc_shift           (access_acc_shift),
    .access_threshold           (access_threshold),
    .core_ack                   (core_ack),
    .core_ready                 (core_ready),
    .core_rdata                 (core_rdata),
    .capture_busy               (capture_busy),
    .pass_busy                  (pass_busy),
    .done                       (done),
    .err_illegal                (err_illegal),
    .err_busy                   (err_busy),
    .snapshot_valid             (snapshot_valid),
    .codes_valid                (codes_valid),
    .acc_saturated              (acc_saturated),
    .inverse_clipped            (inverse_clipped)
  );

  // core domain
  acq_bridge u_bridge (
    .clk                     (clk),
    .record_clk              (record_clk),
    .rst_n                   (core_rst_n),
    .ctl_rst_n               (ctl_rst_n),
    .core_req                (core_req),
    .access_write            (access_write),
    .access_addr             (access_addr),
    .access_data             (access_data),
    .code_addr               (access_code_addr),
    .mem_addr                (access_mem_addr),
    .capture_length          (access_capture_length),
    .segments                (access_segments),
    .passes                  (access_passes),
    .carrier_start           (access_carrier_start),
    .carrier_step            (access_carrier_step),
    .code_rate               (access_code_rate),
    .code_start_chip         (access_code_start_chip),
    .code_start_fraction     (access_code_start_fraction),
    .code_signs              (access_code_signs),
    .acc_shift               (access_acc_shift),
    .threshold               (access_threshold),
    .core_ack                (core_ack),
    .core_ready              (core_ready),
    .core_rdata              (core_rdata),
    .capture_busy            (capture_busy),
    .pass_busy               (pass_busy),
    .done                    (done),
    .err_illegal             (err_illegal),
    .err_busy                (err_busy),
    .snapshot_valid          (snapshot_valid),
    .codes_valid             (codes_valid),
    .acc_saturated           (acc_saturated),
    .inverse_clipped         (inverse_clipped),
    .capture_arm             (capture_arm),
    .capture_abort           (capture_abort),
    .capture_done            (capture_done),
    .snapshot_length         (snapshot_length),
    .input_power             (input_power),
    .run_start               (run_start),
    .run_abort               (run_abort),
    .cfg_segments            (cfg_segments),
    .cfg_passes              (cfg_passes),
    .cfg_carrier_start       (cfg_carrier_start),
    .cfg_carrier_step        (cfg_carrier_step),
    .cfg_code_rate           (cfg_code_rate),
    .cfg_code_start_chip     (cfg_code_start_chip),
    .cfg_code_start_fraction (cfg_code_start_fraction),
    .cfg_code_signs          (cfg_code_signs),
    .cfg_acc_shift           (cfg_acc_shift),
    .cfg_threshold           (cfg_threshold),
    .result_valid            (result_valid),
    .result_pass             (result_pass),
    .result_top_lag          (result_top_lag),
    .result_second_lag       (result_second_lag),
    .result_detect           (result_detect),
    .result_top_power        (result_top_power),
    .result_second_power     (result_second_power),
    .result_total_power      (result_total_power),
    .run_done                (run_done),
    .segment_cycles          (segment_cycles),
    .acc_clip                (acc_clip),
    .drain_clip              (drain_clip),
    .inverse_clip            (inverse_clip),
    .code_write              (code_write),
    .win_addr                (win_addr),
    .win_snap_req            (win_snap_req),
    .win_snap_valid          (win_snap_valid),
    .win_snap_data           (snap_read_data),
    .win_code_req            (win_code_req),
    .win_code_valid          (win_code_valid),
    .win_code_data           (code_row),
    .win_acc_req             (win_acc_req),
    .win_acc_valid           (win_acc_valid),
    .win_acc_data            (win_acc_data),
    .win_unit0_req           (win_unit0_req),
    .unit0_read_data_valid   (unit0_read_data_valid),
    .unit0_read_data         (unit0_read_data),
    .win_unit1_req           (win_unit1_req),
    .unit1_read_data_valid   (unit1_read_data_valid),
    .unit1_read_data         (unit1_read_data),
    .capture_clock_on        (capture_clock_on),
    .record_clock_on         (record_clock_on),
    .win_snap_on             (win_snap_on),
    .code_clock_on           (code_clock_on),
    .win_acc_on              (win_acc_on),
    .win_unit0_on            (win_unit0_on),
    .win_unit1_on            (win_unit1_on)
  );

  acq_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .run_start             (run_start),
    .run_abort             (run_abort),
    .cfg_segments          (cfg_segments),
    .cfg_passes            (cfg_passes),
    .cfg_carrier_start     (cfg_carrier_start),
    .cfg_carrier_step      (cfg_carrier_step),
    .pass_active           (pass_active),
    .run_busy              (),
    .run_done              (run_done),
    .segment_cycles        (segment_cycles),
    .result_valid          (result_valid),
    .result_pass           (result_pass),
    .result_top_lag        (result_top_lag),
    .result_second_lag     (result_second_lag),
    .result_detect         (result_detect),
    .result_top_power      (result_top_power),
    .result_second_power   (result_second_power),
    .result_total_power    (result_total_power),
    .unit_abort            (unit_abort),
    .pass_start            (pass_start),
    .pass_carrier          (pass_carrier),
    .load_start            (load_start),
    .load_segment          (load_segment),
    .wipeoff_load_done     (wipeoff_load_done),
    .replica_load_done     (replica_load_done),
    .unit0_transform_start (unit0_transform_start),
    .unit1_transform_start (unit1_transform_start),
    .transform_inverse     (transform_inverse),
    .unit0_transform_done  (unit0_transform_done),
    .unit1_transform_done  (unit1_transform_done),
    .product_start         (product_start),
    .product_first         (product_first),
    .product_done          (product_done),
    .drain_start           (drain_start),
    .drain_done            (drain_done),
    .search_start          (search_start),
    .search_done           (search_done),
    .search_top_lag        (search_top_lag),
    .search_second_lag     (search_second_lag),
    .search_detect         (search_detect),
    .search_top_power      (search_top_power),
    .search_second_power   (search_second_power),
    .search_total_power    (search_total_power)
  );

  acq_capture u_capture (
    .clk             (capture_clk),
    .snap0_clk       (snap0_clk),
    .snap1_clk       (snap1_clk),
    .rst_n           (core_rst_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .capture_arm     (capture_arm),
    .capture_abort   (capture_abort),
    .capture_length  (access_capture_length),
    .done            (capture_done),
    .snapshot_length (snapshot_length),
    .input_power     (input_power),
    .snap_read_valid (snap_read_valid),
    .snap_read_addr  (snap_read_addr),
    .win_snap_req    (win_snap_req),
    .win_addr        (win_addr),
    .win_snap_valid  (win_snap_valid),
    .snap_read_data  (snap_read_data)
  );

  acq_wipeoff u_wipeoff (
    .clk             (wipeoff_clk),
    .rst_n           (core_rst_n),
    .unit_abort      (unit_abort),
    .load_start      (load_start),
    .load_segment    (load_segment),
    .pass_carrier    (pass_carrier),
    .load_done       (wipeoff_load_done),
    .snap_read_valid (snap_read_valid),
    .snap_read_addr  (snap_read_addr),
    .snap_read_data  (snap_read_data),
    .load0_valid     (wipe0_valid),
    .load0_addr      (wipe0_addr),
    .load0_data      (wipe0_data),
    .load1_valid     (wipe1_valid),
    .load1_addr      (wipe1_addr),
    .load1_data      (wipe1_data)
  );

  acq_replica u_replica (
    .clk                 (replica_clk),
    .code_clk            (code_clk),
    .rst_n               (core_rst_n),
    .unit_abort          (unit_abort),
    .pass_start          (pass_start),
    .load_start          (load_start),
    .code_rate           (cfg_code_rate),
    .code_start_chip     (cfg_code_start_chip),
    .code_start_fraction (cfg_code_start_fraction),
    .code_signs          (cfg_code_signs),
    .load_done           (replica_load_done),
    .code_write          (code_write),
    .code_addr           (access_code_addr),
    .code_data           ({access_data, access_code_data_low}),
    .win_code_req        (win_code_req),
    .win_addr            (win_addr[9:0]),
    .win_code_valid      (win_code_valid),
    .code_row            (code_row),
    .load0_valid         (replica0_valid),
    .load0_addr          (replica0_addr),
    .load0_data          (replica0_data),
    .load1_valid         (replica1_valid),
    .load1_addr          (replica1_addr),
    .load1_data          (replica1_data)
  );

  // unit 0 takes the wipe-off lanes and the accumulator drain, which never overlap
  assign unit0_load0_valid = wipe0_valid | drain_valid;
  assign unit0_load0_addr = wipe0_addr | drain_addr;
  assign unit0_load0_data = wipe0_data | drain_data;

  // read clients drive zeros while idle, and only one is active at a time
  assign unit0_read_valid = product_read_valid | peak_read_valid | win_unit0_req;
  assign unit0_read_addr = product_read_addr | peak_read_addr | win_addr[9:0];
  assign unit1_read_valid = product_read_valid | win_unit1_req;
  assign unit1_read_addr = product_read_addr | win_addr[9:0];

  acq_butterfly u_unit0 (
    .clk               (unit0_clk),
    .bank_a_clk        (bank0a_clk),
    .bank_b_clk        (bank0b_clk),
    .rst_n             (core_rst_n),
    .unit_abort        (unit_abort),
    .load0_valid       (unit0_load0_valid),
    .load0_addr        (unit0_load0_addr),
    .load0_data        (unit0_load0_data),
    .load1_valid       (wipe1_valid),
    .load1_addr        (wipe1_addr),
    .load1_data        (wipe1_data),
    .transform_start   (unit0_transform_start),
    .transform_inverse (transform_inverse),
    .transform_done    (unit0_transform_done),
    .read_valid        (unit0_read_valid),
    .read_addr         (unit0_read_addr),
    .read_data         (unit0_read_data),
    .read_data_valid   (unit0_read_data_valid),
    .inverse_clip      (inverse_clip)
  );

  acq_butterfly u_unit1 (
    .clk               (unit1_clk),
    .bank_a_clk        (bank1a_clk),
    .bank_b_clk        (bank1b_clk),
    .rst_n             (core_rst_n),
    .unit_abort        (unit_abort),
    .load0_valid       (replica0_valid),
    .load0_addr        (replica0_addr),
    .load0_data        (replica0_data),
    .load1_valid       (replica1_valid),
    .load1_addr        (replica1_addr),
    .load1_data        (replica1_data),
    .transform_start   (unit1_transform_start),
    .transform_inverse (1'b0),
    .transform_done    (unit1_transform_done),
    .read_valid        (unit1_read_valid),
    .read_addr         (unit1_read_addr),
    .read_data         (unit1_read_data),
    .read_data_valid   (unit1_read_data_valid),
    .inverse_clip      ()
  );

  acq_product u_product (
    .clk             (product_clk),
    .acc_clk         (acc_clk),
    .rst_n           (core_rst_n),
    .unit_abort      (unit_abort),
    .product_start   (product_start),
    .product_first   (product_first),
    .product_done    (product_done),
    .drain_start     (drain_start),
    .acc_shift       (cfg_acc_shift),
    .drain_done      (drain_done),
    .drain_valid     (drain_valid),
    .drain_addr      (drain_addr),
    .drain_data      (drain_data),
    .read_valid      (product_read_valid),
    .read_addr       (product_read_addr),
    .unit0_read_data (unit0_read_data),
    .unit1_read_data (unit1_read_data),
    .win_acc_req     (win_acc_req),
    .win_addr        (win_addr),
    .win_acc_valid   (win_acc_valid),
    .win_acc_data    (win_acc_data),
    .acc_clip        (acc_clip),
    .drain_clip      (drain_clip)
  );

  acq_peak u_peak (
    .clk             (peak_clk),
    .rst_n           (core_rst_n),
    .unit_abort      (unit_abort),
    .search_start    (search_start),
    .threshold       (cfg_threshold),
    .input_power     (input_power),
    .search_done     (search_done),
    .top_lag         (search_top_lag),
    .second_lag      (search_second_lag),
    .top_power       (search_top_power),
    .second_power    (search_second_power),
    .total_power     (search_total_power),
    .detect          (search_detect),
    .read_valid      (peak_read_valid),
    .read_addr       (peak_read_addr),
    .read_data       (unit0_read_data),
    .read_data_valid (unit0_read_data_valid)
  );

endmodule
