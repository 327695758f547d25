# FUNCTIONAL ECO
# The registers of each saturating counter, with their bit index as the first group, and the
# register whose value releases the counter's synchronous reset. Every bit's next state is
# forced to 1 while all bits are 1 and the reset is released, which holds the counter at
# 0xFFFF. The flops show only QN, so all bits are 1 when every QN is 0.
set b1_counters {
  fle_slice {{^u_status\.count\[6\]\[(\d+)\]\$_DFFE_PP_$} {^reset_pipe\[1\]\$_DFF_P_$}}
  fle_top   {{^u_fetch\.stray_count\[(\d+)\]\$_DFFE_PP_$} {^u_reset\.core_reset_n\$_DFF_P_$}}
}
set b1_counter_width 16

# LVT, as synthesis gives the logic around the counters
set b1_any_master  OR4x1_ASAP7_75t_L   ;# some bit of four is 0
set b1_hold_master NOR2x2_ASAP7_75t_L  ;# all bits 1 and reset released
set b1_force_master OR2x2_ASAP7_75t_L  ;# next state or 1
set b1_invert_master INVx1_ASAP7_75t_L

# After the patch, the B0 repair margins hold at the B1 period.
set eco_setup_margin 10.0
set eco_hold_margin 10.0
