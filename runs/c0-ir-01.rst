c0-ir-01: where the C0 top's drop at the feed points comes from
================================================================

``make top-ir-routed-c0`` fails on the C0 top: fed only at the 20 um feed
points, it reads 2.59% on VDD and 2.61% on VSS at slice 3, against the top's
2.5% share (c0-signoff-02). The run record top-ir-02 had put the rest of the
drop in the top's M6 and M7 straps to the slice pins, which would call for a
new top grid over the slices. These runs test that before any layout run.

Inputs and setup
----------------

* Layout: the C0 top's ``final.def`` and the C0 slice's LEF of c0-signoff-02,
  and for the comparison the A0 and B0 tops of release-1.0.1 (signoff-03).
* Power: each revision's sign-off power reports, as the make target reads
  them (350.37 mW for C0).
* Script: a copy of ``flow/top/ir_routed.tcl`` with two changes, each used
  alone: the resistance of named layers multiplied by a factor, and the slice
  LEF replaced by a copy in which each full-height M5 strap of the VDD and VSS
  pins is cut into equal pieces (74 straps, 27 or 54 pieces each). Neither is
  a make target, and the project's check was not changed. The copy ends with
  a message in place of the error, so that each run writes its figures.

Layer by layer
--------------

Each row scales one group of layers to a hundredth of its resistance, on the
C0 top at 0.63 V:

================================== ========= ========= ==========================
resistance at 1%                   VDD       VSS       worst node
================================== ========= ========= ==========================
none (the make target's figure)    2.59%     2.61%     u_slice3
M5                                 0.86%     1.05%     a clock buffer of the top
M6                                 2.10%     2.05%     u_slice3
M7                                 2.24%     2.20%     u_slice3
M8 and M9                          2.32%     2.18%     u_slice3, u_slice2
V5 to V8                           2.34%     2.35%     u_slice3
================================== ========= ========= ==========================

M5 carries most of the drop at the slice node, and in the slice M5 is the
slice's own pin straps (0.12 um wide, full height), not the top's grid.

How the solver draws a slice's current
--------------------------------------

The solver's current file shows where the slice's current leaves M5. Inside
slice 3, the largest currents on M5 (1.4 to 1.6 mA) sit on the piece of each
pin strap that starts at y = 76.14 um, the middle of the slice: the solver
draws the whole current of the slice at one node in the middle of each of its
pin straps. It reaches those nodes over the top's M6 straps and the vias and
M5 pieces next to them, so that the M5 pieces within 10 um of the middle
carry 0.39 mA on average, and those 10 to 50 um away 0.005 to 0.035 mA.
The slice's cells draw their current all along the straps, through the
slice's own grid, whose drop the slice's sign-off run judges from its pins
(0.39% and 0.37% for C0, c0-signoff-02).

With each strap cut into pieces, the solver draws the current at the middle
of each piece, so evenly along the strap, and an M5 piece of slice 3 carries
0.04 to 0.07 mA on average at every distance from the middle:

============================= ======== ================= ================= ===================
run                           pieces   worst VDD         worst VSS         slice pins VDD, VSS
============================= ======== ================= ================= ===================
C0, as the make target        1        2.59% (slice 3)   2.61% (slice 3)   2.59%, 2.61%
C0                            27       1.01% (top cell)  1.18% (top cell)  0.36%, 0.39%
C0                            54       0.98% (top cell)  1.15% (top cell)  0.29%, 0.34%
A0, as the make target        1        2.44% (slice 3)   2.46% (slice 3)   2.44%, 2.46%
A0                            27       0.83% (SRAM)      0.85% (SRAM)      0.34%, 0.37%
B0                            27       0.84% (SRAM)      0.86% (SRAM)      0.34%, 0.37%
============================= ======== ================= ================= ===================

The slice pins column gives the solver's voltage for each slice's supply pin
(the worst of the four slices). From 27 to 54 pieces the worst node moves by
0.03 points and the slice pins by 0.07 points or less, so 27 pieces are fine
enough for the finding. The worst node is then a
clock buffer of the C0 top at (314.7, 145.0), beside slice 3, and in A0 and
B0 a staging SRAM, whose current the solver still draws at its pins' middle.

Finding
-------

The top's grid over the slices is not what fails the feed-point check. The
check's figure is the solver's model of a hardened block's draw: all of the
slice's current at the middle of its own M5 straps. Drawn evenly along the
straps, the C0 top drops 0.98% and 1.15% at 0.63 V at its worst cell and
0.3% to 0.4% at the slice pins, within the top's 2.5% share, and A0 and B0 drop
about 0.85%. No new top grid is laid out for C0 on these figures.

What stands
-----------

* ``make top-ir-routed-c0`` is unchanged and still fails on C0. It stays a
  listed miss: the check was written with the solver's draw, and a second
  model was run only here, as a one-off copy of the script.
* Neither model is known to be nearer the silicon. The pieces draw evenly
  along every strap, while the slice's cells draw where they stand (the band,
  the memories); the slice's own run judges that part from its pins.
* A check with the slice's current per pin strap, taken from the slice's own
  drop run, and a bad input that fails it, would replace the estimate; it is
  not written.
* The staging SRAMs are still drawn at their pins' middle in every row.
