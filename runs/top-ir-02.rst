top-ir-02: static drop of the routed top at the feed points
===========================================================

The routed top of the release run (signoff-03) was fed only at the feed points
on its M9 straps, with every instance at its power on the workload, for A0 and
for B0 (``make top-ir-routed`` and ``make top-ir-routed-b0``). Both nets are
over the top's 2.5% share of the specification's 3% drop, in both revisions::

    power: 328.99 mW, of it 4 slices at 74.52 mW and the top's own cells and SRAMs at 30.90 mW; sign-off 328.99 mW
    drop VDD: 3.43% (21.6 mV of 0.63 V) at u_slice3, fle_slice, (379.5, 76.1)
    drop VDD at a cell of the top: 1.95% (12.3 mV) at PHY_EDGE_ROW_1142_2_Left_4502, TAPCELL_ASAP7_75t_L, (147.9, 309.7)
    feed VDD: 80 points, 522.2 mA in all against 522.2 mA drawn, mean 6.53 mA, worst 9.68 mA at (256.1, 60.0)
    drop VSS: 3.83% (24.2 mV of 0.63 V) at u_slice3, fle_slice, (379.3, 76.1)
    drop VSS at a cell of the top: 2.18% (13.7 mV) at FILLER_565_6662, DECAPx2_ASAP7_75t_L, (361.0, 153.9)
    feed VSS: 68 points, 522.2 mA in all against 522.2 mA drawn, mean 7.68 mA, worst 12.09 mA at (357.1, 80.0)
    Error: ir_routed.tcl, 263 drop above the top's share of 2.5%: VDD 3.43%, VSS 3.83%

Release 1.0 stands, because sign-off's own drop check feeds each net over the
whole of its M9 straps and passed at 1.80% and 1.70%. What fails is the
statement in the integration notes that a feed point every 40 um on each rail
is enough. The feed pitch is now 20 um, which keeps both revisions within the
share (Feed pitch, below).

Inputs and setup
----------------

* Layout: ``final.def`` of the top and the slice's LEF, from the release run.
  The B0 round touched no cell of the top, so both revisions have the same
  top DEF and differ only in power.
