include = "signoff/image_verifier.limits.toml"
design = "design.json"

[files]
synth = "build/synth/image_verifier.v"
def = "build/layout/final.def"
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
