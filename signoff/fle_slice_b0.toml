include = ["signoff/fle_slice.limits.toml", "signoff/fle_slice.common.toml"]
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

# FROZEN A0 DATABASE
# The start is the A0 netlist. Where a round changes no cell, the B0 DEF is the A0 DEF, which
# the check does not take as a start. Placement, pins and the outline of the two DEFs are
# compared by make check-eco.
[frozen]
start = "build/layout/fle_slice/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "B0 may only resize, buffer and move cells of the routed A0 slice; a round that changes no cell leaves every cell and connection as A0 has them"
