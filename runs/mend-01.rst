mend-01: fetch unit, status crossing and REFUSED crossing mended; every revision laid out and signed off again
==============================================================================================================

The RTL was mended at commit ab05eac: the fetch unit takes an ID's read data
only after that ID's read address handshake, the status crossing follows its
core through a core reset, and the ring takes REFUSED one cycle after it
sees the commit acknowledge (specification and crossing notes). Commit
3c96182 let ``make signoff`` run the project's checks on B0's own layouts.
Each fault below has a test that failed before the mend and passes after it.

The runs were made in two sessions on two machines of the same kind (15
cores). The first machine was replaced while its sign-off chain ran; its
logs went with it, and only the rows that its recorded runs wrote into
``runs/signoff.csv`` were kept. The second started from an empty
``build/`` at commit f3155e8 and built every revision again from the
committed files.

Tests before and after the mend
-------------------------------

* Fault 1, stray read beats before the read address handshake: the locked
  bench's run ``buckets``. On the RTL before the mend (commit 1de4fde with
  the new locked bench, in a scratch clone), the sign-off command's bench
  check ran 14 of 16 items; ``buckets`` failed with::

      port 0 tag 0707 ... got FILLED handle 5a5d5d ... expected 000707

  After the mend: 16 of 16 (``signoff run --only bench``, 190 s).
* Fault 2, core status and counters during a core reset: the locked
  bench's run ``core_reset``. Before the mend it failed in the same run with
  ``CORE_STATUS reads 111 40 ring cycles into a core reset``; after it, it
  passes. The own bench ``tests/bench/fle_commit_status_tb.sv`` (``make
  check-commit-status``) reads REFUSED, CONFIGURED and the committed set
  across commits and resets on the mended RTL; on the bad input
  ``tests/cases/refused_reg_stuck_high.patch`` it fails with 8 errors.
* Fault 3, REFUSED through the acknowledge's synchronizer: the crossing
  check with a true waiver. With the refused flop taken off the list of
  handshake levels, the crossing check of A0's top on the layout of the
  RTL before the mend failed 2 of its 11 items (an unlisted crossing
  ``u_config.refused`` to ``u_commit_ring_sync.stage1[1]``, and a qualified
  crossing that matched none). On the mended layout it passes 11 of 11, as
  it does in every top sign-off run below.
* Fault 4, B0's own checks: ``make checks-b0`` did not exist before commit
  3c96182. It now runs on B0's layouts (below).

Layout
------

Both sessions built the same figures. The second session's build (``make
-j2 signoff SIGNOFF_REVISIONS="b0 b1 c0"``, which builds A0 first, then
B0, B1 and C0) ended the flow with these worst slacks, setup and hold::

    A0 slice at 1,111 ps    +94.7 ps   +10.5 ps   29,824 cells
    A0 top at 1,111 ps      +118.2 ps  +11.0 ps   50,203 cells
    C0 slice at 1,000 ps    +6.0 ps    +10.4 ps   29,255 cells
    C0 top at 1,000 ps      +95.0 ps   +4.3 ps    49,642 cells

The B0 round found both levels inside their margins and touched no cell::

    eco start: setup 94.7 ps, hold 10.5 ps
    eco cells: 0 added, 0 resized, 0 moved, 0 removed of 29824 (0.00%)
    eco end: setup 94.7 ps, hold 10.5 ps, margins met

so B0's databases are A0's, timed at 1,111 ps. The B1 patch added 23 cells
at each level (23 of 29,824 and of 50,203, ``make checks-b1``).

C0's first layout on the mended RTL stopped in global routing (GRT-0116:
668 nets against 651 tracks at the mouth of lane 1). Commit 4e38656 places
each way's handle logic of C0's slice below the channel (``doc/c0.rst``);
A0's placed slice is byte for byte the same with the setting off.

Own checks
----------

From ``build/signoff_logs_bc/steps.txt`` of the second session, and
``make -k checks checks-bad`` run beside it for A0:

=============== ======= ===============================================================
step            exit    figures
=============== ======= ===============================================================
checks (A0)     0       reset and scan as B0; SLVT 0.01%, 0.00%; utilization 53.5%, clocks, queue
                        entry clocks; flat timing at 1,156 ps: slow setup +139.7 ps,
                        fast hold +10.5 ps, and in shift mode
checks-bad (A0) 0       each check fails its bad input (11 of 11)
equiv-b0        0       the B0 proofs pass, and fail the changed netlist
checks-b0       0       reset 8,258 core and 918 ring cycles; scan 2 chains (8,917
                        shift cycles) and 10 chains (11,208); SLVT 0.01%, 0.00%;
                        utilization 53.5%, 26.1%; clocks; flat timing at 1,111 ps:
                        slow setup +94.7 ps, slow hold +28.8 ps, fast hold +10.5 ps,
                        and in shift mode; bad inputs fail
equiv-b1        0       exactly the 16 expected points differ at each level; bad
                        inputs fail
checks-b1       0       as B0, utilization 53.6%, ECO counts 23 of 29,824 (0.08%)
                        and 23 of 50,203 (0.05%)
