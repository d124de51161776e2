include = ["signoff/banchory_mc.limits.toml", "signoff/banchory_mc_sources.toml", "signoff/banchory_mc_common.toml", "signoff/banchory_mc_grade_1125.toml"]
design = "design.json"

[files]
synth = "build/1125/synth/banchory_mc.v"
def = "build/1125/final/banchory_mc.def"
gds = "build/1125/final/banchory_mc.gds"
