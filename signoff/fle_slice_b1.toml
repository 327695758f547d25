include = ["signoff/fle_slice.limits.toml", "signoff/fle_slice.common.toml"]
name = "fle_slice-b1"
design = "designs/fle_slice_b1.json"

# B1: the counter patch on a copy of the routed B0 slice (doc/eco.rst). The design, its bench
# and the resynthesized netlist come from the patched sources that make b1-sources writes.
[files]
synth = "build/b1/synth/fle_slice.v"
def = "build/layout_b1/fle_slice/final.def"
gds = "build/layout_b1/fle_slice/final.gds"

# MODES
# B1 is judged at the B0 period of 1111 ps, which is stricter than the locked A0 clock.
[[mode]]
name = "func"
sdc = ["constraints/fle_slice.func.sdc"]
vars = { CORE_PERIOD = "1111" }

[power]
workload = "test=workload +period_ns=1.111"

[[mode]]
name = "shift"
sdc = ["constraints/fle_slice.shift.sdc"]

# ECO
# The patch adds cells in free sites and rewires the counter's D pins, so the logic and the
# netlist change. Everything else stays as B0 left it.
[frozen]
start = "build/layout_b0/fle_slice/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "B1 is a functional ECO on the routed B0 slice: it adds the saturation gates of VICTIM_DROPS in free sites and moves, removes and resizes no B0 cell, and ports, pins, outline and clock tree stay as B0 froze them"

# OWN BENCH
# Install probes that find their own key in the table; counts for coverage and mutants.
# The bench drives the whole engine, so it names the top's RTL.
[[extra_bench]]
top = "fle_install_match_tb"
files = [
  "build/b1/src/rtl/fle_top.sv",
  "build/b1/src/rtl/fle_top_config.sv",
  "build/b1/src/rtl/fle_top_fetch.sv",
  "build/b1/src/rtl/fle_top_hash.sv",
  "build/b1/src/rtl/fle_top_ingress.sv",
  "build/b1/src/rtl/fle_top_queue.sv",
  "build/b1/src/rtl/fle_top_request_xbar.sv",
  "build/b1/src/rtl/fle_top_reset.sv",
  "build/b1/src/rtl/fle_top_result_xbar.sv",
  "build/b1/src/rtl/fle_top_rr_arbiter.sv",
  "tests/bench/fle_install_match_tb.sv",
]
plusargs = ["+run=install_match"]
