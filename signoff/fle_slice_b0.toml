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

# OWN BENCH
# Install probes that find their own key in the table; counts for coverage and mutants.
# The bench drives the whole engine, so it names the top's RTL.
[[extra_bench]]
top = "fle_install_match_tb"
files = [
  "rtl/fle_top.sv",
  "rtl/fle_top_config.sv",
  "rtl/fle_top_fetch.sv",
  "rtl/fle_top_hash.sv",
  "rtl/fle_top_ingress.sv",
  "rtl/fle_top_queue.sv",
  "rtl/fle_top_request_xbar.sv",
  "rtl/fle_top_reset.sv",
  "rtl/fle_top_result_xbar.sv",
  "rtl/fle_top_rr_arbiter.sv",
  "tests/bench/fle_install_match_tb.sv",
]
plusargs = ["+run=install_match"]
