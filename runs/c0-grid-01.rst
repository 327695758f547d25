c0-grid-01: wider slice pin straps for the C0 top's drop at the feed points
============================================================================

First of three grid attempts at ``make top-ir-routed-c0``, which reads 2.59%
on VDD and 2.61% on VSS at slice 3 against the top's 2.5% share
(release-1.1). The layer scaling of c0-ir-01 puts most of that figure in M5,
and over the slices M5 is the slice's own pin straps, 0.12 um wide and full
height. With M5 at half its resistance the check read 1.70% and 1.77%, so we
widened the straps of the C0 slice to the next width of the kit's M5 width
table.

Change
------

* ``flow/settings/c0.tcl`` sets ``slice_strap_width`` to 0.216 um (from
  0.12 um), and ``flow/slice/pdn.tcl`` reads the revision's settings after
  the common ones. The park column's extra straps widen with them.
* A strap pair takes 0.504 um of each 5.4 um pitch instead of 0.312 um. The
  A0 and B0 slices keep 0.12 um.
* The C0 slice was laid out again from its floorplan, in a build of its own
  copied from release 1.1.

Estimate before layout
----------------------

A copy of the check's script with the resistance of M5 scaled, on the C0
top of release 1.1 (not a make target):

=================== ========= =========
M5 resistance       VDD       VSS
=================== ========= =========
as released         2.59%     2.61%
x 0.5 (0.24 um)     1.70%     1.77%
x 0.33 (0.36 um)    1.35%     1.43%
=================== ========= =========

Slice layout
------------

=================================== ==================== ====================
C0 slice                            release 1.1          0.216 um straps
=================================== ==================== ====================
setup slack at placement            94.1 ps              98.4 ps
M3 resource at global route         488,028              458,585 (-6.0%)
M5 resource at global route         572,244              540,768 (-5.5%)
congested edges at global route     801                  1,205
tightest area                       118%                 126%
detailed route                      307 s, 0 left        355 s, 0 left
setup slack after routing           -10.8 ps             52.6 ps
route repair, incremental route     66 s, 0 left         1,517 s, 1 left
=================================== ==================== ====================

The straps take M3 and M4 tracks as well as M5, because each joins the rails
through a via stack. After the repair of 68 cells, the incremental route ran
ten rounds and left one short on M5 between ``_00042_`` and ``net18066`` at
(47.47, 62.20) to (47.50, 62.63), at the corner of the key memory of way 0,
slot 0, where the global route had its tightest area::

    [WARNING DRT-9910] 1 violations are left after 10 rounds; this call does not close the route.
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The final stage refused to extract the shorted nets and stopped, so no
routed C0 slice came out, and the top was not laid out on it.

Result
------

The attempt missed. Wider straps would lower the check's figure to about
1.8%, but they cost the slice 6% of its M3 and M5 tracks and its routing no
longer closes at the memory corners. The released C0 slice keeps 0.12 um
straps. Not run: the top's layout, the drop check as a make target, and the
flat drop run on this slice.
