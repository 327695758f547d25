# PLACEMENT
set place_density 0.62
set max_fanout 24
