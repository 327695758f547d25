include = ["signoff/fle_top.limits.toml", "signoff/fle_top.common.toml"]
name = "fle_top-b1"
design = "designs/fle_top_b1.json"

# B1: the counter patch on a copy of the routed B0 top (doc/eco.rst). The design, its bench
# and the resynthesized netlist come from the patched sources that make b1-sources writes.
[files]
synth = "build/b1/synth/fle_top.v"
def = "build/layout_b1/fle_top/final.def"
gds = "build/layout_b1/fle_top/final.gds"

# MODES
# B1 is judged at the B0 period of 1111 ps, which is stricter than the locked A0 clock.
[[mode]]
name = "func"
sdc = ["constraints/fle_top.func.sdc"]
vars = { CORE_PERIOD = "1111" }

[power]
workload = "test=workload +period_ns=1.111"

[[mode]]
name = "shift"
sdc = ["constraints/fle_top.shift.sdc"]

# ECO
# The patch adds cells in free sites and rewires the counter's D pins, so the logic and the
# netlist change. Everything else stays as B0 left it.
[frozen]
start = "build/layout_b0/fle_top/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "B1 is a functional ECO on the routed B0 top: it adds the saturation gates of STRAY_COUNT in free sites and moves, removes and resizes no B0 cell, and ports, pins, outline and clock tree stay as B0 froze them"

# HARDENED SLICE
[[macro]]
name = "fle_slice"
lef = "build/layout_b1/fle_slice/fle_slice.lef"
gds = "build/layout_b1/fle_slice/final.gds"
lib = { slow = "build/layout_b1/fle_slice/fle_slice_slow.lib", typical = "build/layout_b1/fle_slice/fle_slice_typical.lib", fast = "build/layout_b1/fle_slice/fle_slice_fast.lib" }
