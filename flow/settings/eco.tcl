# TIMING ECO
# A B0 round brings every endpoint to these margins at the B0 period, in the functional
# mode and in the flow's own extraction. They are the margins of the A0 flow's repairs.
set eco_setup_margin 10.0
set eco_hold_margin 10.0
