# Flow lookup engine top: hash, crossbars, AXI fetch, line staging, ring, four slices
kind = "block"
kit = "asap7"
cells = 34000                      # ceiling: twice the 17,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% rail budget; each slice holds 0.5

[routing]
top_layer = "M7"                   # signals up to M7; M8 and M9 carry power

[power]
macro_mw.fakeram7_64x256 = 6.0     # fetched line staging

# Core clock 865 MHz (A0), setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.156
uncertainty_ns = [0.008, 0.0347]

# Configuration ring clock 100 MHz, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Lookup ports from the parser: 40% of the core period
[[timing.port]]
name = ["lk0_*", "lk1_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Results to the action stage: 45%
[[timing.port]]
name = ["rs0_*", "rs1_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# AXI read master to the memory fabric: 55%
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# Configuration ring: 50% of the ring period
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Scan shift: every data port at half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Sustained hashed hits on both lookup ports (workload run)
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.95

# Uncontended hit latency, acceptance to result valid
[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

# Outline fixed at RTL freeze: outer box of the L built from slices at 53%,
# channels between slices of 12 um at most, the east strip and the core margins
[[goal]]
figure = "die_area_um2"
max = 152000
