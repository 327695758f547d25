top-place-01: first top placement
=================================

The top was placed with the slices as macros, from the placed slice's LEF and
timing view, and the netlist synthesized against that view (32,320 cells, 11,535
registers). Both scan chains (10,957 core and 568 ring flops) are stitched, and the
floorplan check passes. Global routing has room everywhere::

    Tightest area (134.5, 183.5) (136.8, 185.8) um: 118%; 0.5% of the die above 100%
    no gcell edge over capacity

Placement timing at 1.111 ns is 104 ps short::

    u_result_xbar.g_direction[0].held[1] to .slot[10]              -104.12
    channel stage to u_slice3 (request inputs)                      -72.40
    u_result_xbar.g_direction[0].g_slice[0].u_queue.count[0]       -71.86
    channel stage to u_slice2, u_slice0                             -45.31, -39.62

The result crossbar's slot selects drive about 100 loads each, and only design
repair has run at placement, so the next step is timing repair. The strip is 20 um
wide, so its queues spread along 146 um of the east leg. The paths into the slices
are judged against the slice's timing view, whose inputs are due 30% into the
period. The farthest slice, behind the inner corner, misses most.

An earlier netlist of 33,102 cells, placed the same way, missed by 217 ps on the
same crossbar paths. A first run on a scratch netlist was led by a path from
``axi_arready`` to the slices' ``fetch_ready``, which the real RTL registers.
