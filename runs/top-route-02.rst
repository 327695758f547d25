top-route-02: the top balanced to the slice, gated scan ends
============================================================

The top was built again on the slice of slice-route-02, whose latest
clock-tree path fell from 294 to 241 ps at SS once its memories had their
own clock buffers. The top's tree takes each slice as a sink of that
insertion delay, so with the old view it had clocked the slices early.
The flat timing of both levels, on the extracted routes of top-route-01,
showed the offset::

    clock pins at SS, flat: top registers mean 517.7 ps, slice registers mean 466.2 ps
    slice to top, fast hold: u_slice0/u_results0.res_handle[3] to
        u_result_xbar.g_direction[0].channel_data[11], launched at 256.3, captured at 323.8

The top's hold repair had covered the 51 ps with buffers on the paths from
the slices. A flat run on an earlier layout failed hold by 9.4 ps at SS and
17.9 ps at FF. Now the tree builder puts the slice clock pins at 257.8 ps
and the top's registers up to 515.2 ps, and the two means lie 11 ps apart.

Three further changes went in with this run:

* The ends of chains 8 and 9 pass an AND2 with ``scan_en``, like the other
  scan outputs of the top. In the final netlist ``scan_gate_8`` and
  ``scan_gate_9`` take ``scan_en`` through five and six buffers of its tree
  and drive ``scan_out[8]`` and ``scan_out[9]`` through repair buffers and
  the port buffers.
* The core scan inputs are bounded by the shift period in ``func``
  (constraints notes, exceptions), so their paths into the slices' scan
  inputs no longer count against the core period.
* The staging macros have a clock buffer each, as the slice's memories do.

::

    clock tree: latency 257.8 to 515.2 ps, largest slew at a register 38.5 ps
    before repair: worst slack max 98.25, min -62.70; after: 104.96, 10.06, 3,675 hold buffers
    global route: 10 gcell edges over the kept-back capacity, all with free tracks
    detailed route: 0 markers at the end

======================== ================ ================
item                     top-route-01     top-route-02
======================== ================ ================
clock slew at TT         55.9 ps          41.7 ps
hold buffers, clock tree 4,997            3,675
hold buffers, routes     2,146            1,377
hold buffers, final      7,138            5,044
cells (no fill or taps)  50,495           48,515
WNS, routed (1.111 ns)   +42.8 ps         +107.1 ps
hold, routed             +10.3 ps         +11.5 ps
DRC markers              0                0
global route overflow    5 edges          10 edges
======================== ================ ================

Flat timing (``make check-flat``), both levels' final netlists with
extracted parasitics, worst slack in ps:

================= =========== ========== =========== ==========
mode              setup SS    hold SS    setup FF    hold FF
================= =========== ========== =========== ==========
func at 1.111 ns  +119.0      +24.4      +272.0      +11.4
func at 1.156 ns  +139.2      +24.4      +292.2      +11.4
shift at 10 ns    +3,798.7    +24.4      +4,216.7    +11.4
================= =========== ========== =========== ==========

The paths from the top's channel-stage registers into the slices keep at
least +54.4 ps of hold at FF with the slice's 2% minimum input delay, so
that budget stands. ``make check-clocks``, ``make check-scan`` and
``make check-floorplan`` pass on both levels.

Most of the remaining hold buffers of the top sit behind its own ports,
whose minimum delay of 0 is the specification's budget. Not checked here:
the sign-off run of the top on this layout, DRC in KLayout, LVS and the
static drop.
