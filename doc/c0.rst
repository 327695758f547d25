C0 speed grade
==============

C0 runs the engine at 1 GHz (1.000 ns at SS, 0.63 V, 100 C), 11% above B0.
It is the frozen RTL synthesized and laid out again at that period, inside
the released outline. Unlike B0, it is not an ECO: every stage from
synthesis to GDS is built anew, and the release's databases are not read.

What stays as released
----------------------

* the RTL, the constraints of both modes and the locked limits, with the
  setup uncertainty of 34.7 ps, the hold uncertainty of 8 ps, the 5%
  derates (10% on the memories) and the port budgets as shares of the
  period;
* the top's outline and notch, its 756 pin shapes (order, edges, layers and
  places) and the feed points of the drop analysis;
* the slice's outline, its band and lane widths, its macro places, the power
  grids of both levels, the tree builder's options and every margin of
  repair.

The slice's pins are placed anew from C0's netlist. They lie inside the top,
whose channel stages follow them through the placement regions.

What C0 changes
---------------

C0 is built by the same scripts and make rules as A0, in a make of its own
(``flow/c0.mk``) with these variables:

====================== ===================================== ======================
variable               C0                                    A0 and B0
====================== ===================================== ======================
``CORE_PERIOD``        1000                                  1111
``SYNTH_DIR``          ``build/synth_c0``                    ``build/synth``
``LAYOUT_DIR``         ``build/layout_c0``                   ``build/layout``
``REVISION_SETTINGS``  ``flow/settings/c0.tcl``              unset
====================== ===================================== ======================

``flow/common.tcl`` reads the revision's settings file after all other
settings, so only the values that C0 changes are in it:

* Repair may pick SLVT cells. A0 leaves SLVT to synthesis. At 1000 ps
  synthesis already maps some late logic to SLVT, and repair adds more on
  the late paths. The specification's cap of 28% per level is counted by
  ``make checks-c0``.
* The top places its signal pins from ``flow/top/pins_release.tcl``, a list
  of ``place_pin`` commands written by ``scripts/pin_plan.tcl`` from the
  release's top DEF (A0 and B0 have the same pins). ``place_pins`` would
  place them from C0's netlist and move most of them.
* The slice splits each way across the channel (``split_ways``). A way's
  cells that lie nearer, along nets of at most 16 pins, to its handle
  macros than to its key macros are guided into the lane's continuation
  between the handle macros, the rest into the lane. With either part free
  to take either side, every net between them passes the mouth of the
  lane, and at 1.000 ns way 1 sent 668 nets through a mouth that has 651
  tracks at the router's reserve (run record mend-01).

Without ``REVISION_SETTINGS`` the scripts do exactly what they did for the
release. The A0 slice and top placed again after these changes gave DEF
files equal byte for byte to the release's (c0-attempt-01).

Timing
------

The write into way 1's key memories limits both B0 at 1.000 ns and C0
(c0-timing-01). The slice's view carries its worst internal path as the
minimum period of ``core_clk``, which the top's sign-off checks against
1.000 ns, so the slice must meet the period in the flow's own extraction
and not only in the sign-off's.

================== =============== =============== =============================
figure             slice           top             run record
================== =============== =============== =============================
setup, flow        +28.5 ps        +77.8 ps        c0-attempt-01
hold, flow         +10.9 ps        +9.4 ps         c0-attempt-01
view period        971.5 ps                        c0-attempt-01
SLVT share         3.47%           2.83%           c0-attempt-01
cells              29,240          50,676          c0-attempt-01
================== =============== =============== =============================

The ``--only`` runs on the first layout are in c0-signoff-01, and the whole
runs with the record, SIGNOFF PASS at both levels, in c0-signoff-02. Release
1.1 rebuilt C0 from a clean checkout with A0 and B0, recorded the same
figures, and gave SIGNOFF PASS in the release runs of both levels
(release-1.1).

The table holds the first layout of the frozen RTL. On the mended RTL, C0
was laid out again with the way 1 placement above (mend-01), and release
1.3 gave SIGNOFF PASS at both levels in its release runs: setup +30.1 and
+100.3 ps, hold +10.0 and +5.2 ps, 29,255 and 49,642 cells, SLVT share
4.03% and 2.92%, and flat timing at 1.000 ns with +6.0 ps of setup at the
slow corner (release-1.3).

Fed only at the 20 um feed points, with each slice's current drawn evenly
along its supply straps, the C0 top drops 0.87% and 0.89% at 0.63 V, within
its 2.5% share (``make top-ir-routed-c0``, mend-03). With every cell of the
slices drawing its own current where it stands, it drops 1.89% and 1.73%
at its worst cell and 1.46% and 1.37% at the slice pins (release-1.3). The check's earlier model, which drew each slice's current at the
middle of each strap, read 2.59% and 2.61%, and three grid changes were
tried on C0 against it (c0-grid-01 to c0-grid-03); none gave a layout that
closes, and C0 keeps the grid of release 1.1 (integration notes, Drop).

Inside the slices, C0's memories drop 0.63% and 0.61% below their nearest
landing at 0.63 V, against the slice's 0.5% share, as the memories of the
other revisions do (``make top-ir-flat-c0`` fails). That miss stands in
the sign-off pending list, and C0 is not signed off in the
specification's sense while it does, although the sign-off command passes
at both levels.

Targets
-------

=================== ======================================================
target              what it does
=================== ======================================================
``layout-c0``       synthesis at 1000 ps and both levels to GDS and views
``synth-c0``        synthesis of the slice and, on the C0 slice's view,
                    the top
``c0-STAGE``        any stage target of the layout include, in C0's make
                    (``c0-slice-place``, ``c0-top-cts``)
``checks-c0``       reset and scan simulations, SLVT share, utilization,
                    clocks at port registers and flat timing at 1000 ps on
                    the C0 layouts
``checks-c0-bad``   the same checks on their bad inputs, each must fail
=================== ======================================================

``make signoff`` builds and signs off C0 after A0 and B0, with
``signoff/fle_slice_c0.toml`` and ``signoff/fle_top_c0.toml``, and
``make handoff`` packs it beside them.
