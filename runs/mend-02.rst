mend-02: install match bench for the slice's mutant 31; every configuration signed off again on one machine
============================================================================================================

The slice draws of B1 and C0 in mend-01 held mutant 31, a lost match in way
1 of the install unit's slot choice, and no test reached it. Commit 9f46581
adds the own bench ``tests/bench/fle_install_match_tb.sv`` with ``make
check-install-match`` and its bad input, and commit a043234 runs it as an
extra bench of every slice configuration. Neither touches the RTL, the
constraints or the layout scripts.

All runs below were made in one session on a third machine of the same
kind (15 cores), whose ``build/`` was empty at the start. The layouts were
built at commit 2cc27b4 and the sign-off runs were made at commit a043234,
which differ only in the bench, the slice configurations and notes.

Layout
------

``make -j2 layout eco-b0 eco-b1 b1-synth layout-c0`` built every revision
from the committed files in 15 minutes, with the figures of mend-01::

    A0 slice at 1,111 ps    +94.7 ps   +10.5 ps
    A0 top at 1,111 ps      +118.2 ps  +11.0 ps
    C0 slice at 1,000 ps    +6.0 ps    +10.4 ps
    C0 top at 1,000 ps      +95.0 ps   +4.3 ps
    eco cells: 0 added, 0 resized, 0 moved, 0 removed of 29824 (0.00%)    B0 slice
    eco cells: 23 added, 0 resized, 0 moved, 0 removed of 29824 (0.08%)   B1 slice

Mutant 31
---------

The sign-off command reports the mutant as ``u_install.s2_match[1] stuck
at 1 in '~s2_match', in the logic of u_install.matched_slot``, on
``matched_slot = s2_match & (~s2_match + 1'b1)``. The complement's bit 1 is
then 0, so a match whose lowest slot lies in way 1 is lost, and the install
writes no slot. An install probe finds its own key only in a table that
holds the key outside the buckets that its lookup read. The bench builds
such a table with a secret change that is not followed by a flush, then
moves the key back into way 1 of its buckets as another install's victim
while the key's read data is held (project checks, Install match bench).

The first version of the bench put the key into way 0 slot 1, from a
reading of the mutant as the complement's bit 1 held at 1. With it as an
extra bench, the B1 slice's draw still held mutant 31 (``signoff run
signoff/fle_slice_b1.toml --only lock,design,bench,coverage,mutants``,
29 of 30). That part stays in the bench as its second case. The bench
that landed catches it:

============================== ============== ============== ==========================
run                            all modules    control logic  mutant 31
============================== ============== ============== ==========================
B1 slice, way 0 slot 1 only    29 of 30       19 of 20       survived
B1 slice, landed bench         30 of 30       19 of 20       caught by
                                                             ``run=install_match``
============================== ============== ============== ==========================

``make check-install-match`` passes (``BENCH PASS``, 18 us simulated), and
``make check-install-match-bad`` passes, the bench failing on
``tests/cases/install_match_way1_lost.patch`` with::

    ERROR 10217867: after its install: mover handle 0c3a5a, expected 31c5a5
    ERROR 10217867: after its install: mover status 28, expected 94 (HIT)

A release run counts the locked bench alone, and there the mutant still
survives.

Sign-off
--------

Each run with ``--record``, one at a time, logs in
``build/signoff_logs_s28``. The first run of A0's top was started before
A0's slice had run on this machine and failed its levels check alone
(``fail fle_slice: no run of its own has judged this GDS``), and it wrote
the top's power without the slices (30.9 mW) into ``runs/signoff.csv``,
which was restored from the commit. It was run again after the slice. The
hand-off and, from 18:49 to 19:09, a dry run of the landing checks (11
passed, 0 failed) ran beside the first runs, at a load of 15 to 23.

========== ============== ========== ========== ========= ========== ====== ===============
config.    result         wall       setup (ps) hold (ps) power (mW) frozen survivors
========== ============== ========== ========== ========= ========== ====== ===============
slice A0   PASS, 28       8 min 27 s +159.44    +10.47    75.2       --     93
top A0     PASS, 29       24 min 34s +141.73    +8.88     331.9      --     11, 18, 22, 99
slice B0   PASS, 29       11 min 1 s +114.44    +10.47    76.4       4 of 4 93
top B0     PASS, 30       17 min 16s +121.48    +8.88     337.1      4 of 4 11, 18, 22, 99
slice B1   PASS, 29       11 min 58s +114.44    +10.47    76.4       6 of 6 93
top B1     PASS, 30       18 min 26s +121.48    +8.88     337.1      6 of 6 11, 18, 22, 99
slice C0   PASS, 28       10 min 21s +30.14     +10.02    79.1       --     93
top C0     PASS, 29       18 min 51s +100.27    +5.20     349.8      --     11, 18, 22, 98
========== ============== ========== ========== ========= ========== ====== ===============

