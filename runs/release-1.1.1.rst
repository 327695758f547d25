release-1.1.1: release runs, drop runs and hand-off of A0, B0 and C0
====================================================================

Release 1.1.1 changes no RTL, testbench, constraint or layout script that
reaches a database: the layouts of A0, B0 and C0 are those of release 1.1.
The C0 grid attempts (c0-grid-01 to -03) ran in builds of their own and were
not adopted. So no ``make signoff`` was run again, and its figures stand as
``release-1.1`` recorded them. What changed is the hand-off's top models
(top-model-01), the flat drop run (drop-flat-01), the pending list, and
``make signoff``'s recipe, which now also runs the drop checks and the B0
slice's utilization. Those parts of the recipe ran on their own below; the
recipe as a whole did not run.

All runs below were made in one checkout at commit e24b501, on the build of
release 1.1.

Drop runs
---------

The drop targets ran first, because the release runs empty the sign-off
folders whose power reports they read::

    A0: drop VDD 2.44%, VSS 2.46% (passes)
    B0: drop VDD 2.47%, VSS 2.50% (passes, at the share)
    C0: drop VDD 2.59%, VSS 2.61% (fails: above the top's share of 2.5%)
    bad input (doubled slice power): power 445.08 mW differs from sign-off's 328.99 mW, the check failed the bad input, as it must

The three revisions ran side by side (``make -j3 -k``) in 3 min 46 s. C0's
miss stands in the pending list as ``top_drop_c0``.

The flat runs read the figures of drop-flat-01 again, to the last digit, and
both bad inputs were refused::

    A0: flat 1.74% / 1.58%, pins 1.34% / 1.26%, inside a slice up to 0.58% / 0.57% (fails)
    B0: flat 1.79% / 1.62%, pins 1.37% / 1.29%, inside a slice up to 0.59% / 0.58% (fails)
    C0: flat 1.89% / 1.72%, pins 1.46% / 1.37%, inside a slice up to 0.63% / 0.61% (fails)
    bad input (a slice power line left out): 4 instances have no power ..., the check failed the bad input, as it must
    bad input (slice 2's grid left out): 2000 landings of the top's grid find no strap of a slice, the check failed the bad input, as it must

The three ran side by side in 8 min 53 s, the bad inputs in 1 min 50 s.
Every worst place inside a slice is a memory. The miss stands in the
pending list as ``top_drop_flat``.

B0 slice utilization
--------------------

``make check-utilization LAYOUT_DIR=build/layout_b0`` on the same B0 layout:
53.4% of the slice's rows (30,152 cells of 5,548.6 um2 on 10,396.1 um2),
within the band of 52% to 54%. The top reads 25.9%, as in A0.

Release runs
------------

The sign-off command then ran with ``--release`` on each level of each
revision, one after the other, with the two own rows of the pending list
open. It ran every configuration and passed each::

    SIGNOFF PASS fle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fle_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top-b0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fle_slice-c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top-c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The runs took 13 min 51 s, 32 min 58 s, 16 min 54 s, 24 min 47 s, 12 min
18 s and 24 min 39 s, slower than in release-1.1 because the hand-off ran
beside the first four. Each record check passed its 24 figures against
``runs/signoff.csv``, so A0 and B0 come out as signoff-03 recorded them and
C0 as c0-signoff-02 did. The lock check's pending item passed ("0
pending rows are not on the locked list"), and no check of the release runs
stopped on the project's own rows. The command's verdict is therefore not
the project's: C0's feed-point row and the flat drop row stand.

Hand-off
--------

``make -j3 handoff`` ran beside the release runs and took 1 h 2 min
(3,757 s). It wrote 106 files (2.1 GB), with a max and a min model of the
top per corner and revision in place of one model. The written constraints
gave sign-off's slack at every level and revision (setup at SS +149.26,
+117.12, +104.11, +96.87, +53.18 and +84.81 ps, hold at FF +9.21, +10.31,
+13.52, +10.31, +10.60 and +8.58 ps for the slice and the top of A0, B0 and
C0), and the top's views passed their checks::

    PASS top abstract fle_top.lef: pins, outline, notch and blocked layers as routed   (A0, B0, C0)
    PASS top model model_a0_slow: 16 port groups within 5 ps of the flat top (largest 2.88 ps)
    PASS top model model_b0_slow: 16 port groups within 5 ps of the flat top (largest 2.88 ps)
    PASS top model model_c0_slow: 16 port groups within 5 ps of the flat top (largest 2.83 ps)

The typical and fast models were within 1.71 and 1.01 ps (A0, B0) and 1.61
and 0.96 ps (C0), as in top-model-01. Then ``make check-top-model-bad
check-top-abstract-bad`` failed every bad input, as they must::

    FAIL top model (model_a0_slow_setup_arc): 1 port groups differ by more than 5 ps
    FAIL top model (model_a0_slow_hold_arc): 1 port groups differ by more than 5 ps
    FAIL top model (model_a0_slow_no_derates): 8 port groups differ by more than 5 ps
    FAIL top model (model_a0_slow_max_for_hold): 4 port groups differ by more than 5 ps
    FAIL top abstract (fle_top_bad.lef): 3 faults against final.def

Not run
-------

* ``make signoff`` as a whole, because no layout changed; its figures are
  those of release-1.1.
* The C0 grid attempts' layouts were not signed off (c0-grid-01 to -03).
