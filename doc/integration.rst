Integration notes
=================

Okavango-FLE is one hard block, ``fle_top``, for the DPU's floorplan. It is
an L-shaped die with the inline crypto block's notch in its north-east
corner, and it holds four copies of the hardened slice ``fle_slice`` and 38
SRAM macros. It runs on ``core_clk`` and on the configuration ring's
``ring_clk``, takes its power from the chip's upper grid on M9, and reads
the DRAM flow table over an AXI4 read master. The ports, the ring registers
and what is seen at them are specified in the interface document, which is
part of the packet.

Timing that touches a memory rests on the typical-only SRAM views and is
an estimate.

Revisions
---------

The figures in these notes are those of release 1.3, built from the mended
RTL (the read data, status crossing and REFUSED outcomes of the interface),
where a row names no other run record.

A0 and B0 come from one layout. B0 is the A0 database after timing
ECO rounds at the B0 period, which may touch at most 3% of each level's
standard cells in all. On the mended RTL the round found both levels within
their margins and touched no cell, so B0's databases are A0's, timed at
1.111 ns (run records mend-01 and release-1.3).

========= ========== ========================================= ============================
revision  period     how it is reached                         sign-off (run record)
========= ========== ========================================= ============================
A0        1.156 ns   the routed database, built for 1.111 ns   SIGNOFF PASS, both levels
          (865 MHz)                                            (mend-02, release-1.3)
B0        1.111 ns   timing ECO rounds on the A0 database,     SIGNOFF PASS, both levels
          (900 MHz)  at most 3% of each level's cells          (mend-02, release-1.3)
B1        1.111 ns   a functional ECO on the B0 database:      SIGNOFF PASS, both levels
          (900 MHz)  STRAY_COUNT and VICTIM_DROPS saturate     (mend-02, release-1.3)
C0        1.000 ns   the RTL synthesized and laid out again,   SIGNOFF PASS, both levels
          (1 GHz)    on the released outline and pins          (mend-02, release-1.3)
========= ========== ========================================= ============================

B1 is the B0 database of each level with the counter patch of the ECO
notes (B1 functional ECO). The bases hold no spare cells, so B1 is an
all-layer ECO and not a metal-only one: 23 new cells at each level sit in
free sites beside the counters, and every layer may carry new wires. No B0
cell moved, and the outline, pins, macros, power grid and clock tree are
B0's, so a B1 level replaces a B0 level in place. The B1 slice's views
differ from B0's only in the slice's area and by rounding, and go with the
B1 top.

C0 has its own netlists and layouts at both levels. The top's outline,
notch, pins and feed points are those of A0 and B0, and the slice keeps its
outline, but its pins are placed anew, so the C0 slice views go only with
the C0 top (``doc/c0.rst``).

=============================== ============== ============== ============== ==============
figure (release-1.3)            slice, A0      top, A0        slice, B0      top, B0
=============================== ============== ============== ============== ==============
setup slack at SS               +159.4 ps      +141.7 ps      +114.4 ps      +121.5 ps
hold slack at FF                +10.5 ps       +8.9 ps        +10.5 ps       +8.9 ps
power, workload at TT           75.2 mW        331.9 mW       76.4 mW        337.1 mW
static drop, VDD and VSS        0.36%, 0.34%   1.82%, 1.72%   0.37%, 0.35%   1.85%, 1.74%
DRC markers judged by sign-off  0              0              0              0
stock-rule markers, not judged  24,917         261,493        24,917         261,493
router's DRC markers            0              0              0              0
=============================== ============== ============== ============== ==============

=============================== ============== ==============
figure (release-1.3)            slice, C0      top, C0
=============================== ============== ==============
setup slack at SS, 1.000 ns     +30.1 ps       +100.3 ps
hold slack at FF                +10.0 ps       +5.2 ps
power, workload at TT           79.1 mW        349.8 mW
static drop, VDD and VSS        0.39%, 0.37%   1.91%, 1.80%
DRC markers judged by sign-off  0              0
stock-rule markers, not judged  25,036         260,682
router's DRC markers            0              0
=============================== ============== ==============

The top's power includes its four slices. The slice has 29,824 routed cells
in A0 and B0, 29,847 in B1 and 29,255 in C0, and the top 50,203 of its own
in A0 and B0, 50,226 in B1 and 49,642 in C0. B0's round touched no cell on
the mended RTL, so B0's databases are A0's, timed at 1.111 ns. B1's
sign-off figures are B0's but for the cell counts, about 2 um2 more cell
area at each level and 0.02% more wire (release-1.3).

Sign-off runs the flow's KLayout deck on a draw of the die's 10 um windows
(45 of the slice's 225 and 314 of the top's 1,568) and judges no marker in
a rule that stock blocks of the kit break too, as the specification's ASAP7
rule allows. Every marker that it found lies in such a rule, 10 rules in
the slice (LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5,
V0.S.1, V1.S.4, V2.M3.AUX.2 and V4.M5.AUX.2) and 15 in the top (those and
GATE.S.1, M5.S.5, V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2). No other rule has a
marker in those windows. The router's own check of the routed wires found
none.

