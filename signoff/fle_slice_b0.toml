# The [frozen] table is written by make eco-b0 for the outcome of its rounds (doc/eco.rst).
include = ["signoff/fle_slice.limits.toml", "signoff/fle_slice.common.toml", "build/layout_b0/fle_slice/frozen.toml"]
name = "fle_slice-b0"
design = "designs/fle_slice.json"

# B0: the timing ECO round on a copy of the routed A0 slice
[files]
synth = "build/synth/fle_slice.v"
def = "build/layout_b0/fle_slice/final.def"
gds = "build/layout_b0/fle_slice/final.gds"

# MODES
# B0 is judged at its own period of 1111 ps, which is stricter than the locked A0 clock.
[[mode]]
name = "func"
sdc = ["constraints/fle_slice.func.sdc"]
vars = { CORE_PERIOD = "1111" }

# The power workload runs at the B0 period too.
[power]
workload = "test=workload +period_ns=1.111"

[[mode]]
name = "shift"
sdc = ["constraints/fle_slice.shift.sdc"]
