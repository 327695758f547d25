# GLOBAL ROUTE
# Share of each layer's tracks kept for the detailed router. The cells' pins are reached on
# M2 and M3, so those keep more. M4 and M5 carry the long wires through the slice's channel
# and lanes, where few pins lie.
set route_adjustment {M2 0.30 M3 0.25 M4 0.10 M5 0.10 M6 0.10 M7 0.10}
set route_iterations 50

# FILL
# Filler and decap cells go in before detailed routing, so that no decap lands on a wire.
# Both Vt flavours are given, so that each gap takes the implant of its neighbours.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# DETAILED ROUTE
set route_end_iteration 64