Hand-off packet
---------------

``make handoff`` builds the packet in ``build/handoff/`` from the routed
layouts of every revision. It stops with the names of the views that are
missing and never starts a layout run, so the layouts and the B0 round must
be built first (``make layout eco-b0 eco-b1 layout-c0``). ``LEVEL`` below is ``fle_slice`` or
``fle_top``, ``MODE`` is ``func`` or ``shift`` and ``CORNER`` is ``slow``,
``typical`` or ``fast``.

=========================================== ================================================
file                                        contents
=========================================== ================================================
``a0/LEVEL/LEVEL.gds``                      layout, merged with the kit's cell layouts (and
                                            at the top, the slice's layout)
``a0/LEVEL/LEVEL.v``                        routed netlist, flat, with fill and tap cells
``a0/LEVEL/LEVEL.CORNER.spef``              parasitics of the routed layout, one file per
                                            corner name, all three equal (below)
``a0/LEVEL/LEVEL.MODE.CORNER.sdc``          constraints of each mode as sign-off read them
                                            at that corner, at 1.156 ns
``a0/fle_slice/fle_slice.lef``              the slice's abstract
``a0/fle_slice/fle_slice_CORNER.lib``       the slice's timing views
``a0/fle_top/fle_top.lef``                  the top's abstract (Abstract, below)
``a0/fle_top/fle_top_CORNER_max.lib``       the top's timing model for setup, from the
                                            latest paths with the late derates (Timing
                                            model, below)
``a0/fle_top/fle_top_CORNER_min.lib``       the top's timing model for hold, from the
                                            shortest paths with the early derates
``a0/port_references.txt``                  for each level, mode and corner, the register
                                            that the port budgets count from, and the mean
                                            clock arrival at the registers; for each corner
                                            of the top's models, the late and early arrival
                                            at that register from the models' clock port,
                                            with the derates
``b0/...``                                  the same for B0, with constraints at 1.111 ns
``b1/...``                                  the same for B1, with constraints at 1.111 ns
``c0/...``                                  the same for C0, with constraints at 1.000 ns
``eco/eco.tcl``, ``eco/settings/eco.tcl``   the ECO round and its margins
``eco/b1/``                                 the B1 patch script and its settings, and the
                                            RTL and testbench patches
``doc/integration.rst``                     these notes
``doc/interface.rst``                       ports, ring register map, results and the
                                            outcomes where requests meet
=========================================== ================================================

Parasitics are extracted again from each level's final DEF in OpenROAD,
with the kit's rule file and the cut resistances of its ``setRC.tcl``, as
sign-off extracts them. The kit has one rule file for all corners, so the
three SPEF files of a level are equal. They are handed off under each
corner's name so that every corner has its full set of files. The router's
own SPEF is not handed off, because its capacitance differs from the
sign-off extraction.

``make -j3 handoff`` ran in the checkout of the release run of 1.0.1 (run
record release-1.0.1), on the layouts of its clean sign-off, in 17 min 39 s,
and wrote 66 files (1.4 GB). Each level's written constraints, read in a
plain OpenSTA session with the packet's netlist, SPEF and views, gave the
worst slack that sign-off gave:

========== ========= ======================= =======================
level      revision  setup at SS (ps)        hold at FF (ps)
========== ========= ======================= =======================
slice      A0        +149.26                 +9.21
top        A0        +117.12                 +10.31
slice      B0        +104.11                 +13.52
top        B0        +96.87                  +10.31
========== ========= ======================= =======================

Release 1.0.1 added the top's own LEF and timing model, and release 1.1.1
splits the model into a max and a min model per corner. ``make handoff``
writes them from the same layouts and ends with two checks that fail the
target: ``make check-top-abstract`` holds each LEF to its routed DEF, and
``make check-top-model`` times the models against the flat top. Their
figures are given below, with the runs that gave them.

Abstract
--------

Outline
~~~~~~~

The die is a polygon: two rows of three tiles, the north-east tile left out.
The notch is outside the die, so the crypto block may use all of it. The
sizes are derived in the floorplan notes (Top, Outline) and set in the
layout's floorplan settings.

