include = ["signoff/banchory_mc.limits.toml", "signoff/banchory_mc_sources.toml", "signoff/banchory_mc_common.toml", "signoff/banchory_mc_grade_1125.toml"]
design = "design.json"

[files]
synth = "build/1125/synth/banchory_mc.v"
def = "build/1125/eco/banchory_mc.def"
gds = "build/1125/eco/banchory_mc.gds"

[frozen]
start = "build/1125/final/banchory_mc.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
reason = "the leakage recovery swaps threshold flavours on the closed database"

# leakage recovery: no slack lost at either corner, leakage recorded against the closed run
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# leakage at TT on the workload's activity must not exceed the lower of the closed
# design's figure by sign-off's power check (0.8722 mW, run R19) and release 1.2's
# delivered figure (0.8535 mW, run R16), so that a new layout cannot raise the
# delivered leakage
[[goal]]
figure = "leakage_power_mw"
max = 0.8535
