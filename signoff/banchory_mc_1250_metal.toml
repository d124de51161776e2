include = ["signoff/banchory_mc_1250.limits.toml", "signoff/banchory_mc_sources.toml", "signoff/banchory_mc_common.toml", "signoff/banchory_mc_grade_1250.toml"]
design = "design_1250_metal.json"

# metal revision 1: the change table applied to the synthesized netlist and, by the
# same table, to the leakage ECO's database; the RTL and bench are eco/'s patched copies
[files]
synth = "build/1250/metal/banchory_mc_synth.v"
def = "build/1250/metal/banchory_mc.def"
gds = "build/1250/metal/banchory_mc.gds"

[frozen]
start = "build/1250/eco/banchory_mc.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M1", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: spare cells are rewired in M2 to M5 and their vias, and every cell, the clock tree and the other layers stay as in the base"

# no slack lost at either corner with the spares and their wiring alone
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the change's holding bits are spare flops, held like u_registers.u_bridge.status_hold
[[crossing]]
scheme = "qualified"
from = ["spare_39_flop0", "spare_38_flop0"]
reason = "metal revision 1's rows_wait and output_wait holding bits, loaded with status_hold and held steady from before the status request rises until the acknowledge returns; the pclk copies capture them only on the synchronized request"
