slice-route-01: clock tree, routing and views of the slice
==========================================================

The slice went from its placement (slice-place-04) through the clock tree,
global and detailed routing and extraction, and its GDS, LEF and timing
views were written. Timing is at the slow corner for setup and at both
corners for hold, at 1.111 ns, on the typical-only SRAM views with their
10% derate, so every slack is an estimate.

Clock tree. The key, handle and park macros were taken off ``core_clk``
before the tree was built and hung on the leaf whose driver stands nearest.
The scan chains were stitched again along the leaves of the tree, which cut
the hold misses on scan links from 2,131 to 80 endpoints at the fast corner
on an earlier floorplan. Each port has its own buffer since the first
sign-off run (below). The figures are those of the final run::

    tree: 238.1 to 246.7 ps of insertion delay, 8.7 ps of skew, 39.2 ps of slew at most
    before repair: worst slack max 65.35, worst slack min -82.51
    after repair:  worst slack max 70.45, worst slack min 9.92, 4,547 hold buffers

Most hold buffers sit on the inputs. Their minimum delay is 0 against the mean
clock arrival (the constraints notes keep it as margin between the levels),
and the input registers behind clock gates are clocked later than the mean.
On the earlier floorplan, 1,475 of the 2,124 endpoints within the 10 ps
margin at the fast corner started at ``req_key``, ``fill_data`` and the other
request inputs, and 567 ended at memory inputs, which want 50 ps of hold. The
key macros' clock pins are up to 79 um from the nearest leaf driver and are
clocked up to 80 ps after the registers. Hanging them on the leaf with the
nearest sink instead put all four on one net and made it 130 ps worse.

Routing::

    global route: 7 gcell edges over the kept-back capacity, all with free tracks
    on the global routes: worst slack max 8.12, min 3.66; after repair 151.62, 11.64
    detailed route: 2,757 markers at the first pass, 0 at the end
    check_antennas: 0 net violations, 0 pin violations

================= ========= ========= =========== ============ ========
stage             WNS (ps)  TNS (ps)  hold (ps)   utilization  cells
================= ========= ========= =========== ============ ========
placement         +93.6     0         +7.0        39.6%
clock tree        +70.5     0         +9.9        44.0%
global route      +151.6    0         +11.6       44.5%
routed, extracted +208.1    0         +10.8       44.5%        30,147
================= ========= ========= =========== ============ ========

The final slice has 30,147 cells, 4,585 of them hold buffers, and 5,192 um2
of cells. The views were written from the routed database, one corner per
session and from the SDC without ``set_driving_cell``: insertion delay 294 to
about 330 ps at SS, 233 to 260 ps at TT and 199 to 215 ps at FF.

Sign-off, slack and electrical only, at 1.156 ns (A0), on a first routed run
without port buffers::

    PASS  slack        36 of 36 items passed
          setup_slack_func_SS_ns=0.2247 hold_slack_func_FF_ns=0.0107
    FAIL  electrical   10 of 13 items passed
          slew/func/SS: u_probe.u_way1.probe_key[63]/SI 0.3358 ns (at most 0.32)
          port_buffers: 27 ports meet logic with no buffer or pad between

The scan link had been stitched again after the clock tree without a design
repair, and the placement had no port buffers. Both are now in the flow, and
the port buffers are kept from later repairs, which had taken one out at the
top. The sign-off figures of the final run are in the run table.

Not checked here: DRC in KLayout, LVS, and the static drop of the slice.
