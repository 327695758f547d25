# PLACEMENT
set place_density 0.62
set max_fanout 24

# TIMING REPAIR
set setup_margin 10.0                  ;# ps kept in hand for the routes to come

# CHANNEL STAGES
# Registers of the top that face a slice pin. Those of slices 0 and 1 stand at the foot of the
# north channel, those of slices 2 and 3 at the inner corner of the notch. The result data of
# slice s are bits 48s to 48s+47 of each direction's channel register.
set channel_stage_reach 24.0           ;# um from the corner, each way
set channel_stages(north) {
  {^u_request_xbar\.g_slice\[[01]\]\.channel_}
  {^u_result_xbar\.g_direction\[[01]\]\.(channel_valid|credit_channel)\[[01]\]}
  {^u_result_xbar\.g_direction\[[01]\]\.channel_data\[([0-9]|[1-8][0-9]|9[0-5])\]}
}
set channel_stages(corner) {
  {^u_request_xbar\.g_slice\[[23]\]\.channel_}
  {^u_result_xbar\.g_direction\[[01]\]\.(channel_valid|credit_channel)\[[23]\]}
  {^u_result_xbar\.g_direction\[[01]\]\.channel_data\[(9[6-9]|1[0-8][0-9]|19[01])\]}
}

# SLICE REGIONS
set interface_reach 18.0               ;# um above and below the channel for interface cells
set way_cells(0) {{^u_probe\.u_way0\.}}
set way_cells(1) {{^u_probe\.u_way1\.}}
set band_cells {{^(?!u_probe\.u_way[01]\.)}}
set split_ways 0                       ;# 1: handle logic below the channel, the rest in the lane
