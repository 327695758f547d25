# RAILS
set rail_width 0.018                   ;# the cells' own rail width

# SLICE STRAPS
set slice_strap_layer M5
set slice_strap_width 0.12
set slice_strap_spacing 0.072
set slice_strap_pitch 5.4
set slice_strap_offset 1.5
set slice_pair_width [expr {2 * $slice_strap_width + $slice_strap_spacing}]

# TOP STRAPS AND MESH
# Each entry is layer, width, spacing between the VDD and VSS strap, pitch and offset.
set top_straps {
  M5 0.12 0.072 5.4 1.5
  M6 0.288 0.096 5.4 0.513
  M7 0.544 0.128 10.8 2.0
  M8 2.0 1.0 8.0 4.0
  M9 2.0 1.0 8.0 4.0
}
# Via arrays between the upper straps otherwise break the cut spacing rules.
set top_cut_pitch {M6-M7 0.078 M8-M9 0.114}

# UPPER LAYER RESISTANCE
# The kit gives M8 and M9 none, which stops the drop analysis. These are the extraction
# rules' values.
set upper_layer_rc {M8 8.4e-3 0.1473 M9 8.9e-3 0.1473}
