outline-01: slice at the specification's outline, narrower lanes
=================================================================

The specification fixes the outline at RTL freeze from slices whose routed
cells fill 53% of their placement rows. Route-03's slice filled 47.9% of
11,655 um2 of rows on a die of 155.034 x 147.96 um (22,939 um2), because the
lanes (18.36 um) were sized for the routing and the memory-input hold
buffers of an earlier clock tree, and the band for its units at 55%.

The memory clock buffers of slice-route-02 cut the hold buffers from 3,999
to 1,176, so the lanes no longer need their rows for hold buffers. This run
narrows both lanes to 15.12 um, which the lane study had left with 4 edges
over the reserve, and the band by 1.08 um to 47.952 um. The slice becomes
147.474 x 147.96 um (21,820 um2), inside the 21,830 um2 goal. Everything else
is unchanged: same netlist (24,911 cells), scripts and settings.

Results
-------

========================== ============== ============== =========================
figure                     route-03       outline-01     notes
========================== ============== ============== =========================
die (um)                   155.034        147.474        height 147.96
rows                       11,655 um2     10,666 um2
rows used, placed          45.1%          49.2%
rows used, clock tree      47.3%          51.3%
rows used, routed          47.9%          51.7%          5,513 um2 of cells
WNS / hold, clock tree     +204.5 / +10.0 +185.4 / +10.0 ps, flow's estimate
hold buffers               1,176 (1)      944 + 284      clock tree + routing
edges over the reserve     853            1,281          after the routing repairs
tightest spot              114% (band)    126% (lane 1)  before the repairs
WNS / TNS / hold, global   +89.0 / 0      +22.9 / 0      after the repairs,
route                      / +12.4        / +10.1        -11.3 ps before
WNS / TNS / hold, routed   +140.5 / 0     +102.9 / 0     extracted
                           / +12.1        / +10.5
DRC markers                0              0
========================== ============== ============== =========================

(1) slice-route-02; route-03 did not count them.

The tightest spot moved from the band, where the two input FIFOs sit, to the
mouth of lane 1 at (127.7, 63.8) um, where the nets of way 1 leave the
channel. Counted over the routing-stage congestion report, lane 1 holds 447
crowded gcells, lane 0 182 and the band 130. Before the routing repairs the
worst path ran from the FIFO head (``u_issue.u_op_fifo0.read_pointer``)
through the probe's select to the write data of a key macro of way 1
(``wd_in[33]``), where an AO32x1 of the way drove 12.4 fF over 316 ps.
Repair buffered it.

Diagnosis
---------

The outline meets the die area goal and routes clean with 103 ps of setup,
but the rows are 51.7% filled, 1.3 points under the target. The band has
room: it holds the fewest crowded gcells. A count of each band cell's
connections found less than 1% of the band's synthesized cells with most
of their pins on way cells (mainly buffers added by repair), so moving band
units into the lanes has no candidate. The next run takes 1.836 um more off
the band, which brings the rows to about 10,400 um2 and 53%.