=================================== ===============================================
item                                value
=================================== ===============================================
die, outer box                      483.084 x 311.04 um (150,258 um2, against the
                                    specification's 152,000 um2)
die area of the L                   123,588 um2
notch                               177.66 x 150.12 um, from (305.424, 160.92) to
                                    (483.084, 311.04)
die corners, anticlockwise          (0, 0), (483.084, 0), (483.084, 160.92),
                                    (305.424, 160.92), (305.424, 311.04), (0, 311.04)
core                                1.08 um inside every edge of the die
slice tile                          145.638 x 147.96 um
=================================== ===============================================

Pins
~~~~

All signal pins are on the west, south and east edges of the south row.
The notch edges and the north edge have no pin. The pins are at least two
tracks apart.

=================================== ============ ===== ====== ==========================
interface                           edge         layer pins   placed within (um)
=================================== ============ ===== ====== ==========================
lookup, ring, scan, clocks, resets  west         M4    319    y from 0 to 150.12
AXI read master                     south        M5    335    x from 0 to 157.626
results                             east         M4    100    y from 0 to 160.92
=================================== ============ ===== ====== ==========================

Layers
~~~~~~

===== =========== ============ ================================================
layer direction   pitch (um)   use in the top
===== =========== ============ ================================================
M1    vertical    0.036        cells, rails
M2    horizontal  0.036        signals, rails
M3    vertical    0.036        signals
M4    horizontal  0.048        signals, west and east pins, slice pins
M5    vertical    0.048        signals, south pins, straps, slice supply pins
M6    horizontal  0.064        signals over the slices, straps
M7    vertical    0.064        signals over the slices, straps
M8    horizontal  0.080        power mesh only
M9    vertical    0.080        power mesh only, the chip's feed points
===== =========== ============ ================================================

The top blocks M1 to M7 over the L, and no signal of the chip may cross it
on these layers. On M8 and M9 only the top's straps are blocked, so the
chip may use the space between them over the L. The chip's upper grid lands
on the M9 straps at the feed points (Power, below). The notch is free on
every layer. Inside, the slices block M1 to M5 and the top routes over them
on M6 and M7.

LEF
~~~

``fle_top.lef`` is drawn by our own script from the routed DEF of its
revision, because the router's abstract writer draws one rectangle and
cannot leave the notch open. It holds:

* ``SIZE`` 483.084 by 311.04, the outer box;
* the L as one polygon on the ``OVERLAP`` layer, so that the chip's placer
  can put the crypto block into the notch;
* obstructions over the L only, two rectangles on each of M1 to M7;
* on M8 and M9, the 197 straps of the mesh exactly as the grid draws them
  (in the L only), as obstructions;
* every signal pin on its layer and edge, with the rectangle of the routed
  DEF;
* ``VDD`` and ``VSS`` as 1.6 um squares on M9 at the feed points, which lie
  on the M9 straps and so inside their obstructions.

The kit's technology LEF has its ``OVERLAP`` layer commented out. A reader
of our LEF needs a technology LEF that declares it, and our check reads a
run-time copy of the kit's with those lines restored.

``make check-top-abstract`` reads each revision's LEF beside its routed DEF
and fails on any difference in size, overlap shape, notch, blocked region
of M1 to M7, straps of M8 and M9, or in any signal pin's name, direction,
layer and rectangle. Every feed point must be a 1.6 um square on an M9
strap of its own net. In the release run (release-1.0.1) both revisions
passed:

========= ========== =========== ========== ======= ============ ============
revision  west, M4   south, M5   east, M4   north   VDD points   VSS points
========= ========== =========== ========== ======= ============ ============
A0        319        335         100        0       297          288
B0        319        335         100        0       297          288
========= ========== =========== ========== ======= ============ ============

Its bad input (``make check-top-abstract-bad``) is a copy of the A0 LEF
with ``lk0_key[0]`` moved one M4 track north and the overlap polygon closed
into the outer box. The check failed it with three faults: the overlap
shape, the notch and that pin.

Power
-----

The top has one supply pair, ``VDD`` and ``VSS``. Its mesh on M8 and M9 is
of straps 2.0 um wide, the VDD and VSS strap of a pair 1.0 um apart and a
pair every 8.0 um (floorplan notes, Power grid). In the DEF the M9 straps
are the top's supply pins. The LEF gives the feed points below as its pins
and blocks the straps.

Feed points
~~~~~~~~~~~

Our drop analysis of the top feeds each rail only at points on its M9
straps, which stand for the upper grid of the chip:

* VDD at x = 10 + 20i um and y = 10 + 20j um, each moved in x onto the
  nearest VDD strap;
* VSS at x = 20 + 20i um and y = 20 + 20j um, half a pitch from VDD in both
  directions, each moved onto the nearest VSS strap;
* points 1.6 um wide, at 0.63 V.

Inside the L that gives 297 VDD and 288 VSS points (run record top-ir-02).
The chip's grid must feed the M9 straps at least this densely. Release 1.0
gave a pitch of 40 um (80 and 68 points), at which the routed top dropped
3.43% and 3.83% under the feed-point check's earlier model of the slice,
which drew each slice's current at the middle of its straps (run record
top-ir-02); the pitch was not tried again under the present model (Drop,
below).

============================================ ================== =====================
figure                                       value              run record
============================================ ================== =====================
power of the engine, workload at TT (0.7 V)  331.9 mW (A0),     mend-02
                                             337.1 mW (B0, B1),
                                             349.8 mW (C0)
