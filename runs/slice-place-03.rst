slice-place-03: horizontal congestion over the key macros
=========================================================

With the channel kept out of the row area the slice is 124.308 x 145.8 um and
53.4% full at the floorplan. Placement timing is close to met, and scan, keep-outs
and pins pass the floorplan check. Global routing is still far from closing::

    worst slack max -18.36      u_mshr.fetch_request[1] to u_fetch.fetch_bucket[2]
    worst slack min -11.09      scan_in[0], before the clock tree and hold repair
    36% of the die asks for more than detailed routing can fill, up to 280%
    with 50 iterations: M2 5808, M4 6284, M3 161, M5 96 edges over capacity

The next critical path at the SRAMs (issue FIFO to the key macro address) has
+76 ps.

Nearly all overflow lies over the key macros, and none in the lanes. The nets
behind it join cells in the two lanes, or in the band and lane 0, at the same
height: the probe key fanned out to the compares beside each macro row, the hit
select and buffers that repair put on those nets. No horizontal layer is free over
the macros, and the detour through the channel lies far outside the nets' boxes.

These changes were tried and dropped, each judged at global route:

============================================ ======== ============ ==================
change                                       WNS (ps) die >100%    result
============================================ ======== ============ ==================
channel keep-out only (this run)             -18.4    36%          kept
soft blockages also beside the handle macros +64.7    34%          no gain
band fence for the band units                -323.7   95%          placement broke
slice 159.84 um tall, 33.8 um channel        -26.9    39%          no gain
scan links over vertical stripes             -18.4    36%          kept, fewer links
                                                                   over the macros
============================================ ======== ============ ==================

The scan chains had first been ordered over horizontal stripes, which sent about
a hundred links across the macros. They now follow vertical stripes.

Not yet done: pulling the compare and hit-select logic of each lane toward the
channel, and asking for a pipeline register per lane at the channel. The
congestion has to be solved before the clock tree.
