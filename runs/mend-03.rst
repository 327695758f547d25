mend-03: the feed-point drop check draws each slice's current along its straps
==============================================================================

The feed-point check (``make top-ir-routed`` and its revision targets) failed
on B0 and B1 (2.50% and 2.52% at 0.63 V) and on C0 (2.59% and 2.61%) against
the top's 2.5% share. The runs of c0-ir-01 and mend-02 put most of that
figure along the slices' own M5 pin straps: the solver draws a block's
current at the middle of each of its supply pin shapes, and the slice's
pins are straps 0.12 um wide and 147.96 um long, so the whole current of a
slice ran along up to 74 um of each strap inside the slice. The slice's
cells draw their current all along the straps, through its rails and the
M2 to M5 via stacks at every row, and the flat run, in which every cell of
the slice draws its own current where it stands, read the slice pins at
1.35% to 1.46% (mend-01).

Change
------

Commit 1d21164 gives the solver a run-time copy of the slice's LEF in the
check's results folder, in which each VDD and VSS M5 strap is cut into
abutting pieces of at most 2.7 um, half the pitch of the top's M6 straps
that land on the slice. The slice's current is then drawn at the middle of
each piece, evenly along the straps. The drop along the straps themselves
is the slice's and stays in the flat run's figures, which are unchanged.
The locked shares, the feed points, the powers and the layouts are
unchanged. The bad target adds a second input, a slice LEF whose supply pins
have no shape, which the check refuses before the solver runs.

Runs
----

At commit 1d21164, on the layouts of mend-02 (built at commit 2cc27b4) and
their sign-off power reports, four threads each:

====== =========== ====================================== ================= ======
rev.   power       worst place, VDD / VSS                 top's own cells   result
====== =========== ====================================== ================= ======
A0     331.92 mW   0.83% / 0.85%, staging memory          0.65% / 0.66%     pass
B0     337.10 mW   0.84% / 0.86%, staging memory          0.67% / 0.68%     pass
B1     337.10 mW   0.84% / 0.86%, staging memory          0.67% / 0.68%     pass
C0     349.79 mW   0.87% / 0.89%, staging memory          0.66% / 0.76%     pass
====== =========== ====================================== ================= ======

The staging memory is ``u_fetch.u_staging1.u_ram`` (fakeram7_64x256) at
(130.2, 36.4); the top's worst own cell is a leaf buffer of the core clock
beside slice 3. Each log starts with ``slice straps: 74 cut into 4070 pieces
of at most 2.70 um``, and the solver reports every shape of both nets as
connected. With A0 the feed points carry 1.77 mA (VDD) and 1.83 mA (VSS) on
average and 3.73 mA and 4.52 mA at the worst point, against 6.41 mA and
8.10 mA at the worst point with the earlier model (top-ir-02). A run took
2 min 45 s.

``make top-ir-routed-bad`` refused both of its inputs::

    Error: ir_routed.tcl, 167 power 450.92 mW differs from sign-off's 331.92 mW
    Error: ir_routed.tcl, 60 build/drop/slice_no_straps.lef: no M5 supply strap of the slice to cut

Finding
-------

With the slice's current drawn along its straps, the top's own figure at
the feed points is 0.83% to 0.89% on every revision, against 2.46% to 2.61%
with the current at the straps' middles, which run record c0-ir-01 had
found with 27 and 54 pieces a strap on earlier layouts (0.83% to 1.15%).
``top_drop_b0`` and ``top_drop_c0`` leave the pending list. The flat run
stays the check of the slice pins (1.35% to 1.46%) and of every cell
against the 3% per rail, and its figure inside the slices still fails
(``top_drop_flat``).

Not run
-------

* The 40 um and 16 um feed pitches were not tried under the new model.
* The flat runs were not repeated for this record; their model did not
  change.
