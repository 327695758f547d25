# SCAN
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_skip_patterns {*stage1*}      ;# first stages of the synchronizers stay plain flops
set scan_stripe_width 4.32             ;# width of the serpentine stripes that order a chain

# Chain number and the clock whose flops it holds, per level
set scan_chains(fle_slice) {0 core_clk 1 ring_clk}
set scan_chains(fle_top) {8 core_clk 9 ring_clk}

# Flops that share a clock net are chained together, so that a link rarely crosses between
# branches of the tree and needs no hold buffer. The nets are then ordered in serpentine over
# wider stripes by their centre.
set scan_group_stripe_width 21.6

# Scan outputs that pass an AND with the scan enable. The top's RTL gates its other scan
# outputs so, and the slice's outputs are gated at the top.
set scan_out_gated(fle_slice) 0
set scan_out_gated(fle_top) 1
set scan_gate_master AND2x2_ASAP7_75t_L
