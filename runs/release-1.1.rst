release-1.1: clean sign-off, release runs and hand-off of A0, B0 and C0
=======================================================================

Release 1.1 adds C0, the frozen RTL synthesized and laid out again at
1.000 ns inside the released outline, notch, pins and feed points, to A0 and
B0 of release 1.0.1. No RTL, testbench, constraint or layout script that
reaches the A0 or B0 databases changed since then.

Clean sign-off
--------------

``make -j2 signoff`` ran from a clean checkout of commit 8ac5f29 with an empty
``build/``, in 2 h 5 min (7,528 s), while one-off drop runs (c0-ir-01) and a
trial of the hand-off on older copies of the layouts shared the machine (load
average up to 18 on 15 cores). It rebuilt A0 to GDS, ran the B0 round, the
sign-off command on both levels of A0 and B0 with ``--record``, the B0 proofs
and the project's own checks, then built C0 (synthesis and both levels), ran
the sign-off command on both C0 levels with ``--record`` and the project's
checks on C0::

    SIGNOFF PASS fle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fle_slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fle_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record
    fle_slice round1: proved equal to A0
    fle_top round1: proved equal to A0
    the proof failed the changed netlist, as it must
    SIGNOFF PASS fle_slice-c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fle_top-c0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: every level and check passed

The six runs wrote ``runs/signoff.csv`` line for line as committed: ``git
status`` showed no change in the checkout after the run. So every recorded
figure is that of signoff-03 for A0 and B0 and of c0-signoff-02 for C0. The
layouts are the same files: the final DEF of both A0 levels equals that of
release-1.0.1, and the final DEF of both C0 levels and the C0 top's netlist
equal those of c0-signoff-02, byte for byte (MD5). The A0 top's netlist has
the checksum of build-order-01 (0c338a98...).

The project's checks passed on each revision, and each of their bad inputs
failed. On C0 (``make checks-c0``): reset simulation of RTL and netlists
(8,258 core and 918 ring cycles), scan shift through the 2 chains of the
slice and the 10 of the top, SLVT share 3.47% (1,016 of 29,240 cells) and
2.83% (1,433 of 50,676), slice utilization 53.2%, clocks at the port
registers, and flat timing at 1000 ps (setup +28.5 ps at SS, hold +8.5 ps at
FF) and in shift mode.

Drop at the feed points
-----------------------

The routed top's drop at the 20 um feed points then ran on the clean run's
sign-off power reports::

    A0: drop VDD 2.44%, VSS 2.46% (passes)
    B0: drop VDD 2.47%, VSS 2.50% (passes, at the share)
    C0: drop VDD 2.59%, VSS 2.61% (fails: above the top's share of 2.5%)
    bad input (doubled slice power): power 445.08 mW differs from sign-off's 328.99 mW, the check failed the bad input, as it must

C0's miss stays listed. Run record c0-ir-01 puts most of the figure in the
slices' own pin straps, where the solver draws each slice's current.

Release runs
------------

The checkout was then brought to commit 49bc102, which adds only run
record c0-ir-01 and documents, so its layouts are those of the clean run. The
sign-off command ran with ``--release`` on each level of each revision, one
after the other::

    SIGNOFF PASS fle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fle_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top-b0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fle_slice-c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top-c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The runs took 10 min 35 s, 23 min 33 s, 10 min 41 s, 21 min 55 s, 10 min 56 s
and 20 min 52 s, 1 h 39 min in all. Each record check passed its 24 figures
against the record, and the C0 top's ``levels`` check read the C0 slice's
release run, so the slack, power, area and bench figures of the release are
those of the clean run. The lock check compared the locked files, the
testbench among them.

Hand-off
--------

In the same checkout, ``make -j3 handoff`` packed the three revisions from
these layouts and ran its checks, while the release runs went on. It took
26 min 57 s and wrote 97 files (2.1 GB). The written constraints gave the
slack of sign-off at every level and revision (setup at SS +149.26, +117.12,
+104.11, +96.87, +53.18 and +84.81 ps, hold at FF +9.21, +10.31, +13.52,
+10.31, +10.60 and +8.58 ps for the slice and the top of A0, B0 and C0), and
the top's views passed their checks for each revision (the C0 lines and
the A0 slow model below; the abstract passed once per revision)::

    lef build/handoff_work/c0/fle_top/fle_top.lef: 754 signal pins, west 319, south 335, east 100, north 0, other 0
    lef build/handoff_work/c0/fle_top/fle_top.lef: 297 VDD and 288 VSS feed points, 197 M8 and M9 straps
    PASS top abstract fle_top.lef: pins, outline, notch and blocked layers as routed
    PASS top model model_a0_slow: 12 port groups within 20 ps of the flat top (largest 5.39 ps)
    PASS top model model_c0_slow: 12 port groups within 20 ps of the flat top (largest 6.25 ps)
    PASS top model model_c0_typical: 12 port groups within 20 ps of the flat top (largest 4.16 ps)
    PASS top model model_c0_fast: 12 port groups within 20 ps of the flat top (largest 3.49 ps)

A0 and B0 gave the lines of release-1.0.1, and the C0 LEF has the same pins,
outline and feed points as theirs. Afterwards ``make check-top-abstract-bad``
and ``make check-top-model-bad`` failed their bad inputs, as they must::

    FAIL top abstract (fle_top_bad.lef): 3 faults against final.def
    FAIL top model (model_a0_slow): 1 port groups differ by more than 20 ps

Before the clean run, the same target had been tried on copies of the
layouts of release-1.0.1 and c0-signoff-02, which are the same files; it
passed in 41 min on a loaded machine.

Not run
-------

* ``make hold-buffers`` was not run again; its figures are those of
  top-hold-01, on the same A0 top.
* The C0 top's grid was not laid out again (c0-ir-01).
