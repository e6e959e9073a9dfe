set core_period 11.764

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ctl_clk -period 25.0 [get_ports ctl_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode holds the scan enable and the reset bypass of the reset
# synchronizers at 0
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# sample port
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 4.7 [get_ports {smp_data* smp_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {smp_data* smp_valid}]

# register port and interrupt
set control_outside [at_mean_arrival ctl_clk]
set_input_delay {*}$control_outside -max 12.5 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$control_outside -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$control_outside -max 12.5 [get_ports {reg_ack reg_rdata* irq_done}]
set_output_delay {*}$control_outside -min 0.0 [get_ports {reg_ack reg_rdata* irq_done}]

# scan ports
# scan_in reaches only the scan inputs of the first flip-flops, which scan_en = 0
# does not select here, and scan_out only shows the last ones, so in this mode the
# ports are quasi-static and the chains' two clock domains make them asynchronous;
# they are bounded like a crossing, and the shift mode times them against its clock
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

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
