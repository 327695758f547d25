top-route-01: the top on the routed slice's views
=================================================

The top was built from its floorplan to GDS on the routed slice
(slice-route-01): LEF abstract, timing views per corner with about 294 to
330 ps of insertion delay at SS, and the slice's GDS. The figures are those
of the final run, in which the port buffers are kept from later repairs. The outline follows from the
new tile of 155.034 x 147.96 um, and the slices and staging macros stand on
the 2.16 um grid, so the die is 511.272 x 311.04 um less the notch
(130,945 um2). Timing is at 1.111 ns, and every slack that touches a slice or
a staging macro rests on a view and is an estimate.

Placement. With a buffer on every port the paths from the lookup ports got
longer, and repair took them back::

    worst slack max -261.36 before repair, 72.13 after; tns 0
    global route: most crowded gcells at (161.9, 184.7) um, 119% of the capacity; 0.9% of the die over

Clock tree. The slices count as sinks with their own insertion delay, so their
clock pins are reached at 238 to 239 ps and their registers at about 530 to
570 ps, while the hub's and the east strip's registers arrive at 515 to 542 ps
(extracted, slow corner, mean 528 ps). The beat registers of the fetch unit,
behind their clock gate, arrive up to 557 ps. The scan chains were stitched again along
the leaves, away from the west edge and back, after a first run ended chain 8
in the east strip, which failed ``scan_out[8]`` by 737 ps before repair::

    tree: 263.6 ps (slice clock pins) to 566.2 ps (registers), 32,014 um of wire
    before repair: worst slack max -67.52, min -71.82
    after repair:  worst slack max 1.39, min 10.06, 4,997 hold buffers

Routing. After global routing, design repair put a buffer on 3,952 nets, most
of them wires over the slices that the router buffers against crosstalk though
no limit asks for it, and hold repair added 2,146 buffers. Detailed routing
started at 5,296 markers and ended at 0::

    global route: 5 gcell edges over the kept-back capacity, all with free tracks
    before repair: worst slack max -9.62, min -15.89; after: 25.08, 10.07

================= ========= ========= =========== ============ ========
stage             WNS (ps)  TNS (ps)  hold (ps)   utilization  cells
================= ========= ========= =========== ============ ========
placement         +72.1     0         +11.8       21.4%
clock tree        +1.4      0         +10.1       23.2%
global route      +25.1     0         +10.1       24.7%
routed, extracted +42.8     0         +10.3       24.7%        50,495
================= ========= ========= =========== ============ ========

The worst setup paths after extraction run from ``axi_arready`` into the AR
registers of the fetch unit (+42.8 ps). On the run before, the paths from
``scan_in[1..3]`` to the slices' scan inputs were the worst (+90 ps after
extraction, -51 ps at the clock tree): they are timed in the functional mode
at half the period although they reach only scan inputs, which ``scan_en`` = 0
deselects. The top has 50,495 cells, 7,138 of them hold buffers.

Sign-off, slack and electrical only, at 1.156 ns (A0), passes with +65.1 ps of
setup and +10.0 ps of hold. A first run failed the port buffers on
``ring_in_data[15]``, whose buffer a repair had taken out, so the flow now keeps
every port buffer.

The static drop on the new outline, with the slices and staging macros drawing
their power and the top's cells not counted, is 1.08% on VDD and 1.62% on VSS
(88 and 68 feed points).
