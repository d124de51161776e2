include = ["signoff/banchory_mc_1250.limits.toml", "signoff/banchory_mc_sources.toml", "signoff/banchory_mc_common.toml", "signoff/banchory_mc_grade_1250.toml"]
design = "design_1250.json"

[files]
synth = "build/1250/synth/banchory_mc.v"
def = "build/1250/final/banchory_mc.def"
gds = "build/1250/final/banchory_mc.gds"
