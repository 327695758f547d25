route-04: both levels on the specification's outline
====================================================

The slice of outline-03 (lanes of 15.12 um, a band of 46.116 um, memories
clocked two tree levels above the leaves) was laid out again with a repair
stage after detailed routing, and the top was laid out on its views. The L
shrinks with the slices to 483.084 x 311.04 um in its outer box. All figures
are from ``make layout`` at 1.111 ns on the committed scripts, with the
synthesis of the frozen RTL (slice 24,911 cells, top 32,661).

Repair after routing
--------------------

A whole sign-off run of outline-03's slice passed every check but two
(electrical, and the record, whose figures were those of the old outline)::

  fail slew/func/SS: 2 pins over; worst u_probe.u_way1.gen_slot[0].u_key._188_/B1 0.3305 ns (at most 0.32)

The flow's final report showed the same two pins at 350 ps, which the global
routes had met. The new stage extracts the routed wires and repairs only
what breaks a limit or has negative slack, with the routed cells locked and
only the nets whose pins changed routed again::

  route repair start: 2 slew and load violations, setup 82.7 ps, hold 9.2 ps
  route repair: 3 cells added, resized or moved, 6 nets routed again

A slew margin at the global-route repair was tried first. It changed the
whole repair sequence, left setup at -32 ps after global routing and 2,135
markers after five detailed-routing passes, and was stopped.

Results
-------

============ ============== ========== ========== =========== ======================= ======
level        stage          WNS (ps)   TNS (ps)   hold (ps)   edges over the reserve  rows
============ ============== ========== ========== =========== ======================= ======
slice        placement      +188.5     0          +7.1        1,741 (137% at lane 1)  50.5%
slice        clock tree     +197.5     0          +10.4       --                      52.6%
slice        global route   +2.0       0          +10.2       1,283                   53.1%
slice        routed         +82.7      0          +9.2        0 DRC markers           53.1%
top          placement      +183.6     0          +11.1       -- (118%)               22.7%
top          clock tree     +120.9     0          +10.0       --                      24.5%
top          global route   +107.7     0          +11.9       2                       26.1%
top          routed         +143.0     0          +10.1       0 DRC markers           26.1%
============ ============== ========== ========== =========== ======================= ======

============================= ================= =================
figure                        route-03          route-04
============================= ================= =================
slice die                     155.034 x 147.96  145.638 x 147.96
slice cells, routed           30,319            29,755
slice hold buffers            1,176 (1)         1,328
top outer box                 511.272 x 311.04  483.084 x 311.04
top die area, outer box       159,026 um2       150,258 um2
top cells, routed             50,206            49,861
top hold buffers              5,044 (2)         5,317
static drop, floorplan        1.52% / 2.13%     1.64% / 2.21%
============================= ================= =================

(1) slice-route-02. (2) top-route-02.

Synthesis of the top
--------------------

The top above was synthesized before any slice view existed, as a box with
guessed times at the slice pins (32,661 cells). The synthesis reads the
slice's timing view whenever the slice has been laid out first, as it is in
a clean ``make signoff``, and the release run's top (signoff-03) was
synthesized so: 32,601 cells, 49,674 routed, +95.2 ps of setup and +10.3 ps
of hold after routing, 3,793 and 1,163 hold buffers at the clock tree and
the routing stage. The slice is the same in both. The sign-off figures of
the release come from that run.

The drop is the floorplan-stage analysis of the top's grid with the slices
and staging macros drawing their power (VDD / VSS). The L now has 80 VDD and
68 VSS feed points. The whole sign-off runs of this layout are in the next
sign-off record.
