include = ["signoff/fle_slice.limits.toml", "signoff/fle_slice.common.toml"]
design = "designs/fle_slice.json"

[files]
synth = "build/synth/fle_slice.v"
def = "build/layout/fle_slice/final.def"
gds = "build/layout/fle_slice/final.gds"

# MODES
# A0 signs off the implementation database at its own period.
[[mode]]
name = "func"
sdc = ["constraints/fle_slice.func.sdc"]
vars = { CORE_PERIOD = "1156" }

[[mode]]
name = "shift"
sdc = ["constraints/fle_slice.shift.sdc"]
