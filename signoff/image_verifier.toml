include = "signoff/image_verifier.limits.toml"
design = "design.json"

[files]
synth = "build/synth/image_verifier.v"
def = "build/layout/placed.def"
gds = "build/layout/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# PORTS

# Scan ports carry no function outside shift; they still get a budget in the functional modes
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 16 chains during placement"

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SIMULATION

[sim]
models = ["tb/models/sg13g2_slgcp_1.v"]
