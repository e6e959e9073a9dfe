include = "signoff/tamegan_acq_eco1.limits.toml"
design = "build/eco1/source/design.json"
patience = 4

[vars]
start = "build/backend"
eco = "build/eco1/backend"

[files]
synth = "build/eco1/flow/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# the ECO adds cells to the release's final layout and moves none of its own
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_bridge.acc_saturated*", "u_bridge.inverse_clipped*", "u_regs.u_acc_saturated_sync.*", "u_regs.u_inverse_clipped_sync.*", "u_unit0.lower_clip_6*"]
reason = "the seven flops that ECO 1 adds (the two sticky clipping bits, their two-flop synchronizers and the butterfly clip register) are new sinks of the clock tree, each on a leaf net that had room"

# ECO 1's own targets, each at most twice its estimate (run record of ECO 1 on
# the release 1.1 database, section Goals): the netlist patch that eco1_patch.py
# computes from the two syntheses adds 30 cells and removes none, and the trial
# on the release 1.0 database rerouted 188 nets for the same patch
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 376

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# the platform's copies of the single-port views give max_capacitance in farads
# (6.4e-14) in a picofarad library, so the kit's own views are named

[[mode]]
name = "func"
sdc = ["build/eco1/source/flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/source/flow/constraints/shift.sdc"]

# crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_req", "u_bridge.core_ack", "u_bridge.core_ready", "u_bridge.capture_busy", "u_bridge.pass_busy", "u_bridge.done", "u_bridge.err_busy", "u_bridge.err_illegal", "u_bridge.snapshot_valid", "u_bridge.codes_valid", "u_bridge.acc_saturated", "u_bridge.inverse_clipped"]
reason = "the access request, its acknowledge and the status levels, the two sticky clipping bits among them, each through a two-flop sync_cell"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "each reset reaches its own reset_sync and the other side's sync_cell, which turns it into a synchronous clear"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_*"]
reason = "the access payload and configuration are loaded only when the request rises and hold still until the acknowledge, and the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_rdata"]
reason = "the core read data is loaded with the acknowledge and holds still until the request falls, and the control side takes it on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

[power]
workload = "test=workload,seed=1"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# drivers and loads that the locked port budgets leave open: clock and reset
# inputs, the functional ports in shift (same budgets), and the scan ports in func

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ctl_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq_*"
modes = ["shift"]
output_ns = [0.0, 12.5]
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20