b1-bench        0       ``saturate`` 795,750 cycles, BENCH PASS in 47.5 s; fails on
                        the frozen RTL
b1-gate-sat.    0       B1 netlists 1,109.6 s, BENCH PASS; B0's netlists fail
checks-c0       0       reset, scan as above; SLVT 4.03%, 2.92%; utilization
                        53.2%, 26.0%; clocks; flat timing at 1,000 ps: slow setup
                        +6.0 ps, slow hold +17.2 ps, fast hold +4.3 ps
checks-c0-bad   0       each check fails its bad input
=============== ======= ===============================================================

Sign-off
--------

Each run with ``--record``. A0's two runs were made in the
first session at commit 0096288 on layouts built at 3c96182, which the
second session's build repeats figure for figure; their logs were lost
with the machine, and their figures stand as they wrote them into
``runs/signoff.csv``. A0's top ran before commit 19af8f6 added the own
bench to the top's configuration; its bench, coverage and mutant checks
were then run again with it (``signoff run --only bench,coverage,mutants``):
16 of 16, 99.2% of lines and 98.6% of branches, 27 of 30 and 19 of 20.
Every other run below is the second session's, at commit f3155e8.

========== ============== ====== ========== ========= ========== ====== ===============
config.    result         wall   setup (ps) hold (ps) power (mW) frozen survivors
========== ============== ====== ========== ========= ========== ====== ===============
slice A0   PASS, 28       --     +159.44    +10.47    75.2       --     --
top A0     PASS, 29       52 min +141.73    +8.88     331.9      --     11, 18, 22, 96,
                                                                        98
slice B0   PASS, 29       21 min +114.44    +10.47    76.4       4 of 4 9, 93
top B0     PASS, 30       34 min +121.48    +8.88     337.1      4 of 4 11, 18, 22, 98
slice B1   PASS, 29       19 min +114.44    +10.47    76.4       6 of 6 31, 93
top B1     PASS, 30       41 min +121.48    +8.88     337.1      6 of 6 11, 18, 22, 99
slice C0   PASS, 28       21 min +30.14     +10.02    79.1       --     31, 93
top C0     PASS, 29       33 min +100.27    +5.20     349.8      --     11, 18, 22, 98
========== ============== ====== ========== ========= ========== ====== ===============

"PASS, n" is SIGNOFF PASS with n checks passed. A0's slice figures other
than setup, hold and power were not kept. In A0's top run survivor 96
(``u_config.refused_reg`` stuck at 1) survived the locked bench alone; the
own bench catches it, and with it the top's draw caught 19 of 20. The
survivors 11, 18 and 22 are those of release 1.2. Survivor 98 (B0, and 99
in B1's draw: ``u_slice0.u_replay.u_arbiter.advance`` stuck at 1) changes
the replay arbiter's rotation only, an order that the interface leaves
free; this was read from the mutant's line and not tested. B1's slice
draw, from the patched RTL, holds survivor 31: ``u_install.s2_match[1]``
stuck at 1 in ``~s2_match`` of ``matched_slot = s2_match & (~s2_match +
1'b1)``. By reading the expression, the mutant loses a match in slot 2 or
3 (way 1) when that slot alone matches; the bench passes with it, so no
test installs a fetched record whose key way 1 already holds. No test was
added for it in this run.

Drops
-----

Our drop runs after each top's sign-off run (``make top-ir-routed`` and
``top-ir-flat`` with the revision's suffix), at 0.63 V:

====== ==================== ================= ===========================
rev.   feed points, VDD/VSS slice pins (flat) inside a slice (flat), worst
====== ==================== ================= ===========================
A0     2.46%, 2.48% (pass)  1.35%, 1.26%      0.58%, 0.57% (fails)
B0     2.50%, 2.52% (fails) 1.38%, 1.29%      0.59%, 0.58% (fails)
B1     2.50%, 2.52% (fails) 1.38%, 1.29%      0.59%, 0.58% (fails)
C0     2.59%, 2.61% (fails) 1.46%, 1.37%      0.63%, 0.61% (fails)
====== ==================== ================= ===========================

A0's row is the first session's. The mended RTL raised the top's power at
1,111 ps from 334.1 to 337.1 mW, and B0's and B1's VSS drop at the feed
points from 2.50% to 2.52%, over the top's 2.5% share: a new row,
``top_drop_b0``, stands in the pending list. The flat rows fail as before
(``top_drop_flat``).

Open after this run
-------------------

* ``top_drop_b0`` (new), ``top_drop_c0`` and ``top_drop_flat`` in the
  pending list: no revision is signed off in the specification's sense,
  though the sign-off command passes on all eight configurations.
* A0's sign-off runs and drop runs were not repeated on the second
  machine; their logs are lost.
* C0's flow setup margin is +6.0 ps (flat, slow corner); sign-off reads
  +30.1 ps at the slice.
* Survivor 31 of the slice draws of B1 and C0 has no test yet.
* The hand-off packet and tag v1.2 hold the RTL before the mend; neither
  was rebuilt.