* Power: the sign-off power report per instance (TT, the workload run at the
  revision's period). Each staging SRAM counts its Liberty power plus the
  specification's 6 mW, and each slice is one block at the sum of its own
  report plus its SRAMs' specification figures, exactly as sign-off counts
  them. Every instance of the DEF has a line in the report and every line an
  instance. The totals equal sign-off's.
* Feed points: the lattice of the power-grid stage's analysis, written from
  the routed straps (80 VDD and 68 VSS points, 1.6 um, 40 um pitch, VSS
  offset by half a pitch).
* Resistance: the kit's wire values per square at each layer's minimum width,
  as sign-off sets them, with M8 and M9 at the flow's 8.4e-3 and 8.9e-3 per
  micron (0.336 and 0.356 ohm a square; sign-off takes 0.401).
* Supply: 0.63 V, the voltage of the feed points and of the timing corner.
  The TT power at 0.63 V gives 522 mA per rail, 11% more than the 470 mA it
  draws at 0.7 V. At SS the logic's switching power falls by about a fifth and
  its leakage (5.2 mW at TT) rises about sevenfold; with the specification's
  SRAM figures held, that is about 530 mA, so 0.63 V with TT power is close to
  the slow corner and not a bound.

========================= =============== =============== =============== ===============
figure                    A0 VDD          A0 VSS          B0 VDD          B0 VSS
========================= =============== =============== =============== ===============
power                     328.99 mW                       334.13 mW
current per rail          522.2 mA                        530.4 mA
worst drop                3.43%, 21.6 mV  3.83%, 24.2 mV  3.48%, 22.0 mV  3.89%, 24.5 mV
worst at a top cell       1.95%           2.18%           1.98%           2.22%
current per feed point    6.53 mA mean,   7.68 mA mean,   6.63 mA mean,   7.80 mA mean,
                          9.68 mA worst   12.09 mA worst  9.83 mA worst   12.28 mA worst
========================= =============== =============== =============== ===============

The worst drop of both nets is at slice 3, in the south row against the east
strip. The solver gives a slice one supply node, which it reports at the
slice's centre. Slice 3's straps end at the notch, so no VDD point lies above
y = 140 over it and no VSS point above y = 120, and its VSS points carry the
most current (12.1 mA at (357.1, 80.0)). The worst of the top's own cells is
a tap cell in the top row of the north channel at the die's north edge (VDD),
and a decap in the strip between slice 3 and the notch (VSS). The worst VDD
point is over slice 2.

Solver
------

The power-grid stage's analysis runs in the router. On this routed top, fed at
the same points with the same powers, the router's solver read 1.52% and
2.05%. Fed over the whole M9 straps at 0.7 V, as sign-off feeds it, it read
0.57% and 0.54% against sign-off's 1.80% and 1.70%, so it sees about a third
of sign-off's drop between M9 and the slice pins. It also builds a network of
0.43 million resistors where sign-off's solver builds 1.24 million. We did not
find which of the two models is nearer the silicon. The check therefore runs
the solver that sign-off runs, on the DEF, with the resistances set as sign-off
sets them. The solver's own percentage and the script's reading of its
voltage file agree on every run. With the kit's Liberty views loaded in that session the solver read
65% on VDD, so no Liberty is read, as no power is computed.

Comparison
----------

===================================================== ======== ======= ======= ===========
analysis                                              supply   VDD     VSS     run record
===================================================== ======== ======= ======= ===========
this run, A0, feed points                             0.63 V   3.43%   3.83%   top-ir-02
this run, B0, feed points                             0.63 V   3.48%   3.89%   top-ir-02
A0, feed points                                       0.70 V   2.78%   3.11%   top-ir-02
A0, feed points, M8 and M9 at sign-off's 0.401 ohm    0.63 V   3.58%   --      top-ir-02
A0, feed points, router's solver                      0.63 V   1.52%   2.05%   top-ir-02
A0, feed points every 30 um                           0.63 V   2.84%   2.69%   top-ir-02
A0, feed points every 20 um                           0.63 V   2.44%   2.46%   top-ir-02
sign-off, whole M9 straps (A0)                        0.70 V   1.80%   1.70%   signoff-03
router's solver, whole M9 straps (A0)                 0.70 V   0.57%   0.54%   top-ir-02
floorplan, slices and SRAMs only, router's solver     0.63 V   1.64%   2.21%   route-04
floorplan with the top's cells, earlier outline       0.63 V   2.34%   2.39%   top-ir-01
===================================================== ======== ======= ======= ===========

The rows other than the two make targets are one-off runs of a copy of the
script with that one setting changed. The row with sign-off's M8 and M9 is
sign-off's own drop script fed at the same points, and the router's rows ran
an earlier version of the script in the router, with every M9 node as a source
for the whole straps. The drop scales with the square of the
supply at equal power (3.43% at 0.63 V gives 2.78% at 0.7 V). The earlier
floorplan figures came from the router's solver and an allowance of 80.5 mW
per slice, and the 40 um pitch was chosen on them.

At 0.7 V the top alone takes 2.78% and 3.11%, and with the slice's own 0.36%
and 0.34% the rails reach 3.14% and 3.45%, over the specification's 3%. With
a feed point every 20 um on each rail the top stays within its share at
0.63 V, by 0.06 and 0.04 points, and every 30 um does not. M8 and M9 are at
the kit's widest straps already, and the grid is frozen for B0, so the remedy
lies with the chip's grid (feed points every 20 um or closer) or with a new
split of the 3% between the levels.

Feed pitch
----------

The chip's grid is not ours to change, but the density at which it must feed
the M9 straps is part of the hand-off. The same script was run at closer
pitches on both revisions, at 0.63 V and at 0.7 V, the supply at which sign-off
judges the drop with the same power:

========== ======== ========= ======= ======= ==================
pitch      supply   revision  VDD     VSS     points VDD / VSS
========== ======== ========= ======= ======= ==================
40 um      0.63 V   A0        3.43%   3.83%   80 / 68
40 um      0.70 V   A0        2.78%   3.11%   80 / 68
20 um      0.63 V   A0        2.44%   2.46%   297 / 288
20 um      0.63 V   B0        2.47%   2.50%   297 / 288
20 um      0.70 V   A0        1.97%   1.99%   297 / 288
20 um      0.70 V   B0        2.00%   2.02%   297 / 288
16 um      0.63 V   A0        2.31%   2.46%   471 / 460
16 um      0.63 V   B0        2.35%   2.50%   471 / 460
========== ======== ========= ======= ======= ==================

Closer than 20 um gains little: the worst node stays at slices 2 and 3, and the
rest of the drop is the spread through the top's M6 and M7 straps to the slice
pins, which a pitch does not change. The feed pitch is now 20 um in the IR
settings, the integration notes ask the chip for it, and the top's LEF has its
supply pins at those points. With it both make targets pass at 0.63 V, B0's VSS
at its share with no margin. The hand-off states the drop at both supplies.

Not covered
-----------

* Dynamic drop. EM, because the kit has no current limits.
* Power at the slow corner. The powers are sign-off's at TT, and the SRAMs'
  are the specification's figures, so the drop is an estimate.
* The slice's own drop, which the solver does not see below its pins. The
  slice as one node puts its current where the top's grid is strongest,
  which is what sign-off does.
* The cause of the difference between the two solvers.
* The 30 um pitch was run only on A0 at 0.63 V. The runs at other pitches and
  at 0.7 V used a copy of the script with that one setting changed.
