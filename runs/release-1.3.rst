release-1.3: clean build, release runs and hand-off of the mended RTL
=====================================================================

Release 1.3 hands over A0, B0, B1 and C0 built from the mended RTL (run
records mend-01 and mend-02) with the feed-point drop check of mend-03. All
runs below were made on one machine (15 cores) in a second checkout at
commit 1d21164, whose ``build/`` was an empty folder at the start.
``make -j2 signoff SIGNOFF_OPTIONS=--release`` started there at 00:44:56.
At 00:57:33, with the layouts built, the checkout was moved forward to
commit 6ada445, which changes only notes and a run record, and
``make -j2 handoff`` was started beside the sign-off runs; the packet was
built again at commit 539c197 with the notes of this release (Hand-off,
below).

Layout
------

The layout phase (synthesis, A0 at both levels, the B0 round, the B1 patch
and its resynthesis, and C0 from synthesis to GDS) ended before 00:51, when
the first sign-off run started, after about 6 minutes. Every level came out
as mend-01 and mend-02 recorded it:

============ ============ ============ ============ ============
level        A0           B0           B1           C0
============ ============ ============ ============ ============
slice cells  29,824       29,824       29,847       29,255
top cells    50,203       50,203       50,226       49,642
============ ============ ============ ============ ============

B0's round touched no cell at either level, so B0's databases are A0's;
B1 adds 23 cells per level to them.

Project checks
--------------

``make signoff`` runs the project's checks in one chain beside the sign-off
runs. Each step's exit code and wall time, from
``build/signoff_logs/steps.txt``::

    checks: exit 0 after 208 s
    checks-bad: exit 0 after 122 s
    equiv-b0: exit 0 after 4 s
    checks-b0: exit 0 after 45 s
    equiv-b1: exit 0 after 12 s
    checks-b1: exit 0 after 91 s
    b1-bench: exit 0 after 126 s
    b1-gate-saturate: exit 0 after 398 s
    checks-c0: exit 0 after 48 s
    checks-c0-bad: exit 0 after 8 s

Every step ended with exit 0, and each bad input failed its check. Figures:

* ``checks`` (A0): reset simulation of RTL and netlists, 8,258 core and
  918 ring cycles in three phases; scan shift through 2 chains (8,917 shift
  cycles) and 10 chains (11,208); SLVT share 0.01% (2 cells) and 0.00%;
  slice utilization 53.5%, the top 26.1%; clocks at the port registers;
  flat timing at 1,156 ps (slow setup +139.7 ps, fast hold +10.5 ps) and
  in shift mode; queue entry clocks (12 runs); the commit status bench and
  the install match bench (``BENCH PASS`` each).
* ``checks-b0``, on B0's own layouts: the same set, with flat timing at
  1,111 ps (slow setup +94.7 ps, fast hold +10.5 ps) and in shift mode.
* ``checks-b1``: the same set on B1's layouts, SLVT share 0.01% (2 of
  29,847), slice utilization 53.6%, flat timing at 1,111 ps as B0, and the
  ECO counts of both levels against B0.
* ``equiv-b0``: the B0 netlists against A0 pass, and the proof fails the
  changed netlist. ``equiv-b1``: at each level exactly the 16 expected
  points differ and every other point is equal; B0 against itself and a
  changed gate fail the check.