current per rail                             474 mA (A0),       mend-02
                                             482 mA (B0, B1),
                                             500 mA (C0)
current per feed point, A0, at 0.63 V        1.77 mA VDD and    mend-03
                                             1.83 mA VSS mean,
                                             3.73 and 4.52 mA
                                             worst
============================================ ================== =====================

Drop
~~~~

The specification allows 3% static drop per rail. Because the drops of the
two levels add, it is split as 0.5% inside a slice (below its M5 pins) and
2.5% in the top (from M9 down to the slice pins and the top's cells).

=============================================== ============== ============== ============== ============
analysis, VDD / VSS                             A0             B0 and B1      C0             run record
=============================================== ============== ============== ============== ============
slice, sign-off, fed over its M5 pins, 0.7 V    0.36% / 0.34%  0.37% / 0.35%  0.39% / 0.37%  release-1.3
top, sign-off, fed over all of its M9 straps,   1.82% / 1.72%  1.85% / 1.74%  1.91% / 1.80%  release-1.3
0.7 V
top, feed points every 20 um, 0.63 V, each      0.83% / 0.85%  0.84% / 0.86%  0.87% / 0.89%  mend-03,
slice's current along its straps                                                             release-1.3
flat top, every slice cell at its own power,    1.75% / 1.59%  1.79% / 1.63%  1.89% / 1.73%  release-1.3
worst cell, 0.63 V
flat top, slice pins, 0.63 V                    1.35% / 1.26%  1.38% / 1.29%  1.46% / 1.37%  release-1.3
flat top, inside a slice, below the nearest     0.58% / 0.57%  0.59% / 0.58%  0.63% / 0.61%  release-1.3
landing, 0.63 V (fails)
=============================================== ============== ============== ============== ============

Sign-off feeds a net over its supply pins on their highest layer, which at
the top are the whole M9 straps, so its figure leaves out the spread from
the feed points through M9 and M8. Our check at the feed points
(``make top-ir-routed`` and its revision targets) feeds the routed top only
at the points above, with every instance at its sign-off power on the
workload of its revision, at 0.63 V, in the solver that sign-off runs. At
0.63 V the same power draws about 11% more current than at 0.7 V.

The solver draws a block's current at the middle of each of its supply pin
shapes. The slice's pins are its M5 straps, 0.12 um wide and the full
height of the slice, while its cells draw their current all along them
through the slice's own rails and vias. Drawn at one node a strap, the
whole current of a slice would run along up to 74 um of each strap inside
the slice, where no cell draws it: that model read 2.46% to 2.61%, most of
it in the straps (run records c0-ir-01 and mend-02). The check therefore
cuts each supply strap of the slice's LEF into pieces of at most 2.7 um,
half the pitch of the top's M6 straps that land on it, so that the current
is drawn evenly along the straps. The worst place is then a staging memory
of the top in every revision, and the worst cell of the top's own logic a
clock buffer beside slice 3 (0.65% to 0.76%).

The flat run takes the slice's model out of the question. It lays each
slice's own routed cells, memories and grid into the top, so that every
cell draws its own sign-off current where it stands, fed at the same points
(``make top-ir-flat``, run record drop-flat-01). It is the check of the
slice pins, read where the top's V5 vias land on the M5 straps, against
the top's 2.5%, and of every cell against the 3% per rail: C0's worst
cell drops most, 1.89% and 1.73% (release-1.3). The slice pins read
more in the flat run than the feed-point check's worst place, because a
memory of the slice draws its current near a few landings.

The slice's 0.5% is exceeded at 0.63 V by its memories, which drop 0.53%
to 0.63% below the landing nearest to them, while its standard cells stay
at 0.46% or less. The solver draws a memory's current at the middle of
each of its M4 pin bars, so the figure holds the bars' own resistance
(drop-flat-01). The slice's own sign-off judges its drop at 0.7 V (0.36%
to 0.39%), fed over the whole of its straps. This miss stands in the
sign-off pending list, and no revision is signed off in the
specification's sense while it does.

Clocks
------

============ ========= ===================================== ====================
clock        port      period                                uncertainty
============ ========= ===================================== ====================
``core_clk`` west      1.156 ns (A0), 1.111 ns (B0);         setup 34.7 ps,
                       10 ns in ``shift``                    hold 8 ps
``ring_clk`` west      10 ns, asynchronous to ``core_clk``   setup 300 ps,
                                                             hold 8 ps
============ ========= ===================================== ====================

The setup uncertainty of ``core_clk`` is 3% of the A0 period at both
periods. The shift clock takes 300 ps on both clocks. Cells and nets are
derated by 5% early and late, and the SRAMs by 10% (constraints notes,
Margins). Every input is driven by a ``BUFx4_ASAP7_75t_L``, clocks too, and
every output drives 4 fF.

Each clock has its own tree in the top, from its port on the west edge to
the top's registers and to the four slice clock pins. The tree builder
takes each slice as a sink with the insertion delay of its view, so that
the registers of both levels are clocked together.

