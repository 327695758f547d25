top-place-02: timing repair and channel-stage regions
=====================================================

The first top placement (top-place-01) ran design repair only and missed the
clock by 104 ps. Two of its failing groups were not what they seemed:

* The paths from ``u_slice3/scan_out[0]`` to ``scan_out[3]`` (-72 ps) and
  the like for the other slices are scan paths. The flow had left
  ``scan_en`` free for the whole placement, so these ports were timed
  against the core period with the func budget of 50%. In the functional
  mode ``scan_out`` is held low, and in shift the period is 10 ns.
* The channel-stage registers of the request crossbar had no place of their
  own. Those of slices 2 and 3 sat in the hub, up to 150 um from the inner
  corner.

The placement now keeps ``scan_en`` free only up to design repair, which
must buffer it, and then holds it low again for setup repair. The channel
stages are held in inclusive regions found from the slice instances: those
facing slices 0 and 1 at the foot of the north channel, those of slices 2
and 3 at the head of the south channel below the notch, each reaching
24 um into the neighbouring hub or row channel. Each region takes 496
registers (two request channels of 148 and the result channels with their
credits). Setup repair (``repair_timing``) then runs at placement.

Before repair the worst path ran from the operation bits of the slice 3
launch register through the outstanding-lookup limit and the arbiter back to
the 148-bit launch register::

    -140.22  u_request_xbar.g_slice[3].launch_entry[144] to .g_queue[1].u_queue.read_pointer[2]
    tns max -6916.53

Repair cleared it, and the result crossbar's slot selects, with 1,170
buffers removed, 5,773 cells resized and 550 inserted::

    worst slack max 153.38
    tns max 0.00
    global route: most crowded gcells at (262.2, 122.0) um, 116% of the capacity; 1.0% of the die over

================================== ========= =========== ========= ==========
run                                WNS (ps)  TNS (ps)    hold (ps) overflow
================================== ========= =========== ========= ==========
top-place-01, design repair only   -104.1    -649        -7.0      0 edges
channel-stage regions, no repair   -140.2    -6,917      -8.0
regions and timing repair          +153.4    0           -8.0      0 edges
================================== ========= =========== ========= ==========

Hold is shown with ideal clocks and is for the clock tree stage to repair.
These figures are against the placed slice's view, whose clock pin carries
the unbuffered clock net of the whole slice (1,249 fF), so that a tree built
on it had 1.5 ns of slew at its leaves. The top was placed again on the
routed slice's views, with a buffer on every port (top-route-01).
