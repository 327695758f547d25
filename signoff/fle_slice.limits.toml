# Flow lookup slice: the hardened partition, four copies at the top
kind = "block"
kit = "asap7"
cells = 56000                      # ceiling: twice the 28,000-cell estimate

[limits]
ir_drop_pct = 0.5                  # the slice's share of the 3% rail budget; the top holds 2.5

[routing]
top_layer = "M5"                   # slices route M1 to M5

[power]
macro_mw.fakeram_256x128 = 8.0     # key, alternate bucket and state slots
macro_mw.fakeram7_256x32 = 3.0     # flow handle slots
macro_mw.fakeram7_64x28 = 1.5      # parked packets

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

# Outline fixed at RTL freeze: routed standard cells on 53% of the placement rows
# (core less macros, their halos and the routing channel), at the slice's height
[[goal]]
figure = "die_area_um2"
max = 21830
