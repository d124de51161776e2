include = ["signoff/banchory_mc.limits.toml", "signoff/banchory_mc_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/banchory_mc.v"
def = "build/final/banchory_mc.def"
gds = "build/final/banchory_mc.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/banchory_mc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/banchory_mc.sdc"]

# ports that the specification budgets in neither mode: clocks, resets, scan
# pins in func and the functional ports in shift
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into eight chains after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["mc_rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage reset synchronizers u_reset_mc and u_reset_apb"

[[crossing]]
scheme = "other"
from = ["mc_rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, and the tester holds the resets steady through the shift"

[[crossing]]
scheme = "static"
from = ["scan_en", "scan_mode"]
modes = ["shift"]
reason = "the tester holds scan_en and scan_mode at 1 through the shift and changes them only with both clocks stopped"

# handshake requests and acknowledges, and each domain's reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ctrl_req", "u_registers.status_ack", "u_registers.u_bridge.ctrl_ack", "u_registers.u_bridge.status_req"]
reason = "request and acknowledge of the CTRL and status handshakes, each through a two-stage mc_sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_apb.sync_stage2", "u_reset_mc.sync_stage2"]
reason = "the reset state of each domain, through a two-stage mc_sync_bit in the other"

# data held while the request is up
[[crossing]]
scheme = "qualified"
from = ["u_registers.ctrl_hold", "u_registers.u_bridge.status_hold"]
reason = "held steady from before the request rises until the acknowledge returns; captured only on the synchronized request"

