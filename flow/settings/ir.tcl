# FEED POINTS
# Points on the M9 straps stand for the upper grid of the chip. VSS points sit half a
# pitch from VDD points in both directions. At 40 um the routed top dropped more than its
# share on both rails, so the chip must feed them every 20 um (floorplan notes, Static drop).
set feed_pitch 20.0
set feed_size 1.6
set supply_voltage 0.63

# POWER
# SRAM power is the specification's figure per macro. A slice counts its SRAMs plus its
# logic at placement and an allowance for its clock tree (floorplan notes).
set sram_mw {fakeram_256x128 8.0 fakeram7_256x32 3.0 fakeram7_64x28 1.5 fakeram7_64x256 6.0}
set slice_logic_mw 25.0
set slice_clock_tree_mw 10.0
set ir_limit_pct 2.5

# SLICE MODEL
# The longest piece of a slice supply strap at which the feed-point check draws the slice's
# current: half the pitch of the top's M6 straps that land on the slice.
set slice_piece_length 2.7
