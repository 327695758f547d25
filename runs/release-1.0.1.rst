release-1.0.1: clean sign-off, release runs and hand-off of the maintenance release
===================================================================================

Release 1.0.1 changes no RTL, testbench, constraint or layout script that
reaches the A0 or B0 databases. It adds the top's LEF and timing model to the
hand-off packet with their checks, makes the top's synthesis wait for the
slice's view (build-order-01), moves the feed points to a 20 um pitch after
the routed top's drop at them (top-ir-02), and records the top's hold buffers
(top-hold-01).

Clean sign-off
--------------

``make signoff`` ran from a clean checkout of commit 181c4de with an empty
``build/``, in 2 h 16 min (8,158 s) on a machine shared with the other runs of
this release (load average up to 45 on 15 cores). It rebuilt both levels to
GDS, ran the B0 round, the sign-off command on both levels for both revisions
with ``--record``, the B0 proofs and the project's own checks::

    SIGNOFF PASS fle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fle_slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fle_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record
    fle_slice round1: proved equal to A0
    fle_top round1: proved equal to A0
    the proof failed the changed netlist, as it must
    signoff: every level and check passed

The record that the four runs wrote is ``runs/signoff.csv`` of signoff-03 line
for line: ``git status`` showed the file unchanged after the run. So every
recorded figure (cell counts, slack to the picosecond, power, drop, area,
bench figures, coverage and mutants) is that of signoff-03, and the top's
netlist has the checksum of signoff-03 (build-order-01). The project's own
checks passed, and each of their bad inputs failed.

Release runs
------------

The checkout was then brought to commit 013c269, which adds only the
hand-off views and checks, the drop analysis at the feed points, the hold
buffer analysis, the 20 um feed pitch and documents, so its layouts are those
of the clean run. The sign-off command ran with ``--release`` on each level of
each revision, one after the other::

    SIGNOFF PASS fle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fle_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top-b0: 31 passed; not applicable: antenna, rebuilt, faults

The runs took 12 min 52 s, 23 min 19 s, 12 min 3 s and 23 min 30 s. Each
record check passed its 24 figures against the record, so the slack, power,
area and bench figures of the release are those of signoff-03. The lock check
compared the locked files, the testbench among them.

After the release runs, the landing checks stopped at the early sign-off of
the top, because the top's synthesis waited for the slice's slow view alone and
the early run reads every corner's view. The next commit (e763414) makes the
top's netlist wait for all of the slice's views. It changes which views exist
before the top is synthesized, not their content or the netlist (build-order-01),
so the layouts and figures above stand for it. The release is tagged on the
commit that holds that change and these records.

Hand-off and drop
-----------------

In the same checkout, ``make -j3 handoff`` built the packet of both
revisions from these layouts and ran its two new checks, while the release
runs went on:

It took 17 min 39 s with three jobs and wrote 66 files (1.4 GB). The written
constraints gave the slack of sign-off at every level and revision (setup at
SS +149.26, +117.12, +104.11 and +96.87 ps, hold at FF +9.21, +10.31, +13.52
and +10.31 ps for slice A0, top A0, slice B0 and top B0), and the new views
passed their checks::

    lef build/handoff_work/a0/fle_top/fle_top.lef: 754 signal pins, west 319, south 335, east 100, north 0, other 0
    lef build/handoff_work/a0/fle_top/fle_top.lef: 297 VDD and 288 VSS feed points, 197 M8 and M9 straps
    PASS top abstract fle_top.lef: pins, outline, notch and blocked layers as routed
    PASS top model model_a0_slow: 12 port groups within 20 ps of the flat top (largest 5.39 ps)
    PASS top model model_a0_typical: 12 port groups within 20 ps of the flat top (largest 3.55 ps)
    PASS top model model_a0_fast: 12 port groups within 20 ps of the flat top (largest 3.87 ps)

B0 gave the same lines (its top is A0's layout). Afterwards
``make check-top-abstract-bad`` and ``make check-top-model-bad`` failed their
bad inputs, as they must::

    FAIL top abstract (fle_top_bad.lef): 3 faults against final.def
    FAIL top model (model_a0_slow): 1 port groups differ by more than 20 ps

``make top-ir-routed`` and ``make top-ir-routed-b0`` read the release's
sign-off power reports (before the release runs rewrote them with the same
figures) and passed, and ``make top-ir-routed-bad`` failed its doubled slice
power, as it must::

    power: 328.99 mW, of it 4 slices at 74.52 mW and the top's own cells and SRAMs at 30.90 mW; sign-off 328.99 mW
    drop VDD: 2.44% (15.3 mV of 0.63 V) at u_slice3, fle_slice, (379.5, 76.1)
    drop VSS: 2.46% (15.5 mV of 0.63 V) at u_slice3, fle_slice, (379.3, 76.1)
    power: 334.13 mW, of it 4 slices at 75.65 mW and the top's own cells and SRAMs at 31.55 mW; sign-off 334.13 mW
    drop VDD: 2.47% (15.6 mV of 0.63 V) at u_slice3, fle_slice, (379.5, 76.1)
    drop VSS: 2.50% (15.7 mV of 0.63 V) at u_slice3, fle_slice, (379.3, 76.1)

Not run
-------

* ``make hold-buffers`` was not run again here. Its figures are those of
  top-hold-01, on copies of the same layouts.
* The release runs judged the same layouts as the clean run, so they did not
  rebuild anything. The 20 um feed pitch changes the power-grid stage's own
  drop analysis of the top, which the clean run made at 40 um; it is a report
  and reaches no database.
