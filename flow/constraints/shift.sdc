set core_period 40.0

# clocks
# both clock ports carry the tester clock in shift, so the two clocks are
# timed together
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ctl_clk -period $core_period [get_ports ctl_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode holds the scan enable and the reset bypass of the reset
# synchronizers at 1
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# scan ports
# each chain lives in one clock domain, chains 0 to 6 in clk and chain 7 in
# ctl_clk, so each port is timed against its own chain's clock only
set core_outside [at_mean_arrival clk]
set control_outside [at_mean_arrival ctl_clk]
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_chain_in
set_input_delay {*}$core_outside -min 0.0 $core_chain_in
set_output_delay {*}$core_outside -max 10.0 $core_chain_out
set_output_delay {*}$core_outside -min 0.0 $core_chain_out
set_input_delay {*}$control_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$control_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$control_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$control_outside -min 0.0 [get_ports {scan_out[7]}]

# the functional ports keep their budgets, against the tester clock
set_input_delay {*}$core_outside -max 4.7 [get_ports {smp_data* smp_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {smp_data* smp_valid}]
set_input_delay {*}$control_outside -max 12.5 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$control_outside -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$control_outside -max 12.5 [get_ports {reg_ack reg_rdata* irq_done}]
set_output_delay {*}$control_outside -min 0.0 [get_ports {reg_ack reg_rdata* irq_done}]

# control side to core
# the request reaches the core only through the sync_cell u_req_sync
set request [get_pins u_regs.core_req*/CLK]
set request_sync [get_pins u_bridge.u_req_sync.stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# the access and configuration registers are loaded only in the cycle in
# which the request rises and hold still until the acknowledge, and the core
# reads them only after the synchronized request
set access [get_pins u_regs.access_*/CLK]
set access_takers [get_pins {u_bridge.*/D u_capture.last_sample*/D u_replica.code_pin_*/D}]
set_max_delay $core_period -ignore_clock_latency -from $access -to $access_takers
set_false_path -hold -from $access -to $access_takers

# core to control side
# acknowledge, ready and status bits reach the control side only through the
# sync_cell synchronizers of acq_regs, the sticky clipping bits included
set status [get_pins {u_bridge.core_ack*/CLK u_bridge.core_ready*/CLK u_bridge.capture_busy*/CLK
  u_bridge.pass_busy*/CLK u_bridge.done*/CLK u_bridge.err_*/CLK u_bridge.snapshot_valid*/CLK
  u_bridge.codes_valid*/CLK u_bridge.acc_saturated*/CLK u_bridge.inverse_clipped*/CLK}]
set status_sync [get_pins u_regs.u_*_sync.stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from $status -to $status_sync
set_false_path -hold -from $status -to $status_sync

# the read data is loaded with the acknowledge and holds still until the
# request falls, and the control side reads it only after the synchronized
# acknowledge
set read_data [get_pins u_bridge.core_rdata*/CLK]
set read_data_takers [get_pins {u_regs.*/D u_file_gate.u_cell/GATE}]
set_max_delay $core_period -ignore_clock_latency -from $read_data -to $read_data_takers
set_false_path -hold -from $read_data -to $read_data_takers

# reset inputs
# both resets assert asynchronously, and each reaches its own reset_sync and the
# other side's sync_cell, so it is bounded like a crossing and has no hold
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
