include = "signoff/tamegan_acq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/tamegan_acq/1_synth.v"
odb = "build/flow/tamegan_acq/6_final.odb"
gds = "build/flow/tamegan_acq/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
