# VT
# Repair may pick SLVT cells for the late paths at 1.000 ns. The share stays within the
# specification's 28%, which make checks-c0 counts.
set dont_use_cells {*/DFFHQx4* */*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG*}

# TOP PINS
# The released pins of the top, written by scripts/pin_plan.tcl from the release's top DEF
# (A0 and B0 have the same pins). place_pins would place them anew from C0's netlist.
set top_pin_plan [file normalize [file join [file dirname [info script]] .. top pins_release.tcl]]

# SLICE REGIONS
# Each way's handle logic is kept below the channel and the rest of the way in its lane. With
# both parts free to take either side, way 1 sent 668 nets through the mouth of its lane, which
# has 651 tracks at the router's reserve.
set split_ways 1