The slice draws caught 30 of 30 over all modules and 19 of 20 in control
logic at every revision, mutant 31 by ``run=install_match`` in each. The
top draws caught 27 of 30 and 19 of 20. Mutant 9 of the slice draws, a
survivor of B0's draw in mend-01, was proved equivalent in these runs.

"PASS, n" is SIGNOFF PASS with n checks passed. The record check found
every figure as ``runs/signoff.csv`` holds it, so the file is unchanged.
The slice draws now hold survivor 93 alone. In the top draws, survivors 11,
18 and 22 are those of release 1.2, and 98 (C0) or 99 is the replay
arbiter's rotation of mend-01.

Hand-off
--------

``make -j3 handoff`` ran beside the sign-off runs, from 18:48 to 19:47 (59
minutes), and ended with exit 0. It wrote 144 files (2.8 GB) for A0, B0,
B1 and C0 from the layouts above. Each level's written constraints, read
in a plain timer with the packet's netlist, SPEF and views, gave the
sign-off runs' worst slacks at the slow and fast corners (for example
``slack fle_top.func slow setup: 141.73 ps`` for A0 and ``100.27 ps`` for
C0). The top's views passed their checks::

    PASS top abstract fle_top.lef: pins, outline, notch and blocked layers as routed   (A0, B0, B1, C0)
    PASS top model model_a0_slow: 16 port groups within 5 ps of the flat top (largest 3.00 ps)
    PASS top model model_b0_slow: 16 port groups within 5 ps of the flat top (largest 3.00 ps)
    PASS top model model_b1_slow: 16 port groups within 5 ps of the flat top (largest 2.99 ps)
    PASS top model model_c0_slow: 16 port groups within 5 ps of the flat top (largest 2.93 ps)

``make -k check-top-model-bad check-top-abstract-bad`` then failed each of
its five bad inputs, as it must. The packet is not a release: no release
run was made, and the drops below stay open.

Drops
-----

Our routed drop runs after each top's sign-off run (``make top-ir-routed``
with the revision's suffix) and A0's flat run (``make top-ir-flat``), at
0.63 V:

====== ==================== ================= ===========================
rev.   feed points, VDD/VSS slice pins (flat) inside a slice (flat), worst
====== ==================== ================= ===========================
A0     2.46%, 2.48% (pass)  1.35%, 1.26%      0.58%, 0.57% (fails)
B0     2.50%, 2.52% (fails) not run           not run
B1     2.50%, 2.52% (fails) not run           not run
C0     2.59%, 2.61% (fails) not run           not run
====== ==================== ================= ===========================

Every figure is the one of mend-01, and the bad inputs of A0's two runs
failed as they must. ``top_drop_b0``, ``top_drop_c0`` and
``top_drop_flat`` stay in the pending list.

To see where the feed-point drop of B0 arises, the routed run was repeated
on B0 in a scratch copy of its script that scales the resistance of some
layers by 0.01, with everything else as above:

============================== ============ ============
layers nearly ideal            VDD          VSS
============================== ============ ============
none (the check)               2.50%        2.52%
M8 and M9                      2.24%        2.10%
M7                             2.16%        2.12%
M6                             2.02%        1.98%
M5                             0.63%        0.64%
V4 to V8 cuts                  2.26%        2.27%
============================== ============ ============

With M5 nearly ideal the worst place moves off the slices to a staging
memory of the top, and no other layer takes more than about 0.5% off. Most
of the feed-point drop at slice 3 therefore lies along the slice's own M5
pin straps, between the top's M6 landings and the middle of each strap,
where the check draws the slice's current. The flat run, in which every
cell of the slice draws its own current, reads the top's part at the slice
pins as 1.38% and 1.29% for B0 (mend-01). Each of M6 to M9 made nearly
ideal takes 0.3% to 0.5% off, so a stronger grid at the top could bring B0
under its share, but the largest part lies in M5 (the scaling took the
top's own M5 straps along, which carry little of it). Whether the check
should draw a slice's current at the landings instead, with the M5 straps
left to the slice's share, was not decided here, and the check was not
changed. The scratch script is not kept in the tree.

Not run
-------

* The flat drop runs of B0, B1 and C0, and the own checks of every
  revision but ``check-install-match``, were not repeated on this machine;
  their figures are mend-01's, from the same layouts and code.
* No release run was made, so mutant 31 still survives the release bar,
  which counts the locked bench alone.
* ``top_drop_b0``, ``top_drop_c0`` and ``top_drop_flat`` stay open.
