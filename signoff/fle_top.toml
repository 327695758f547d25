include = ["signoff/fle_top.limits.toml", "signoff/fle_top.common.toml"]
design = "design.json"

[files]
synth = "build/synth/fle_top.v"
def = "build/layout/fle_top/final.def"
gds = "build/layout/fle_top/final.gds"

# MODES
# A0 signs off the implementation database at its own period.
[[mode]]
name = "func"
sdc = ["constraints/fle_top.func.sdc"]
vars = { CORE_PERIOD = "1156" }

[[mode]]
name = "shift"
sdc = ["constraints/fle_top.shift.sdc"]

# HARDENED SLICE
[[macro]]
name = "fle_slice"
lef = "build/layout/fle_slice/fle_slice.lef"
gds = "build/layout/fle_slice/final.gds"
lib = { slow = "build/layout/fle_slice/fle_slice_slow.lib", typical = "build/layout/fle_slice/fle_slice_typical.lib", fast = "build/layout/fle_slice/fle_slice_fast.lib" }
