# The [frozen] table is written by make eco-b0 for the outcome of its rounds (doc/eco.rst).
include = ["signoff/fle_top.limits.toml", "signoff/fle_top.common.toml", "build/layout_b0/fle_top/frozen.toml"]
name = "fle_top-b0"
design = "design.json"

# B0: the timing ECO round on a copy of the routed A0 top, with the B0 slices
[files]
synth = "build/synth/fle_top.v"
def = "build/layout_b0/fle_top/final.def"
gds = "build/layout_b0/fle_top/final.gds"

# MODES
# B0 is judged at its own period of 1111 ps, which is stricter than the locked A0 clock.
[[mode]]
name = "func"
sdc = ["constraints/fle_top.func.sdc"]
vars = { CORE_PERIOD = "1111" }

# The power workload runs at the B0 period too.
[power]
workload = "test=workload +period_ns=1.111"

[[mode]]
name = "shift"
sdc = ["constraints/fle_top.shift.sdc"]

# HARDENED SLICE
[[macro]]
name = "fle_slice"
lef = "build/layout_b0/fle_slice/fle_slice.lef"
gds = "build/layout_b0/fle_slice/final.gds"
lib = { slow = "build/layout_b0/fle_slice/fle_slice_slow.lib", typical = "build/layout_b0/fle_slice/fle_slice_typical.lib", fast = "build/layout_b0/fle_slice/fle_slice_fast.lib" }
