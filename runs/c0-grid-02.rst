c0-grid-02: twice the M6 and M7 straps over the C0 slices
==========================================================

Second grid attempt at the C0 top's drop at the feed points (2.59% and
2.61% against the top's 2.5%, release-1.1). The current file of c0-ir-01
shows each slice's current reaching its M5 pin straps through the M6 straps
that cross them every 5.4 um, with the M5 pieces within 10 um of the middle
of a strap carrying most of it. More M6 straps over a slice shorten that M5
path and add M5 to M6 cuts, and more M7 above them shares the current out
to the mesh. c0-grid-01 had shown that the slice's own straps cannot widen,
so this attempt changes the top only.

Change
------

* ``flow/top/pdn.tcl`` gives each slice a grid of its own with M6 at a
  2.7 um pitch and M7 at a 5.4 um pitch, each offset so that every second
  strap lies where the core grid has one, joined M5 to M6, M6 to M7 and M7 to
  M8. A slice's own grid replaces the core grid's straps over it, which is
  why it holds the core's straps as well.
* Set for C0 only, in ``flow/settings/c0.tcl``. The C0 slice is the one of
  release 1.1; the top was laid out again from its power grid, in a build of
  its own.

Figures
-------

The drop comes from a copy of the check's script that takes the top's power
by instance name from the release-1.1 report and gives the top's new
instances none (0.91 mW of the 350.37 mW is missing). The make target needs
a sign-off power report of the new layout, which was not run.

=================================== ==================== ====================
C0 top                              release 1.1          dense M6 and M7
=================================== ==================== ====================
drop at the feed points, VDD        2.59% (slice 3)      1.77% (slice 3)
drop at the feed points, VSS        2.61% (slice 3)      1.41% (slice 3)
M6 resource at global route         2,504,621            2,184,523 (-12.8%)
M7 resource at global route         2,607,232            2,338,981 (-10.3%)
congested edges at global route     3                    38
setup slack at placement            124.0 ps             127.4 ps
setup, hold slack at the last stage 77.8 ps, 9.4 ps      105.6 ps, 8.8 ps
detailed route                      0 left               26 left
=================================== ==================== ====================

The 26 violations are M7 spacing on VSS at the north edge of slice 2
(y = 150.12 um), one at each added M7 strap (x = 164.81 um and every
10.8 um)::

    [WARNING DRT-9910] 26 violations are left after 8 rounds; this layout does not close.

They lie only where the channel's straps meet slice 2, which is flipped
(FN), at the added straps of its own grid. We did not trace them further
and moved to M6 alone (c0-grid-03).

Result
------

The attempt missed: the grid lowers the check's figure well below the share,
but the layout does not close. The timing and routing cost is small (setup
slack rose, the global route has 38 congested edges). Not run: a sign-off
power report, the drop check as a make target, the flat drop run, sign-off.
