include = ["signoff/fle_top.limits.toml", "signoff/fle_top.common.toml"]
name = "fle_top-c0"
design = "design.json"

# C0: the frozen RTL synthesized and laid out again at 1000 ps, with the C0 slices
[files]
synth = "build/synth_c0/fle_top.v"
def = "build/layout_c0/fle_top/final.def"
gds = "build/layout_c0/fle_top/final.gds"

# MODES
# C0 is judged at its own period of 1000 ps, which is stricter than the locked A0 clock.
[[mode]]
name = "func"
sdc = ["constraints/fle_top.func.sdc"]
vars = { CORE_PERIOD = "1000" }

# The power workload runs at the C0 period too.
[power]
workload = "test=workload +period_ns=1.000"

[[mode]]
name = "shift"
sdc = ["constraints/fle_top.shift.sdc"]

# HARDENED SLICE
[[macro]]
name = "fle_slice"
lef = "build/layout_c0/fle_slice/fle_slice.lef"
gds = "build/layout_c0/fle_slice/final.gds"
lib = { slow = "build/layout_c0/fle_slice/fle_slice_slow.lib", typical = "build/layout_c0/fle_slice/fle_slice_typical.lib", fast = "build/layout_c0/fle_slice/fle_slice_fast.lib" }
