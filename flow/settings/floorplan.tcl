# SLICE OUTLINE
set slice_rows 544                     ;# core height 146.88 um, die 147.96 um (floorplan notes)
set slice_core_margin 0.54
set slice_top_margin 0.54
set slice_band_width 46.116           ;# 854 sites (floorplan notes)
set slice_lane_width 15.12             ;# between the pin edges of a facing key pair (floorplan notes)
set slice_back_gap 0.216              ;# the inner key macros back to back, clear of each other's M4 bars
set slice_pin_layer M4
set slice_top_layer M5

# SLICE MACROS
# Instances of each master are taken in order of their hierarchical names, which runs
# way 0 slot 0, way 0 slot 1, way 1 slot 0, way 1 slot 1.
set slice_key_master fakeram_256x128
set slice_handle_master fakeram7_256x32
set slice_park_master fakeram7_64x28
set slice_key_orient {MY R0 MY R0}
set slice_handle_orient {MY R0 MY R0}
set slice_park_orient R0

# MACRO KEEP-OUTS
set macro_halo_x 1.08                  ;# rows stop this far from a macro's side
set macro_halo_y 0.54                  ;# and this far from its top and bottom
set tap_distance 20                    ;# stays inside the 30 um well-tap rule
set routed_utilization 53.0            ;# slice rows filled once routed (specification)
set utilization_tolerance 1.0         ;# points either side (floorplan notes)
set utilization_target 48.0           ;# slice rows at the floorplan, before repair and the tree
set placed_utilization_band {47.0 54.0} ;# the tree and the routing repairs add 2 to 3 points

# TOP OUTLINE
set top_core_margin 1.08
set top_channel_width 11.988           ;# 222 sites, between facing slices
set top_row_channel_height 11.88       ;# 44 rows, between the north and south rows
set top_east_strip_width 20.034        ;# 371 sites, result crossbar
set top_slice_master fle_slice
set top_slice_orient {MY R0 MY R0}     ;# u_slice0 to u_slice3
set top_stage_master fakeram7_64x256
set top_stage_orient {MY R0}
set top_stage_lane_width 14.04
set top_stage_margin 10.8              ;# staging macros stand this far from the hub's south and east edges
set top_macro_grid 2.16                ;# rows of 0.27 from 1.08 meet M4 tracks of 0.048 from 0.012
set top_pin_layers {M4 M5}
set top_pin_plan ""                    ;# place_pin commands that fix every signal pin, else place_pins
set top_top_layer M7
