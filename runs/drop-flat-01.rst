drop-flat-01: static drop of the flat top, every slice cell at its own current
==============================================================================

The feed-point check draws the whole current of a slice at one node in the
middle of each of its M5 pin straps, and most of its figure is that current
crowding in the straps (c0-ir-01). These runs take the slice's model out of
the question. The routed top is laid out flat with the slices' own routed
cells, memories and grid in place of the four slice instances, every cell at
its own sign-off power, fed at the same 20 um feed points
(``make top-ir-flat``, ``-b0`` and ``-c0``). The C0 top drops 1.89% on VDD
and 1.72% on VSS at its worst cell, within the specification's 3% per rail,
and at most 1.46% at the slice pins, within the top's 2.5%. The targets fail
on every revision, because the slices' memories drop 0.53% to 0.63% below
the landing nearest to them, over the slice's 0.5% at 0.63 V::

    power: 350.37 mW, of it 4 slices at 79.18 mW and the top's own cells and SRAMs at 33.64 mW; sign-off 350.37 mW
    flat VDD: 1.89% (11.9 mV of 0.63 V) at u_slice0/u_park.u_rows.u_ram, fakeram7_64x28, (108.5150, 305.5200), limit 3.0%
    pins VDD: 1.46% (9.2 mV) at u_slice0, drop_probe_VDD_337, (108.0360, 304.3770), limit 2.5%
    inside VDD u_slice1: 0.63% at u_slice1/u_park.u_rows.u_ram, fakeram7_64x28, (196.9090, 305.5200), from drop_probe_VDD_1709 at 1.18%, (197.3880, 304.3770), limit 0.5%
    top VDD: 0.93% (5.9 mV) at clkbuf_leaf_13_core_clk, BUFx12f_ASAP7_75t_L, (314.6580, 144.9900), limit 2.5%
    flat VSS: 1.72% (10.9 mV of 0.63 V) at u_slice3/u_park.u_rows.u_ram, fakeram7_64x28, (354.5350, 145.2960), limit 3.0%
    pins VSS: 1.37% (8.6 mV) at u_slice3, drop_probe_VSS_7789, (354.8220, 147.3930), limit 2.5%

The feed-point check is unchanged and keeps its result (it fails for C0).

Inputs and setup
----------------

* Layouts: ``final.def`` of the top and of the slice of release 1.1, for A0,
  B0 and C0.
* Power: each revision's sign-off power reports per instance, the slice's
  report for each of the four slice instances and the top's for its own
  cells, with the specification's figure added per SRAM. The totals equal
  sign-off's (328.99, 334.13 and 350.37 mW).
* Flat view: 168,009 instances of the top (169,340 in C0) and four slices of
  77,312 (77,638 in B0, 76,380 in C0), 474,860 to 478,561 instances in all.
  Fill, decap and tap cells are counted, at their lines' zero power. Signal
  nets and pins are left out.
* Feed points, layer resistances, supply (0.63 V) and solver: as in the
  feed-point check, with four threads.

Method
------

``flow/top/flat_def.tcl`` writes the flat DEF. Each slice component is placed
with the slice instance's location and orientation applied (slices 0 and 2
are flipped, FN) under the name ``u_sliceN/...``, and the slice's VDD and VSS
wiring and vias are transformed the same way and added to the top's special
nets. The slice's vias are checked to be symmetric under the flip. The grids
then join by geometry: the top's V5 vias inside a slice land on the slice's
M5 straps. Every landing is checked to sit on a strap of its own net (1,036
per net in slices 0 and 1 and 999 in slices 2 and 3, on 37 straps per net),
and the solver reports every shape of both nets as connected.

The pin figure is read by probes. A probe is a block without power whose one
supply pin is a 24 nm square on M5, and one is placed at the centre of each
landing via. The solver writes a voltage for every instance pin, so each
probe gives the voltage of the M5 node under the via. A one-off copy of the
script checked this on A0: probes with their pin on M9 at 20 feed points
read exactly 0.630000 V, and twins with their pin on M6 at the 1,036 VDD
landings of slice 0 read 0.08 mV above the M5 probes on average (at most
0.87 mV), which is the drop across the V5 cuts. The solver's voltage file
names M1 as the layer of every line, so that column is not read.

The figures per rail are:

* flat: the worst drop of any cell, against 3% (the sum of the two levels'
  locked shares);
* pins: the worst probe of each slice, against the top's 2.5%;
* inside: for each slice cell, its drop less that of the probe nearest to it
  (searched in 5 um bins), the worst of each slice, against the slice's
  0.5%;
* top: the worst of the top's own cells and SRAMs, against 2.5%.

A missing voltage, a landing off the straps or a slice without a landing
stops the run.

Results
-------

