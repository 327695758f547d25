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