* ``b1-bench``: ``saturate`` on the B1 RTL, 795,750 cycles, in 23.1 s;
  ``b1-gate-saturate``: the same on the B1 netlists of both levels in
  398.5 s, ``BENCH PASS``; each fails on its bad input (the frozen RTL,
  B0's netlists).
* ``checks-c0``: slice utilization 53.2%, SLVT share 4.03% and 2.92%, clocks
  at the port registers, flat timing at 1,000 ps (slow setup +6.0 ps, fast
  hold +4.3 ps) and in shift mode; ``checks-c0-bad`` saw each fail its bad
  input.

Release runs
------------

The sign-off command ran with ``--release`` on each level of each revision,
one after the other, with the one own row of the pending list open::

    SIGNOFF PASS fle_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS fle_slice-b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top-b0: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS fle_slice-b1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top-b1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS fle_slice-c0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top-c0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

============= =========== ========== ========= ========== ====== ======================
configuration wall time   setup (ps) hold (ps) power (mW) frozen survivors
============= =========== ========== ========= ========== ====== ======================
slice A0      10 min 14 s +159.44    +10.47    75.25      --     31, 93
top A0        21 min 34 s +141.73    +8.88     331.92     --     11, 18, 22, 96, 98
slice B0      10 min 26 s +114.44    +10.47    76.38      4 of 4 31, 93
top B0        20 min 41 s +121.48    +8.88     337.10     4 of 4 11, 18, 22, 96, 98
slice B1       9 min 27 s +114.44    +10.47    76.38      6 of 6 31, 93
top B1        18 min 48 s +121.48    +8.88     337.10     6 of 6 11, 18, 22, 96, 99
slice C0       8 min 35 s +30.14     +10.02    79.06      --     31, 93
top C0        18 min 14 s +100.27    +5.20     349.79     --     11, 18, 22, 96, 98
============= =========== ========== ========= ========== ====== ======================

Every record check passed its 24 figures against ``runs/signoff.csv``, so
every revision came out as mend-01 and mend-02 recorded it.

The lock check had nothing to compare: the release checkout has no locked
copy beside it (``there is no ../shared/lock, so nothing was compared``).
``signoff lock`` in the working checkout, whose locked files are those of
commit 1d21164, passed (``0 of 12 locked files are missing or changed``,
``LOCK PASS``). Release 1.2's runs counted the lock check among their
passes, so each configuration counts one check fewer here.

A release run counts the locked bench alone, and the own benches that the
slice and top configurations run beside it in recorded runs do not count.
Two mutants that those benches catch therefore survive here:

* slice, survivor 31: ``u_install.s2_match[1]`` stuck at 1 in
  ``~s2_match``, a lost match in way 1 of the install unit's slot choice,
  caught by ``tests/bench/fle_install_match_tb.sv`` (mend-02);
* top, survivor 96 (control): ``u_config.refused_reg`` stuck at 1, which
  only a read of REFUSED after an accepted commit shows, caught by
  ``tests/bench/fle_commit_status_tb.sv`` (mend-01).

The slice draws caught 28 of 30 and 19 of 20 (survivor 93, the park store's
head direction), and the top draws 27 of 30 and 18 of 20, within the
limits of 85% and 70%. Survivors 11, 18 and 22 are those of release 1.2,
and 98 (99 in B1's draw) changes only the replay arbiter's rotation, an
order that the interface leaves free (mend-01).

Drop runs
---------

Each revision's drop runs followed its top's release run::

    A0 routed: 0.83% / 0.85%; exit 0 after 222 s (with both bad inputs refused)
    A0 flat: 1.75% / 1.59%, pins 1.35% / 1.26%, inside a slice up to 0.58% / 0.57%; exit 2 after 459 s
    B0 routed: 0.84% / 0.86%; exit 0 after 195 s
    B0 flat: 1.79% / 1.63%, pins 1.38% / 1.29%, inside a slice up to 0.59% / 0.58%; exit 2 after 421 s
    B1 routed: 0.84% / 0.86%; exit 0 after 178 s
    B1 flat: 1.79% / 1.63%, pins 1.38% / 1.29%, inside a slice up to 0.59% / 0.58%; exit 2 after 409 s
    C0 routed: 0.87% / 0.89%; exit 0 after 173 s
    C0 flat: 1.89% / 1.73%, pins 1.46% / 1.37%, inside a slice up to 0.63% / 0.61%; exit 2 after 408 s

The feed-point figures are those of mend-03, within the top's 2.5% share,
with a staging memory of the top as the worst place. A0's flat run also
failed both of its bad inputs, as it must. Every flat run fails on the
memories inside the slices, against the slice's 0.5% at 0.63 V
(``top_drop_flat``); the worst cell, the slice pins and the top's own cells
are within their limits.

``make signoff`` ended at 02:58 with the line ``signoff: failed:
drop-flat-a0 drop-flat-b0 drop-flat-b1 drop-flat-c0`` and exit code 2
from make: the four flat runs are its only failed steps.

Hand-off
--------

``make -j2 handoff`` started at 00:57:33 and ended with exit 0 at
02:16:58, after 1 h 19 min beside the sign-off runs. It wrote 144 files
(2.8 GB): GDS, netlist, SPEF, constraints, LEF and Liberty of both levels
of A0, B0, B1 and C0, the top's max and min models per corner and
revision, the ECO scripts and the B1 patches. The written constraints gave
sign-off's slack in a plain timer at every level and revision:

============ ================== ==================
revision     slice setup, hold  top setup, hold
============ ================== ==================
A0           +159.44, +10.47 ps +141.73, +8.88 ps
B0           +114.44, +10.47 ps +121.48, +8.88 ps
B1           +114.44, +10.47 ps +121.48, +8.88 ps
C0           +30.14, +10.02 ps  +100.27, +5.20 ps
============ ================== ==================

The top's views passed their checks::

    PASS top abstract fle_top.lef: pins, outline, notch and blocked layers as routed   (A0, B0, B1, C0)
    PASS top model model_a0_slow: 16 port groups within 5 ps of the flat top (largest 3.00 ps)
    PASS top model model_b0_slow: 16 port groups within 5 ps of the flat top (largest 3.00 ps)
    PASS top model model_b1_slow: 16 port groups within 5 ps of the flat top (largest 2.99 ps)
    PASS top model model_c0_slow: 16 port groups within 5 ps of the flat top (largest 2.93 ps)

The typical and fast models were within 1.81 and 1.10 ps (A0, B0, B1) and
1.73 and 1.03 ps (C0). After the hand-off, ``make -k check-top-model-bad
check-top-abstract-bad`` failed every bad input, as they must, in 29 s::

    FAIL top model (model_a0_slow_setup_arc): 1 port groups differ by more than 5 ps
    FAIL top model (model_a0_slow_hold_arc): 1 port groups differ by more than 5 ps
    FAIL top model (model_a0_slow_no_derates): 8 port groups differ by more than 5 ps
    FAIL top model (model_a0_slow_max_for_hold): 4 port groups differ by more than 5 ps
    FAIL top abstract (fle_top_bad.lef): 3 faults against final.def

The integration notes that this packet carried still gave release 1.2's
figures in their revision tables. Once this record and the notes of release
1.3 were committed (commit 539c197), the checkout was moved forward to it
and ``make -j3 handoff`` built the packet again from the same layouts,
from 03:00:18 to 03:41:44, with a clean clone's landing checks beside it.
It wrote the same 144 files (2.8 GB) with the notes of that commit, the
same slacks in the plain timer and the same model and abstract checks,
all passing. ``make -k check-top-model-bad check-top-abstract-bad`` then
failed its five bad inputs again, as they must.

Not run
-------

* The lock check inside the release runs (above).
* ``saturate`` on the resynthesized B1 netlists; b1-eco-01 ran it.
* The mutants that survive the locked bench alone (31, 96) were not run
  against the own benches in this campaign; mend-01 and mend-02 did.

Landing checks
--------------

``.ci/run`` on a clean clone of commit 539c197, with an empty home, ran
from 03:00:20 to 03:12:43 beside the second hand-off and ended with
``ci: 11 passed, 0 failed``.
