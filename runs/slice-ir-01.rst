slice-ir-01: straps over the park memory
========================================

The first sign-off run of the slice's static drop failed its 0.5% share::

    ir | drop/VDD | 0.77043 % (at most 0.5), 5.39 mV at u_park.u_rows.u_ram (41.119, 143.52)
    ir | drop/VSS | 0.81229 % (at most 0.5), 5.69 mV at u_park.u_rows.u_ram (41.119, 143.136)

The check feeds each net over its M5 pins, which are the whole straps, so the
drop lies below M5. The analysis hangs a memory's current on each of its M4
supply bars at the middle of the memory. The park memory (fakeram7_64x28) draws
4.0 mW, 2.5 mW from its Liberty view and the specification's 1.5 mW, over eight
bars of 0.096 um, which is 0.7 mA a bar. Its middle lay 1.1 um from one VDD strap
and 4.3 um from the next. At 5.1 ohm per um of bar and 5.9 ohm per crossing (two
V4 cuts) that is 7.6 ohm a bar, which gives the 5.39 mV. The current file showed
0.51 mA a bar on the 1.1 um span. The other memories have 0.14 mA a bar or less
and dropped 1.3 mV, and the worst cell 2.45 mV.

We ran the drop on the earlier routed slice with only the grid drawn again,
using the sign-off power, for several grids (floorplan notes, Power). Wider
straps everywhere did not reach the limit. The fix adds three strap pairs per
5.4 um over the park memory, from half a pitch left of it to half a pitch right
of it, the full height of the slice, so the column has a pair every 1.35 um
(11 more pairs). They are supply pins like the others. The rest of the grid is
unchanged.

====================================== ============== ==============
item                                   before         after
====================================== ============== ==============
VDD drop (sign-off)                    0.770%         0.334%
VSS drop (sign-off)                    0.812%         0.282%
supply pin shapes per net              87             120
power, workload (TT)                   74.0 mW        74.4 mW
WNS, routed (1.111 ns)                 +189.4 ps      +235.3 ps
hold, routed (SS and FF)               +10.6 ps       +11.2 ps
global route overflow                  3 edges        7 edges
DRC markers                            0              0
top drop at floorplan, VDD and VSS     1.08%, 1.62%   1.52%, 2.13%
====================================== ============== ==============

The "before" timing and overflow are those of slice-route-02. The slice was
rebuilt on the netlist at hand, which is not that of slice-route-02. After the
fix both worst points are still at the park memory (2.34 and 1.98 mV). Sign-off
of the final run, with ir, power, grid and routing only::

    PASS  grid         7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD over its 120 pin shapes on M5; VSS over its 120 pin shapes on M5

The top was laid out again on the new views: routed with 0 markers and 3
overflow edges, WNS +77.2 ps and hold +8.2 ps. Its floorplan drop rose to 1.52%
and 2.13%, still under its 2.5% share, because the top's analysis spreads a
slice's current evenly over its pin landings. With the column's pins cut at the
park memory's halo a trial gave 1.18% and 1.60%. That needs pins that pdngen
does not draw, and is not done.

The floorplan check of the top fails scan:chain8 (the core chain does not reach
scan_out[8]). It fails in the same way with the slice's former pins, so it is
not from this change. Not checked here: slack, clocks and electrical sign-off,
DRC in KLayout and LVS.
