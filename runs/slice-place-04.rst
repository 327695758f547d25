slice-place-04: lanes per way, placement regions and a wider band
=================================================================

The slice RTL now keeps each way's macros, key copy, compares, hit select and
victim register in one module (``u_probe.u_way0``, ``u_probe.u_way1``). The
synthesis has 22,640 cells and 7,654 registers. On the old floorplan the band
units (4,014 um2 after the scan swap) had 58% of the rows they need at 55%,
so they spilled into the lanes and under the macros, and every net between
them crossed a key macro column (slice-place-03).

Counted on the placement, the nets that cross a vertical line are now:

================================================ ========
cut                                              nets
================================================ ========
band edge, through the first key macro           310
inside lane 0                                    747
between the lanes, through the inner key macros  523
================================================ ========

Each change was judged at global route with 50 iterations, with 30% of M2,
25% of M3 and 10% of M4 and M5 kept back (the router's count of gcell edges
over that share). The first three rows ran on the first netlist of the new
RTL, the last on the one that landed.

===================================================== ======== ================ ======================
change                                                WNS (ps) over capacity    where
===================================================== ======== ================ ======================
band 49 um, way regions in lane and below, lanes      +248     2,225 tracks     both lane mouths,
12.96 um, 25% kept back on every layer                                          vertical
lanes 18.36 um                                        +218     317 edges        channel at the inner
                                                                                key macros
share kept back per layer (M4 and M5 at 10%)          +218     195 edges        die margin above the
                                                                                key macros
interface regions at the channel                      +174     1,117 edges      channel, 800 nets at
                                                                                the inner key macros
rows removed under the inner key macros               +152     2 edges          none
macros on the M4 track grid, 544 rows, landed RTL     +288     3 edges          none
===================================================== ======== ================ ======================

The repair buffers were the hidden load: 345 of them stood in the rows under
the back-to-back key macros, halfway along the nets between the lanes, and
sent those nets through the channel twice. With those rows gone the channel
carries the 523 nets of the cut. A lane of 12.96 um then still overflowed at
both mouths (744 edges) and one of 15.12 um left 5,380 hold buffers and
+33 ps after the clock tree, so the lanes stay at 18.36 um.

The first detailed route on this floorplan stopped with DRT-0073: 1,394
macro pins had no access point, because ``place_macro -exact`` had put them
0.024 um off the M4 tracks. Macros now stand on a 2.16 um grid, and the
slice grew by 8 rows to keep the 18.48 um channel. A second route left
439 M4 spacing markers between the supply bars of the two back-to-back key
macros, 0.02 um apart, which now stand 0.216 um apart.

Result on the landed RTL::

    worst slack max 69.00      before timing repair
    worst slack max 287.61     after
    tns max 0.00
    utilization: cells 4600.2 um2, taps 108.5 um2, rows 11655.4 um2, 39.5%
    global route, 50 passes: 3 gcell edges over the kept-back capacity, all with free tracks
    worst slack max 226.54     on the global routes

The die is 155.034 x 147.96 um (22,939 um2) against 124.308 x 145.8 um
before. Hold at placement (-11.2 ps) is left to the clock tree stage.
