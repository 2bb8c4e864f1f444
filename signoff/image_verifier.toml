include = "signoff/image_verifier.limits.toml"
design = "design.json"
# The extra-rule DRC deck took up to 147 minutes alone on this layout and passed its 180 minute time-out
# beside other jobs. The RTL comparison of one build passed alone in 744 s and failed inside the whole run
# after 6,849 s, having read the RTL a second way; inside whole runs it had passed in 3,398 to 5,394 s.
# Four times the time-outs leave room for both beside the other jobs.
patience = 4

# A trial layout can be judged in place of the built one with -D layout=FOLDER
[vars]
layout = "build/layout"

[files]
synth = "build/synth/image_verifier.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.config_ack", "u_register_ring.send_toggle", "u_register_ring.status_ack", "u_register_ring.status_toggle"]
reason = "request and acknowledge toggles of the configuration and status handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.hold_address", "u_register_ring.hold_data"]
reason = "configuration word held from the request toggle until its acknowledge; the core loads it when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.status_snapshot"]
to = ["u_register_ring.status_copy"]
reason = "status snapshot held from the status toggle until its acknowledge; the ring copies it when the synchronized toggle changes"

[[crossing]]
scheme = "reset"
from = ["u_register_ring.core_alive", "u_register_ring.ring_alive"]
modes = ["func", "mbist"]
reason = "each domain's reset state, synchronized into the other domain, which clears its side of the crossings synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func", "mbist"]
reason = "ring reset, asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester owns both resets during scan"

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

# POWER
# Peak power over about 1,000 cycles inside a block-row search of the densest band; the bench prints the window.
# The grid is fed only at its TopMetal2 taps, which are the block's supply pins.

[power]
mode = "func"
workload = "test=workload"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
