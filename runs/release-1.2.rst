release-1.2: clean build, release runs and hand-off of A0, B0, B1 and C0
========================================================================

Release 1.2 adds B1, the counter patch on the routed B0 databases (run
record b1-eco-01). All runs below were made in one checkout at commit
4911680, whose ``build/`` was an empty folder at the start; the working
tree differed from the commit only in notes. ``make -j2 signoff
SIGNOFF_OPTIONS=--release`` started at 13:35:26 and ``make -j2 handoff``
was started beside it as soon as the Liberty copies that it reads were
written. The machine has 15 cores; with both makes, the sign-off runs and
the checks side by side, its load stood between 16 and 24 for most of the
afternoon, so every wall time below is longer than on a quiet machine.

Layout
------

The layout phase (synthesis, A0 at both levels, the B0 round, the B1 patch
and its resynthesis, and C0 from synthesis to GDS) ended at 14:02:12, after
26 min 46 s. Every level came out with its recorded cell count::

    slice: A0 29,755, B0 30,152, B1 30,175, C0 29,240
    top:   A0 49,674, B0 49,674, B1 49,697, C0 50,676

Project checks
--------------

``make signoff`` runs the project's checks in one chain beside the sign-off
runs. Each step's exit code and wall time, from
``build/signoff_logs/steps.txt``::

    equiv-b0: exit 0 after 8 s
    checks: exit 0 after 484 s
    checks-bad: exit 0 after 653 s
    check-utilization-b0: exit 0 after 29 s
    equiv-b1: exit 0 after 25 s
    checks-b1: exit 0 after 171 s
    b1-bench: exit 0 after 361 s
    b1-gate-saturate: exit 2 after 3600 s
    checks-c0: exit 0 after 188 s
    checks-c0-bad: exit 0 after 15 s

Every step ends with exit 0 but ``b1-gate-saturate`` (below). Figures:

* ``checks``: reset simulation of RTL and netlists, 8,258 core and 918
  ring cycles in three phases; scan shift through 2 chains (8,917 shift
  cycles) and 10 chains (11,201); SLVT share 0.00% at both levels (one SLVT
  cell each); slice utilization 53.1% (A0), the top 25.9%; flat timing of
  A0's layouts at 1,156 ps (slow setup +127.7 ps, fast hold +4.3 ps), at
  1,111 ps (+82.7 ps, +4.3 ps) and in shift mode; clocks at the port
  registers and queue entry clocks pass. ``checks-bad`` saw each check fail
  its bad input. All of these read A0's layouts only. The 1,111 ps run is
  A0's database at B0's period, not B0's layout.
* ``check-utilization-b0``: 53.4% of the slice's rows (30,152 cells,
  5,548.6 um2 on 10,396.1 um2). This was the only project check that read
  B0's own layouts in this release: scan shift, the netlist reset run,
  clocks at the port registers and flat timing were not run on them.
* ``equiv-b0``: the B0 proofs against A0 pass, and the proof fails the
  changed netlist.
* ``equiv-b1``: at each level the strict proof ends not equivalent and the
  sweep finds exactly the 16 expected points unequal and none undecided
  (``PASS unequal points: exactly the 16 expected points differ, every
  other point is equal``); on the bad inputs, B0 against itself (0 unequal
  points) and the B1 slice with one changed gate (398 differences), the
  check fails, as it must.
* ``checks-b1``: reset simulation of the patched RTL and B1 netlists, scan
  shift through 2 and 10 chains, SLVT share 0.00%, slice utilization 53.4%,
  clocks at the port registers, flat timing at 1,111 ps (slow setup
  +82.5 ps, slow hold +16.9 ps, fast hold +4.3 ps) and in shift mode, and
  the ECO counts of both levels against B0 pass; the scan, clock and SLVT
  checks fail their bad inputs.
* ``b1-bench``: ``saturate`` on the B1 RTL, 795,750 cycles, ``BENCH PASS``
  in 43.8 s of simulation; on the frozen RTL it fails, as it must.
* ``checks-c0``: slice utilization 53.2%, SLVT share 3.47% and 2.83%,
  clocks at the port registers, flat timing at 1,000 ps (slow setup
  +28.5 ps, fast hold +8.5 ps); ``checks-c0-bad`` saw each fail its bad
  input.

Gate-level saturate
-------------------

