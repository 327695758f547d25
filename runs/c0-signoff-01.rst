c0-signoff-01: the C0 configurations on the c0-attempt-01 layouts
=================================================================

The sign-off command ran with ``--only`` on the layouts of c0-attempt-01
(the top with the released pins), through ``signoff/fle_slice_c0.toml`` and
``signoff/fle_top_c0.toml`` at 1000 ps, each group of checks into its own
``--out`` folder under ``build/``. No whole run was made, because it is
kept for ``make signoff``, so this record signs nothing off.

Verdicts
--------

========================================= ================== ==================
checks                                    slice              top
========================================= ================== ==================
slack, electrical                         pass               pass
placement, macros, grid, routing          pass               pass
antenna                                   not applicable     not applicable
clocks, corners, parasitics               pass               pass
sdc, constrained, exceptions              pass               pass
power, ir                                 pass               pass
goals                                     pass (die area)    pass, in two runs
size                                      pass               pass
drc, lvs                                  pass               pass
structure, equiv, rtl, crossings          pass               pass
========================================= ================== ==================

Not run: lock, design, bench at the slice, coverage, mutants, gatesim,
rebuilt, levels, faults and record. The RTL and testbench are A0's, whose
function checks passed in signoff-03. ``frozen`` does not apply, because
C0 is no ECO.

Figures
-------

================================ ================ ================ ================
figure                           slice            top              B0 (signoff-03)
================================ ================ ================ ================
period (ns)                      1.000            1.000            1.111
setup slack at SS (ps)           +53.2            +84.8            +104.1, +96.9
hold slack at FF (ps)            +10.6            +8.6             +13.5, +10.3
clock skew (ps)                  32.0             32.0
port register skew at SS (ps)    9.7              15.5
clock slew at TT (ps)            38.6             36.9
power, workload at TT (mW)       79.2             33.6 own         75.6, 334.1
static drop, worst rail          0.39%            0.84% own        0.37%, 1.83%
die area (um2)                   21,549           150,258          21,549, 150,258
cells placed                     29,240           50,676           30,152, 49,674
cells synthesized                24,750           32,716           24,902, 32,595
router violations                0                0                0, 0
================================ ================ ================ ================

The die area goals pass at both levels against the specification's 21,830
and 152,000 um2, and the synthesized cells lie under the ceilings of 56,000
and 34,000. At the top the die area was judged in the layout run and the
bench goals in a run of ``bench`` and ``goals``, which passed all 16 runs
of the testbench on the RTL with 1.997 lookups per cycle (1.95 or more) and
a hit latency of 10 cycles (12 or fewer). Each of these runs failed the goal
whose figure it had not measured.

The top's power and drop runs count no power in the slices. The release
runs took each slice's power from the slice's own whole run, which the
``levels`` check finds under ``build/signoff``. With ``--only`` the slices
counted nothing, also when a copied configuration named the slice run's
report in the slice's ``[[macro]]`` (``build/probe/``, not kept): 33.6 mW
and 0.84% both times, which is the top's own logic and its staging
memories. Scaled from the release's A0 drop (1.80% at 329.0 mW) by the C0
total of about 350 mW (the top's 33.6 mW and four slices of 79.2 mW), the
top's drop would be about 1.9%, within its 2.5%. That is an estimate. The
figure at full power comes only from a whole run of both levels, as in
``make signoff``.

The first layout of the top, with the pins that ``place_pins`` chose, gave
+100.7 ps of setup, in the fetch unit, and +7.1 ps of hold. With the
released pins the worst setup path runs from the result port ``rs1_ready``
to the result crossbar's valid register, at +84.8 ps.

Own checks
----------

``make checks-c0`` passed on these layouts: reset simulation of both
netlists (8,258 core and 918 ring cycles), scan shift through the 2 chains
of the slice and the 10 of the top, SLVT share (3.47% and 2.83%),
utilization (53.2% of the slice's rows), clocks at the port registers and
flat timing at 1000 ps (setup +28.5 ps, hold +8.5 ps at the fast corner) and
in shift mode. ``make checks-c0-bad`` saw each of the scan, SLVT,
utilization, clock and flat timing checks fail its bad input. The floorplan
check (``make c0-check-floorplan``) passed on both placed levels.

``make handoff-packet`` built the C0 part of the hand-off, whose written
constraints give the slice's sign-off setup slack (+53.18 ps) in a plain
timer.

Rebuild
-------

``make layout-c0`` with ``C0_DIR`` and ``C0_SYNTH_DIR`` pointing at empty
scratch folders, on commit f925d4a, synthesized both levels and laid them
out again in 12.5 minutes. Both netlists, the slice's slow view and both
final DEF files equal those judged here byte for byte, so the top built
here with the pin plan is the one that make builds.
