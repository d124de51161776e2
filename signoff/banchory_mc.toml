include = ["signoff/banchory_mc.limits.toml", "signoff/banchory_mc_sources.toml", "signoff/banchory_mc_common.toml"]

[files]
synth = "build/synth/banchory_mc.v"
def = "build/final/banchory_mc.def"
gds = "build/final/banchory_mc.gds"