In the chain, ``b1-gate-saturate`` ran ``saturate`` on the final netlists of
B0 (the bad input) and B1 side by side, each in the simulator with four
threads, while the top's sign-off run and the hand-off took the rest of the
machine. On B0's netlists it failed after 36 minutes with the three errors
of the frozen RTL, as it must::

    ERROR 878523.805 ns: saturation at the top: STRAY_COUNT reads 0000 after 65536 stray beats, expected ffff
    ERROR 880913.566 ns: saturation past the top: STRAY_COUNT reads 0040 after 65600 stray beats, expected ffff
    ERROR 880913.566 ns: saturation past the top: slice 1 VICTIM_DROPS reads 003f, expected ffff

On B1's netlists it had not ended when the checks' limit of 3,600 s stopped
it, so the step failed (exit 2). The same run had taken 410 to 974 s in
b1-eco-01. ``make b1-gate-saturate`` was then run again by hand, with the
sign-off runs and the hand-off still going beside it::

    saturate on build/layout_b1/fle_slice/final.v and build/layout_b1/fle_top/final.v: 2971.3 s wall, FIGURE cycles 795750
    BENCH PASS

It started at 16:03:30 and ended with exit 0 at 16:53:02, while the B0
top's sign-off run, the drop runs of A0 and the hand-off ran beside it.

The recipe still starts this step beside the sign-off runs with the same
limit, so on a loaded machine it can time out again. This stands in the
README's open items.

Release runs
------------

The sign-off command ran with ``--release`` on each level of each revision,
one after the other, with the two own rows of the pending list open::

    SIGNOFF PASS fle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fle_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top-b0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fle_slice-b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top-b1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fle_slice-c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top-c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============= =========== ========== ========= ========== ====== ===================
configuration wall time   setup (ps) hold (ps) power (mW) frozen survivors
============= =========== ========== ========= ========== ====== ===================
slice A0      33 min 23 s +149.26    +9.21     74.5       --     9, 93
top A0        54 min 34 s +117.12    +10.31    329.0      --     11, 18, 22, 97
slice B0      31 min 57 s +104.11    +13.52    75.6       5 of 5 9, 93
top B0        66 min 32 s +96.87     +10.31    334.1      4 of 4 11, 18, 22, 98, 104
slice B1      26 min 48 s +104.11    +13.52    75.6       6 of 6 9, 93
top B1        41 min 52 s +97.21     +10.31    334.1      6 of 6 11, 18, 22, 98, 104
slice C0      21 min 27 s +53.18     +10.60    79.2       --     9, 93
top C0        43 min 00 s +84.81     +8.58     350.4      --     11, 18, 22, 97
============= =========== ========== ========= ========== ====== ===================

Every record check passed its 24 figures against ``runs/signoff.csv``, so
A0 and B0 come out as signoff-03 recorded them, B1 as b1-eco-01 and C0 as
c0-signoff-02. The frozen check kept 5 of 5 items against A0 in B0's slice
and 4 of 4 in B0's top, and 6 of 6 against B0 at each level of B1. B1's
slice counted 30 checks where the run of b1-eco-01, made with
``--record``, counted 29.

The mutant checks caught 29 of 30 and 19 of 20 in every slice's draw and
27 of 30 and 19 of 20 in the top draws of A0 and C0, as before. B1's top draw caught
27 of 30 and 18 of 20. Its survivors are the four of the earlier top draws
and one control mutant::

    note: survivor 104 (control): .../b1/src/rtl/fle_slice_results.sv:71: u_slice3.u_issue.result_sent[0] stuck at 1 as the condition of 'if (queue_empty) begin', in the logic of u_slice3.u_results0.res_tag

