c0-attempt-01: both levels synthesized and laid out at 1.000 ns
===============================================================

The first C0 layout follows c0-timing-01, which found only the write into
way 1's key memories short at 1.000 ns, by 6.9 ps at sign-off and by 28.5 ps
in the extraction that writes the slice's view. We synthesized the frozen
RTL at 1000 ps and ran every stage of the A0 scripts at that period
(``make layout-c0``), with one change of setting: repair may now pick SLVT
cells (``flow/settings/c0.tcl``). Outline, band and lane widths, macros,
power grid, clock tree options and margins are A0's.

Synthesis
---------

================ ================ ================ ================ ============
level            cells            registers        SLVT cells       estimate
================ ================ ================ ================ ============
slice, A0        24,911           8,821            56               +4 ps at 1111
slice, C0        24,762           8,821            94               +5 ps at 1000
top, C0          32,722           11,665           499              +3 ps at 1000
================ ================ ================ ================ ============

Synthesis closes 1000 ps by its own estimate with the SLVT cells it already
mixes in, so the late logic (the op decode of the issue FIFO, the hash
trees) is shorter than in A0's netlist before layout starts.

Slice
-----

Stage figures are the flow's: placement parasitics up to the clock tree,
global-route parasitics, then the flow's extraction. Hold is at the fast
corner.

==================== =========== =========== =========== ========= ============ ==========
stage                WNS (ps)    TNS (ps)    hold (ps)   rows used overflow     SLVT
==================== =========== =========== =========== ========= ============ ==========
placement, before    -167.0      -20,981     +3.4        50.1%
repair
placement            +94.1       0           +3.4        50.1%     1,665 edges  3.35%
clock tree           +116.9      0           +10.1       52.4%
global route, before -33.6       -92         +4.9                  711 edges
repair
global route         -101.8      -562        +10.2       53.1%     975 edges
routed, before       -10.8       -18         +10.9
repair
routed               +28.5       0           +10.9       53.2%                  3.47%
sign-off             +53.2       0           +10.6                              electrical
                                                                                passes
==================== =========== =========== =========== ========= ============ ==========

Every edge over the router's reserve at global route still had free tracks,
and detailed routing ended with no violation. The routed slice has 29,240
cells, 1,016 of them SLVT, 583 of which are the port buffers that
``buffer_ports`` now takes from SLVT.

The global route is the one poor stage. Hold repair there resized 440 cells
and added 525 buffers, and the setup repair that followed ended worse than
it began and was taken back::

    [INFO RSZ-9930] The repair is taken back (WNS -55.588, TNS -65.6, area +0.1%): timed in full, it ended worse than it began.

Its worst path is again the write into way 1's key memories. The key bus
leaves the band's probe mux at x = 46 um at 911 ps and reaches the lane of
way 1 at 1195 ps, over two BUFx2 cells on 30 fF. The write-data mux stands
in the lane's interface region at y = 41 um, 22 um below the key row, so it
drives 21 fF up to the macro's pin. Detailed routing gave 91 ps back, as in
outline-03, and the repair on the extraction (90 cells, 149 nets routed
again) took the slice to +28.5 ps. The view's minimum period is now
971.5 ps.

By group at sign-off (``scripts/path_groups.tcl`` on the sign-off run's
database and SPEF):

================================== =============== ===============
group                              B0 at 1000 ps   C0
================================== =============== ===============
write into key memories            -6.9            +53.2
write into handle memories         +103.1          +134.4
key memory read to compares        +135.7          +145.5
miss-status compare and allocate   +75.4           +160.7
install unit                       +46.3           +149.3
input ports                        +121.8          +109.3
output ports                       +273.1          +301.6
================================== =============== ===============

The write path now leaves the op decode 45 ps earlier (SLVT from synthesis
and repair) and has a BUFx6f tree on the select, where B0 had a chain of
rebuffers::

    0.5260 v _08269_/Y (AO21x2_ASAP7_75t_SL)
    0.6993 v load_slew18241/Y (BUFx6f_ASAP7_75t_L)
    0.9814 ^ load_slew19885/Y (BUFx2_ASAP7_75t_L)
    1.1132 ^ u_probe.u_way1.gen_slot[1].u_key._159_/Y (AO32x2_ASAP7_75t_L)
    0.0532   slack (MET)

Top
---

The top was synthesized on the C0 slice's slow view and laid out twice. The
first layout let ``place_pins`` place the pins, as A0 does, and 740 of the
756 pins moved from the release, because the pin placer follows the
netlist. Its timing passed (sign-off +100.7 ps setup, +7.1 ps hold), but the
outline's pins must stay as released. The second layout reads the released
pins from a pin plan (``flow/top/pins_release.tcl``, written by
``scripts/pin_plan.tcl`` from the release's top DEF) instead of placing
them. All 756 pin shapes and the die outline of its DEF equal the
release's. The figures below are those of the second layout.

==================== =========== =========== =========== ========= ============ ==========
stage                WNS (ps)    TNS (ps)    hold (ps)   rows used overflow     SLVT
==================== =========== =========== =========== ========= ============ ==========
placement, before    -60.1       -168        +6.7        23.0%
repair
placement            +124.0      0           +6.6        23.0%                  2.30%
clock tree           +80.8       0           +10.0       24.6%
global route, before +52.1       0           -20.5                 3 edges
repair
global route         +94.6       0           +10.1       26.3%     3 edges
routed               +77.8       0           +9.4                               2.83%
sign-off             see below
==================== =========== =========== =========== ========= ============ ==========

The routed top has 50,676 cells, 1,433 of them SLVT, and needed no repair
after detailed routing. It ended with no routing violation.

A0 and B0 unchanged
-------------------

C0 changes shared files only where its settings file or the pin plan is
named: ``flow/common.tcl`` reads ``REVISION_SETTINGS`` when it is set, the
top's floorplan reads ``top_pin_plan`` when it is not empty, and the layout
include adds the settings file to the floorplans' prerequisites. With those
changes in, the A0 slice and the A0 top were placed again from the release's
netlists and views (``make slice-place`` into a scratch folder, and the top's
floorplan, grid and placement scripts by hand with the release's slice
views). Both ``3_place.def`` files equal the release run's byte for byte
(md5 ``f13aa9c0...`` for the slice, ``060cd2da...`` for the top).

Checks
------

``make checks-c0`` passed on the first top and this slice: reset simulation
of both netlists, scan shift through all 10 chains of the top, SLVT share,
utilization (53.2% of the slice's rows), clocks at the port registers, and
flat timing at 1000 ps (setup +28.5 ps, hold +5.7 ps at the fast corner)
and in shift mode.

Not run in this record: the sign-off's DRC and LVS, power and drop and the
function checks; they follow in the sign-off runs of the C0 configurations.
