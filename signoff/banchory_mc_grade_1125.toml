# what sets the 1.125 GHz speed grade apart in sign-off: the constraints' grade setting
# and the grade's build folder; included by the grade's closed and leakage-recovery configurations

[[mode]]
name = "func"
sdc = ["constraints/banchory_mc.sdc"]
vars = { MC_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/banchory_mc.sdc"]
vars = { MC_GRADE = "1125" }

# generated files: each committed copy must equal a fresh build of this grade
[[rebuilt]]
committed = "tests/cases/*.hex"
built = "build/1125/cases/*.hex"

[[rebuilt]]
committed = "signoff/banchory_mc_sources.toml"
built = "build/1125/pdn/power_sources.toml"