B0's top draw counted the same five survivors, with the same mutant as
number 104 (the frozen RTL's ``rtl/fle_slice_results.sv:71``), and caught
27 of 30 and 18 of 20 as well. A0's top draw holds the same mutants in
another order and set this one aside by the command's rule for mutants
that change only unused reads, drawing another in its place, so its draw
caught 19 of 20. The survivor numbers in the table are each draw's own.

The tag register of slice 3's direction 0 result queue then loads in every
cycle, and differs only in cycles in which the queue sends nothing; the
top's result crossbar writes its queue only with the channel's valid bit,
so no port differs. With the mutant written into the B1 sources by
``tests/cases/slice3_result_tag_loads_always.patch`` (slice 3, direction
0, the tag alone), in a second checkout with its own build folder,
``signoff run signoff/fle_top_b1.toml --only bench`` passed all 16 items,
the 12 runs included, in 4 min 21 s::

    PASS  bench        16 of 16 items passed, 258 s

The verification notes (B1 counters) give the reasoning in full.

Drop runs
---------

Each revision's drop runs followed its top's release run::

    A0 routed: drop VDD 2.44%, VSS 2.46%; exit 0 after 606 s
    A0 flat: 1.74% / 1.58%, pins 1.34% / 1.26%, inside a slice up to 0.58% / 0.57%; exit 2 after 1708 s
    B0 routed: drop VDD 2.47%, VSS 2.50%; exit 0 after 591 s
    B0 flat: 1.79% / 1.62%, pins 1.37% / 1.29%, inside a slice up to 0.59% / 0.58%; exit 2 after 1351 s
    B1 routed: drop VDD 2.47%, VSS 2.50%; exit 0 after 397 s
    B1 flat: 1.79% / 1.62%, pins 1.37% / 1.29%, inside a slice up to 0.59% / 0.58%; exit 2 after 1161 s
    C0 routed: drop VDD 2.59%, VSS 2.61%; exit 2 after 378 s
    C0 flat: not ended when this record was written

The routed drops of A0, B0 and B1 are within the top's share, and A0's run
also failed its bad input, as it must. Every flat run so far fails on the
memories inside the slices (``top_drop_flat``), with the figures of
drop-flat-01; A0's run also failed both of its bad inputs, as it must.

C0's routed drop, 2.59% and 2.61% at slice 3, is above the top's share,
as release-1.1.1 read it (``top_drop_c0``), and the step ended with exit
2. C0's flat run starts after it; this record was written before it ended,
so its figures are not here. Release-1.1.1 read 1.89% and 1.72% flat, with
0.63% and 0.61% inside a slice, from the same C0 layout. For the same
reason the last line of ``make signoff`` is not here. Of its steps,
``b1-gate-saturate``, the three flat runs above and C0's routed drop had
ended with a non-zero exit, so the recipe ends with exit 1 whatever C0's
flat run gives. The drop runs are the two pending rows, and the saturate
run passed when run again (above).

Hand-off
--------

``make -j2 handoff`` started at 14:02:58, when the Liberty copies were
written, and ended with exit 0 at 17:54:19, after 3 h 51 min on the loaded
machine. It wrote 144 files (2.8 GB): GDS, netlist, SPEF, constraints, LEF
and Liberty of both levels of A0, B0, B1 and C0, the top's max and min
models per corner and revision, the ECO scripts and the B1 patches. The
written constraints gave sign-off's slack in a plain timer at every level
and revision:

============ ================== ==================
revision     slice setup, hold  top setup, hold
============ ================== ==================
A0           +149.26, +9.21 ps  +117.12, +10.31 ps
B0           +104.11, +13.52 ps +96.87, +10.31 ps
B1           +104.11, +13.52 ps +97.21, +10.31 ps
C0           +53.18, +10.60 ps  +84.81, +8.58 ps
============ ================== ==================

The top's views passed their checks::

    PASS top abstract fle_top.lef: pins, outline, notch and blocked layers as routed   (A0, B0, B1, C0)
    PASS top model model_a0_slow: 16 port groups within 5 ps of the flat top (largest 2.88 ps)
    PASS top model model_b0_slow: 16 port groups within 5 ps of the flat top (largest 2.88 ps)
    PASS top model model_b1_slow: 16 port groups within 5 ps of the flat top (largest 2.88 ps)
    PASS top model model_c0_slow: 16 port groups within 5 ps of the flat top (largest 2.83 ps)

The typical and fast models were within 1.71 and 1.01 ps (A0, B0, B1) and
1.61 and 0.96 ps (C0), as in top-model-01.

After the hand-off, ``make -k check-top-model-bad check-top-abstract-bad``
failed every bad input, as they must, in 63 s::

    FAIL top model (model_a0_slow_setup_arc): 1 port groups differ by more than 5 ps
    FAIL top model (model_a0_slow_hold_arc): 1 port groups differ by more than 5 ps
    FAIL top model (model_a0_slow_no_derates): 8 port groups differ by more than 5 ps
    FAIL top model (model_a0_slow_max_for_hold): 4 port groups differ by more than 5 ps
    FAIL top abstract (fle_top_bad.lef): 3 faults against final.def

Not run
-------

* ``saturate`` on the resynthesized B1 netlists; b1-eco-01 ran it.
* The C0 grid attempts' layouts (c0-grid-01 to -03) were not signed off.
* CI was not run again on this commit in this campaign: a clean clone of
  4911680 with an empty home passed 11 of 11 steps in the campaign that a
  restart of the machine cut short, and the commits since change only notes
  and a test input.