Drop in percent of 0.63 V, VDD / VSS. The strap-piece figures of c0-ir-01 are
the worst node of the whole top with the slice still a block (27 pieces for A0
and B0, 54 for C0).

================ ============= ============= ============= ============= ============= =============
revision         feed points   strap pieces  flat, worst   flat, slice   flat, top     flat, inside
                 (make target) (c0-ir-01)    cell          pins          cells         a slice
================ ============= ============= ============= ============= ============= =============
limit            2.5           --            3.0           2.5           2.5           0.5
A0               2.44 / 2.46   0.83 / 0.85   1.74 / 1.58   1.34 / 1.26   0.83 / 0.85   0.58 / 0.57
B0               2.47 / 2.50   0.84 / 0.86   1.79 / 1.62   1.37 / 1.29   0.84 / 0.86   0.59 / 0.58
C0               2.59 / 2.61   0.98 / 1.15   1.89 / 1.72   1.46 / 1.37   0.93 / 1.11   0.63 / 0.61
================ ============= ============= ============= ============= ============= =============

The worst cell of each rail is a park memory (fakeram7_64x28) of slice 0 or
slice 3, and the worst landing lies beside it. The worst of the top's own
cells is the staging memory ``u_fetch.u_staging1.u_ram`` in A0 and B0, with
the same figures as the strap pieces gave, and the clock buffer
``clkbuf_leaf_13_core_clk`` beside slice 3 in C0, as in c0-ir-01.

Inside the slices, the worst figure belongs to a memory in every slice, a
handle memory (fakeram7_256x32) or the park memory. A one-off reading of the
same voltage files by kind of cell gives:

================ ===================== ===================== =====================
revision         memories, inside      standard cells,       standard cells,
                                       inside                flat worst
================ ===================== ===================== =====================
A0               0.58 / 0.57           0.43 / 0.38           1.03 / 1.01
B0               0.59 / 0.58           0.44 / 0.38           1.05 / 1.03
C0               0.63 / 0.61           0.46 / 0.40           1.11 / 1.08
================ ===================== ===================== =====================

The solver draws a memory's current at the middle of each of its pin shapes,
as it drew a slice's, so the memories carry the same kind of crowding in
their M4 pins. The slice's own sign-off draws them the same
way, fed over the whole of its straps at 0.7 V, and reads 0.34% to 0.39%.
At 0.7 V the same power draws a tenth less current and the percentage
falls by about a fifth, which would put the memories at 0.43% to 0.51%. That
is an estimate, and no flat run at 0.7 V was made.

Finding
-------

* With the slice's current drawn where its cells stand, the top is well
  within the specification's 3% per rail on every revision (C0 1.89% and
  1.72%), and the slice pins are within the top's 2.5% share (C0 at most
  1.46%). The feed-point check's 2.59% and 2.61% for C0 come from the
  block model of the slice.
* The strap pieces of c0-ir-01 were close for the top's own cells and leave
  out the drop inside the slices, which the flat run adds.
* The split of the budget is missed inside the slices at 0.63 V, by the
  memories only, by up to 0.13 points. Standard cells keep 0.04 points of
  margin or more.

Run times
---------

Each on four threads, one run at a time.

================ ============= ============= ============= ============= =============
run              flat view     VDD solve     VSS solve     whole run     peak memory
                 read
================ ============= ============= ============= ============= =============
A0               31 s          169 s         266 s         524 s         5.0 GB
B0               49 s          181 s         271 s         552 s         5.0 GB
C0               35 s          147 s         286 s         511 s         5.1 GB
bad inputs, both --            --            --            88 s          --
================ ============= ============= ============= ============= =============

Bad inputs
----------

``make top-ir-flat-bad`` passes. With the first slice line of non-zero power
left out of the slice's report, the run stops before the solver::

    Error: ir_flat.tcl, 155 4 instances have no power in build/drop_flat/slice_power_short.tsv or build/signoff/fle_top/power/instances.tsv, the first u_slice0/_08023_

With the wiring of slice 2 left out of the flat view, it stops at the
landings::

    Error: ir_flat.tcl, 239 2000 landings of the top's grid find no strap of a slice, the first VDD at (302.112, 147.777) in u_slice2

Not checked
-----------

* The memories' own current spread. Each memory, in the slices and at the
  top, is still drawn at the middle of its pin shapes, and every worst figure
  above is at a memory.
* The inside figure is taken from the nearest landing by distance, not along
  the grid, and at 0.63 V only.
* The current per feed point. The flat run writes no current file, to keep
  its outputs small (65 MB of DEF and 28 MB of voltages per net and run).
* The flat view was checked by its instance counts, its landings and the
  solver's connectivity report, not against the GDS.
* ``FLAT_DROP_LAYOUT`` was run once, on the C0 layout with A0's reports, and
  stopped on 207,872 instances without power, as it must. No trial layout of
  C0 was run.
