c0-grid-03: twice the M6 straps over the C0 slices
===================================================

Third and last grid attempt at the C0 top's drop at the feed points. In
c0-grid-02 only the added M7 straps of the flipped slices broke the layout,
and M6 carries more of the drop than M7 in c0-ir-01 (2.10% against 2.24%
with each at 1% of its resistance). This attempt keeps the core grid's M7
and doubles only M6 over the slices.

Change
------

As c0-grid-02, with M6 alone in each slice's own grid (2.7 um pitch, in line
with the core grid) and the M6 to M7 and M7 to M8 joins. C0 only; the C0
slice of release 1.1.

Figures
-------

Drop from the same copy of the check's script as in c0-grid-02 (0.56 mW of
the top's new instances without power).

=================================== ==================== ====================
C0 top                              release 1.1          dense M6
=================================== ==================== ====================
drop at the feed points, VDD        2.59% (slice 3)      2.09% (slice 2)
drop at the feed points, VSS        2.61% (slice 3)      1.70% (slice 2)
M6 resource at global route         2,504,621            2,185,795 (-12.7%)
congested edges at global route     3                    10
setup slack at placement            124.0 ps             87.2 ps
setup, hold slack at the last stage 77.8 ps, 9.4 ps      101.1 ps, 7.2 ps
detailed route                      0 left               216 left
=================================== ==================== ====================

The 216 violations are V6 cut shorts on VSS at the west edge of slice 3
(x = 316.04 to 316.23 um), eight at each M6 pair::

    Violations left: 216 Cut Short on V6.
      8 at ( 316.04 6.86 ) - ( 316.23 7.13 ): pins or wires hemmed in by obstructions or supply wires

The core grid's VSS M7 strap at x = 316.008 to 316.552 um overlaps slice 3
by 0.22 um. In the grid of this attempt that strap is gone from the slice's
side, while cuts to M6 remain under it. The slice's own grid places its
straps from the slice's edge inward, so it cannot take that strap over, and
moving the strap changes the core grid for the whole top.

Result
------

The attempt missed: the check's figure falls to 2.09% and 1.70%, within the
share, but the layout does not close. This was the last of three attempts,
so the C0 top keeps the grid of release 1.1 and its check stays a listed
miss. Not run: a sign-off power report, the drop check as a make target, the
flat drop run, sign-off.
