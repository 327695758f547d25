# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
# The tree builder's own options, such as its skew bound, come from the tool include.
set clock_tree_options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : ""}]
# The platform prices clock wires at 51 ohm/um. The tree is routed on M5 and above, at 19.
set clock_wire_layer M5
set memory_clock_pin clk
set memory_clock_buffer BUFx8_ASAP7_75t_L  ;# one per memory, beside its clock pin
# The slice's memories are fed this many levels above the tree's leaves, so that they are
# clocked ahead of the registers that write them and need few hold buffers at their inputs
# (floorplan notes).
set slice_memory_clock_levels 2

# HOLD REPAIR
# The memories want about 50 ps of hold at their inputs at every corner, which their view
# states. The margin covers the routes still to come.
set hold_margin 10.0