======================================================= ================= ================
figure                                                  value             run record
======================================================= ================= ================
mean ``core_clk`` arrival at the slice's port registers  222.1 ps          signoff-03
(from the slice's clock pin), SS
mean ``core_clk`` arrival at the top's port registers    452.7 ps          signoff-03
(from the top's clock port), SS
clock skew, slice and top (A0)                          47.4 ps, 24.8 ps  signoff-03
skew at the port registers, slice and top (A0)          19.5 ps, 12.5 ps  signoff-03
clock slew at TT, slice and top (A0)                    30.1 ps, 26.6 ps  signoff-03
======================================================= ================= ================

Port budgets count
from the mean clock arrival at the level's registers, and
``port_references.txt`` in the packet gives that mean for the packet's own
layouts at each corner, with the register nearest to it, which the
constraints name as the reference.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active-low pins. Each
passes a two-stage synchronizer of its own domain. In ``func`` its path from
the pin to the first stage is bounded by one core period, with no hold
check.

* Both clocks must run while a reset is held, and each reset must be held
  low for at least 8 cycles of its clock.
* At power-up, ``core_rst_n`` may rise only after ``ring_rst_n`` has been
  low for at least 8 ``ring_clk`` cycles with both clocks running, because
  the core reads the ring's handshake as soon as it leaves reset.
* Later, either reset may be asserted alone, in any order.
* ``core_rst_n`` is also the reset of the AXI port, so the memory fabric's
  side of that port must be reset with it.

A core reset drops all traffic in flight. Within five ``core_clk`` cycles
after ``core_rst_n`` falls, and until the core has loaded its
configuration, ``lk0_ready``, ``lk1_ready``, ``rs0_valid``, ``rs1_valid``,
``axi_arvalid`` and ``axi_rready`` are low. A lookup or read beat taken
before they fall is dropped with the rest of the traffic. A ring reset
clears the writable ring registers, REFUSED and the committed set, and
``ring_out_valid`` is low from four ``ring_clk`` cycles after
``ring_rst_n`` falls. Ring flits are taken from the third rising edge of
``ring_clk`` after ``ring_rst_n`` rises. The specification (Clocks and
resets) and the interface document (Ring) give the rest.

Port budgets
------------

Input and output delays are shares of the period of the clock that times
the port, counted from the reference register. The minimum delay of every
port is 0.

==================================== ========= ========= ========== ========== ==========
ports                                clock     share     A0 (ps)    B0 (ps)    ``shift``
==================================== ========= ========= ========== ========== ==========
``lk0_*``, ``lk1_*``                 core_clk  40%       462.4      444.4      5000 ps
``rs0_*``, ``rs1_*``                 core_clk  45%       520.2      499.95     5000 ps
``axi_*``                            core_clk  55%       635.8      611.05     5000 ps
``ring_in_*``, ``ring_out_*``        ring_clk  50%       5000       5000       5000 ps
``scan_in``, ``scan_out`` 0 to 3, 8  core_clk  50%       578.0      555.5      5000 ps
``scan_in``, ``scan_out`` 4 to 7, 9  ring_clk  50%       5000       5000       5000 ps
==================================== ========= ========= ========== ========== ==========

In ``func`` the core scan inputs are bounded by 10 ns instead, because with
``scan_en`` low they reach only deselected scan inputs. The exceptions and
their reasons are in the constraints notes (Exceptions).

Constraints to use
~~~~~~~~~~~~~~~~~~

The committed constraints ask the sign-off command's helper for the
reference register, which a plain timer does not have. The packet's
``LEVEL.MODE.CORNER.sdc`` files are the same constraints with that
register and the revision's period written in. Each corner has its own
file, because the register nearest the mean arrival differs between
corners. In a plain OpenSTA session the helper itself can pick another
register than sign-off did, because there it cannot tell the SRAMs from the
registers.

Read in OpenSTA with the level's netlist, the corner's Liberty and the
SPEF, each file gives the worst setup and hold slack that sign-off gave, in
a session set up as sign-off sets it:

* one corner per session, with the SDC of that corner;
* clocks propagated after the SDC is read;
* on-chip variation, with recovery, removal and clock gating checks on;
* at the top, each slice by its timing view of the corner;
* the kit's sequential Liberty with the condition
  ``(ENA) + (!ENA * SE)`` taken off the clock gates' falling arc.

The last item matters in ``shift``. With ``scan_en`` held high that
condition is true, and OpenSTA then disables the gate's plain arc, so no
rising clock edge passes a clock gate. Sign-off and ``make handoff`` time a
copy of the Liberty without it.

Timing across both levels links the slice's netlist into the four slice
instances and reads its SPEF into each with ``read_spef -path``, as the
project's flat check does (project checks, Flat timing). The top's SDC
derates only its own staging memories by 10%, so the slices' memories need
the same derate added, and it does not repeat the slices' own exceptions.

Timing model
------------

Each corner has two models of the top at its ports, one for setup and one
for hold. A chip's timer reads both, for the one cell ``fle_top``:

============================ ========================================= ==============================
file                         clock to output                           read for
============================ ========================================= ==============================
``fle_top_CORNER_max.lib``   the latest path, with the late derates    setup (``read_liberty -max``)
``fle_top_CORNER_min.lib``   the shortest path, with the early         hold (``read_liberty -min``)
                             derates
============================ ========================================= ==============================

The two files have the same pins, capacitances, arcs, load axis and area.
They differ in the clock-to-output tables and in the library name
(``fle_top_CORNER_max``, ``fle_top_CORNER_min``). Each holds a setup and a
hold constraint of every input against its clock. The setup arc is the
latest data path with the late derates against the earliest clock with the
early derates, and the hold arc the reverse. A timer takes the setup arcs
from the max model and the hold arcs from the min model, so the copies in
the other file are not used. In OpenSTA the models are read so:

::

    read_liberty -max fle_top_slow_max.lib
    read_liberty -min fle_top_slow_min.lib
    set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fle_top]
    set_timing_derate -late -cell_delay 1.0 [get_lib_cells */fle_top]

The arcs carry the derates of our constraints: 5% early and late on cells
and nets, and 10% on the staging memories, which have a typical view only.
The chip's own derates must not reach the model's arcs a second time, which
the last two lines ensure. A chip that also derates timing checks
(``-cell_check``) must hold ``fle_top`` at 1.0 there too.

Making the models
~~~~~~~~~~~~~~~~~

Both models of a corner are written in one OpenROAD session from the routed
top of the revision, its SPEF and the written functional constraints of the
corner, with the clocks propagated and the slices by their own views of
that corner and revision. Each corner has a session of its own, because
with several corners loaded the fast model gets the slow clock-to-output.

OpenSTA's model writer cannot make them alone. It times every arc without
the derates, whatever the constraints set, and it gives each output one
arc, from its latest path. We keep its file as the frame (pins,
capacitances, which arcs exist, the load axis) and time every value in it
again in the same session, from the timer's own paths:

* Each input is launched at 0 by an ideal edge of its own clock. Its setup
  arc is the latest arrival at a capture pin less that pin's earliest clock
  latency plus its setup time, and its hold arc the latest clock latency
  less the earliest arrival plus the hold time, the worst over all capture
  pins, for a rising and for a falling input.
* Each output is timed at each of the seven loads of the axis (1.44 to
  92.16 fF), set as the load on the port. The max model takes the latest
  arrival and the larger slew at the port, the min model the earliest
  arrival and the smaller slew. The parasitics are read again after each
  change of load, because the timer otherwise keeps the delays of the
  previous load.

With the derates taken out, our input arcs equal the writer's to 0.001 ps
(A0, SS), so both form them alike. The writer's clock-to-output tables came
out about 10 to 12 ps later than the timer's own paths at the small loads.
That was the term of about -15 ps at SS that the first derivation of the
tolerance had not traced.

We change a few more things in what the writer gives:

* The clock tree is inside every arc, counted from the model's clock pin.
  The writer also adds clock tree path groups to each clock pin (187 ps
  minimum and 203 ps maximum on ``core_clk`` at SS in A0). A timer of the
  model takes these off every check and clock-to-output arc at that pin
  once more, so we take them out of the file.
* The writer leaves the semicolon off the area line, and we add it. The
  area is the summed Liberty area of the top's cells, memories and slices
  (60,890 um2 in A0, 61,006 um2 in B0 and 61,022 um2 in C0), not its
  outline, which the LEF gives.
* The constraints' driving cell (``BUFx4_ASAP7_75t_L``) stays on the data
  inputs, so that the input arcs carry the slew that the budgets assume. The
  clock ports have none, because every arc counts from the clock as it
  arrives at the model's pin.
* Input constraints are single values. Output delays and slews are tables
  over the load.
* The models cover ``func`` only, with ``scan_en`` low. The 20 constant AXI
  outputs (``axi_arburst``, ``axi_arcache``, ``axi_arlen``, ``axi_arprot``
  and ``axi_arsize``) have no arc.

The port budgets count from the reference register, which the models do not
contain. ``port_references.txt`` gives its clock arrival from the models'
clock port, the late one with the late derates and the early one with the
early derates, without a port driver. An input with a budget of D must
arrive at the pin within the late arrival plus D after the clock edge at
``core_clk``, and must not change before the early arrival. An output's
budget ends at the late arrival of the next edge less the budget, and its
hold at the early arrival of the same edge. This is how the timer reads the
reference pin in the flat top. A0 and B0 share the top's layout and have
the same arrivals.

========= ========== ==================== ====================
revision  corner     ``core_clk`` late,   ``ring_clk`` late,
                     early (ps)           early (ps)
========= ========== ==================== ====================
A0, B0    slow       459.42, 399.39       316.04, 274.01
A0, B0    typical    349.04, 303.59       241.49, 210.12
A0, B0    fast       285.26, 249.92       199.08, 173.78
C0        slow       470.18, 407.10       327.90, 285.71
C0        typical    353.73, 305.97       251.65, 220.48
C0        fast       286.37, 250.05       208.95, 182.68
========= ========== ==================== ====================

Check against the flat top
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-top-model`` reads each corner's two models in a plain OpenSTA
session exactly as above, with the chip's derates set as in our
constraints and ``fle_top`` held at 1.0. The wrapper netlist has the
models' ports as its own. The clocks are ideal, so the models' clock pins
see the edge at 0. Each timed input has an input delay of the late
reference arrival plus its budget and of the early arrival. Each timed
output has output delays that require it at the late arrival of the next
edge less its budget and hold it until the early arrival, and the
constraints' load of 4 fF. Periods, uncertainties, budgets, derates and
load are read from the written constraints of the corner.

On the other side, the packet's netlist, SPEF and ``fle_top.func.CORNER.sdc``
are read in a plain OpenSTA session as sign-off reads them, derates
included. The scan and reset ports are left out on both sides: in ``func``
the scan ports are held by case analysis, and the reset pins are bounded
without clock latency, which a model cannot carry. Every one of the 16
groups per corner (four interfaces, inputs and outputs, setup and hold) is
compared, and a group with no timed path on either side fails the check.

The wrapper of releases 1.0.1 and 1.1 had a register at every port, with
its clock latency set from the register's own clock-to-output, setup and
hold times, measured once for each register. Those times differ between a rising and a
falling bit, and on the new output hold groups this left up to 8.8 ps of
error (ring outputs, A0, TT). Ports with the constraints' own delays and
load need no such correction.

The tolerance follows from what differs between the two sessions:

======================= ============================================= ========================
difference              effect on the model's slack                   handling
======================= ============================================= ========================
derates                 none, since both sides carry them             exact
clock tree path groups  -187 to -300 ps on every check and output at  taken out of the model
                        SS
reference register      none, since the wrapper's delays count from   exact
                        its arrivals in the model session
input driver            none, since the arcs are timed with the       exact
                        constraints' driving cell
clock port driver       inputs +0.9 to +2.9 ps, setup and hold alike  in the tolerance, 3 ps
                        (below)
output load             outputs -0.5 to +0.6 ps: the 4 fF lies        in the tolerance, 1 ps
                        between the table points of 2.88 and 5.76 fF,
                        where the delay is not quite linear
======================= ============================================= ========================

The constraints drive ``core_clk`` and ``ring_clk`` through a
``BUFx4_ASAP7_75t_L`` (19.6 ps early and 22.8 ps late on ``core_clk`` at
SS, A0), and the models count from a clock pin without a driver. An input's
check in the flat top launches from the reference register on one of these
delays and captures on the other, so it loses their 3 ps difference, while
an output launches and captures on the same one. That gives 3 ps and 1 ps,
so the check allows 5 ps between the models' slack and the flat top's, in
each of the 16 groups of every corner.

Every corner of the three revisions passed (run record top-model-01). The
largest difference of each kind, model less flat top:

========= ========= =============== =============== =============== ===============
revision  corner    inputs, setup   inputs, hold    outputs, setup  outputs, hold
                    (ps)            (ps)            (ps)            (ps)
========= ========= =============== =============== =============== ===============
A0        slow      +2.88           +2.88           -0.53           +0.57
A0        typical   +1.71           +1.71           -0.31           +0.47
A0        fast      +1.01           +1.01           -0.23           +0.33
B0        slow      +2.88           +2.88           -0.53           +0.57
B0        typical   +1.71           +1.71           -0.30           +0.47
B0        fast      +1.01           +1.01           -0.22           +0.34
C0        slow      +2.83           +2.83           -0.32           +0.21
C0        typical   +1.61           +1.60           -0.21           +0.16
C0        fast      +0.96           +0.96           -0.16           +0.12
========= ========= =============== =============== =============== ===============

The worst slack of each group at SS in A0, from the flat top and from the
models:

================= ============ ============= ============= ===============
group             check        flat (ps)     model (ps)    model read
================= ============ ============= ============= ===============
lookup inputs     setup        357.37        360.25        max
lookup outputs    setup        466.43        466.00        max
result inputs     setup        170.55        173.43        max
result outputs    setup        244.37        244.09        max
AXI inputs        setup        117.12        120.00        max
AXI outputs       setup        241.39        240.86        max
ring inputs       setup        3442.17       3444.86       max
ring outputs      setup        3949.04       3948.54       max
lookup inputs     hold         42.82         45.70         min
lookup outputs    hold         155.54        155.90        min
result inputs     hold         41.95         44.83         min
result outputs    hold         98.28         98.64         min
AXI inputs        hold         60.69         63.57         min
AXI outputs       hold         94.09         94.34         min
ring inputs       hold         40.68         43.38         min
ring outputs      hold         400.86        401.43        min
================= ============ ============= ============= ===============

``make check-top-model-bad`` makes four bad inputs from the A0 slow models,
and the check failed each of them:

==================== ================================================ ==========================================
bad input            made from                                        result
==================== ================================================ ==========================================
setup arc shifted    the max model, with the setup arc of the worst   AXI inputs, setup, 47.12 ps under the
                     AXI input (``axi_arready``) 50 ps later           flat top
hold arc shifted     the min model, with the clock to output of the   result outputs, hold, 49.64 ps under
                     worst result output in hold (``rs0_handle[2]``)
                     50 ps earlier
no derates           the writer's own model as the max model          the 8 setup groups, 19.40 to 73.78 ps
                                                                      over
max model for hold   the max model read alone, for hold too           the 4 output hold groups, 73.11 to
                                                                      142.70 ps over
==================== ================================================ ==========================================

The last two are the faults of the single model of releases 1.0.1 and 1.1,
and the figures show what a chip timed on it would have missed. The output
hold shift is made 50 ps earlier, not later, so that the shifted output
stays the worst of its group.

Scan
----

Full scan with separate core and ring chains. Every flop is on a chain but
the first stages of the synchronizers. ``scan_en`` is low in ``func`` and
high in ``shift``, and it has a buffer tree of its own. Shift runs both
clocks at 10 ns. Every scan output passes an AND with ``scan_en``, so it
is low in ``func``. Each scan flop inverts, and every chain ends in an
inverter or a buffer so that a full shift returns ``scan_in`` unchanged.

=============== ================ ===================== ================
``scan_in``,    chain            clock                 flops
``scan_out``
=============== ================ ===================== ================
0 to 3          core, slice 0-3  ``core_clk``          8,661 each
4 to 7          ring, slice 0-3  ``ring_clk``          158 each
8               core, top        ``core_clk``          10,952
9               ring, top        ``ring_clk``          710
=============== ================ ===================== ================

The chains were counted in the scan chain files of the routed slice and
top of every revision of release 1.3 (A0, B0, B1 and C0), which agree. The
slice's chains hold its 8,821 registers less its two synchronizer first
stages. The longest chain takes 109.5 us to load at 10 ns.

Configuration ring
------------------

The engine is a segment of the DPU's configuration ring on ``ring_clk``.
Flits enter at ``ring_in_valid`` and ``ring_in_data`` and leave at
``ring_out_valid`` and ``ring_out_data``, both on the west edge. The segment
holds five nodes in this order: the top's node, then slices 0 to 3. Each
delays the ring by one ``ring_clk`` cycle, so a flit passes the engine in
five cycles.

A node executes a transaction whose hop field is 0 and counts the field
down by one while it is above zero. The field has three bits, so a ring
master reaches at most seven nodes beyond the first. Where the nodes ahead
of the engine count the field as ours do, the engine's first node must be
no more than three hops from the master, or its last slice is out of
reach. Transactions for nodes beyond the engine pass it with the field
reduced by five. The header, the registers of each node and the commit
rules are in the interface document (Ring).

Not checked
-----------

* SRAM timing rests on the kit's typical-only views, which take a 10% cell
  derate at every corner in place of the 5% of the cells. Sign-off marks
  every path through a memory as an estimate (run record signoff-03).
* The SRAMs are the kit's fakeram macros, which have no layout. In the GDS
  they are empty cells, to be replaced by the real memories.
* DRC ran the flow's KLayout deck on a draw of the die's 10 um windows, as
  sign-off does for ASAP7: 45 of 225 windows in the slice and 314 of 1,568
  in the top (release-1.3). The markers in rules that stock
  blocks break too (Revisions, above) were not judged, and the other
  windows were not run.
* There is no LVS deck for ASAP7. Sign-off held each cell's layout to the
  kit's and traced the GDS's metal and vias to every pin. No device was
  extracted.
* The kit has no antenna rules, so the antenna check had nothing to judge.
* The kit has one set of extraction rules, so every corner uses the same
  parasitics. Crosstalk was not analysed.
* The top's drop at the feed points uses TT power, the specification's SRAM
  figures and one supply node for each slice. Dynamic drop was not
  analysed, and the kit has no current limits.
* The top's timing models have no path between two of its registers, and
  none inside the slices. Their arcs carry our derates but no crosstalk,
  and every arc through a staging memory rests on the typical-only view.
  The input arcs assume the slew of the constraints' driving cell, and the
  output tables end at 92.16 fF. There is no model of ``shift``.
* The models were compared with the flat top only in OpenSTA, and at the
  ports' own budgets and load. They were not read by a chip's timer with
  other clocks, loads or drivers, nor by any other timer.
* The LEF was read by OpenROAD in our check and once by KLayout's LEF
  reader, which found the same pins and shapes. It was not tried in a
  chip's placement or routing, and it has no antenna figures.
