Floorplan
=========

The engine is laid out as one hardened slice, placed four times, inside an
L-shaped top. The slice holds the eight table macros and the park macro. The top
holds the hub (ingress, hash, request crossbar, fetch unit and the two staging
macros), the channels between the slices and the east strip with the result
crossbar. All figures here come from the layout scripts in ``flow/`` and the runs
recorded in ``runs/``. Figures that rest on the typical-only SRAM views or on the
slice's timing view at placement are estimates.

Slice
-----

Arrangement
~~~~~~~~~~~

.. image:: images/fle_slice.png
   :width: 420
   :alt: Routed slice: the band along the west pin edge, the key row above the channel, the handle row below it and a lane in each way

The picture shows the routed slice of run record outline-03 without its M5
straps (``make readme-picture``).

Seen in R0, the pins are on the west edge and the band along it holds the
miss-status table, install unit, issue FIFO, result queues, ring node, the
stage registers of the probe and the park macro. Each way (``u_probe.u_way0``
and ``u_probe.u_way1``) has a lane between its two key macros, whose pin edges
face the lane, and holds there its key copy, compares, hit select and victim
register. The handle macros stand below their key macros with the same pin
edge, so each lane continues between the two handle macros of its way. The
two inner key macros stand back to back, so that their pins face away from
each other.

===================== ================ ======= ===================== =============
instance (slot k)     macro            orient  lower left (um)       pins face
===================== ================ ======= ===================== =============
key, way 0 slot 0     fakeram_256x128  MY      (47.682, 62.64)       lane 0
key, way 0 slot 1     fakeram_256x128  R0      (79.542, 62.64)       lane 0
key, way 1 slot 0     fakeram_256x128  MY      (96.498, 62.64)       lane 1
key, way 1 slot 1     fakeram_256x128  R0      (128.358, 62.64)      lane 1
handle, way 0 slot 0  fakeram7_256x32  MY      (56.052, 2.16)        lane 0
handle, way 0 slot 1  fakeram7_256x32  R0      (79.542, 2.16)        lane 0
handle, way 1 slot 0  fakeram7_256x32  MY      (104.868, 2.16)       lane 1
handle, way 1 slot 1  fakeram7_256x32  R0      (128.358, 2.16)       lane 1
park store            fakeram7_64x28   R0      (30.888, 140.40)      band
===================== ================ ======= ===================== =============

The scripts find the macros by master and take them in order of their
instance names, which runs in this order. The key macros are flush with the
core's east edge, and the key and handle rows stand as close to the core's
north and south edges as the grid below allows.

Every macro sits on the site grid and on a 2.16 um grid in y. The fakeram
signal pins are on M4, 0.012 um above a multiple of 0.048 um from the macro's
origin, and the M4 tracks run at 0.048 um from 0.012 um. A pin off its track
has no access point for the router, so the macro's origin must be a multiple
of 0.048 um, and on the row grid (0.27 um from 0.54 um) that is every 2.16 um.
The two inner key macros stand 0.216 um apart, because their M4 supply bars
reach their edges and break the M4 spacing rule at 0.02 um.

Placement regions
~~~~~~~~~~~~~~~~~

The placer is guided by inclusive regions, found from the macro instances and
the cells' hierarchical names. They guide global placement only and are
released before legalization and repair.

======================= =========================================== ============================================
region                  cells                                       boxes
======================= =========================================== ============================================
``band_interface``      band cells on a net (16 pins at most) with  band, 18 um above and below the channel
                        a way cell
``way0_interface``,     way cells on such a net with the band or    lower 18 um of the lane, upper 18 um of the
``way1_interface``      the other way                               lane's continuation between the handles
``band``                every other cell outside the ways           band, and under the first key macro west of
                                                                    its handle macro
``way0``, ``way1``      every other cell of the way                 the way's lane and its continuation
======================= =========================================== ============================================

C0 splits each way (``split_ways``, C0 speed grade). Cells of a way nearer
to its handle macros than to its key macros go to ``way0_handle`` or
``way1_handle``, in the continuation, and those of them on an interface
net to ``way0_handle_interface`` or ``way1_handle_interface``, in its upper
18 um. The interface and way regions of the rest then cover the lane alone.

The interface regions keep the nets that cross the key macros at the height
of the channel. Without them the placer, which sees only the nets' boxes,
put connected cells at the same height on both sides of a macro, and the
router then took those nets over the far ends of the key macros through the
die margin (runs/slice-place-04.rst).

The rows under the two back-to-back key macros, east of their handle macros'
pair, and those east of the last handle macro are removed. They can be
reached only through the channel, and repair put its buffers there, halfway
along the nets that cross the slice.

Height
~~~~~~

The height follows from the macros, the channel and the 2.16 um grid:

* handle row at 2.16 um, 42.0 um tall, so 1.62 um of rows lie below it;
* routing channel 18.48 um, from the handle row's top to the key row's bottom;
* key row 84.0 um, with 0.78 um to the core's top edge;
* 0.54 um between core and die at both edges.

That gives a core of 544 rows (146.88 um) and a die 147.96 um tall, 2.16 um
more than the plan's 145.8 um, which is the price of the track grid at an
unchanged channel. The channel exists because M2 and M4 are the slice's only
horizontal layers and both are blocked over the macros.

The channel is sized from the nets that cross it. On the placed slice we count
the nets whose pins lie on both sides of a vertical line:

================================================ ========
cut                                              nets
================================================ ========
band edge, through the first key macro           310
between the lanes, through the inner key macros  523
================================================ ========

The router counts 19 horizontal tracks per 0.57 um gcell in the channel, 33
per um, after it keeps back 30% of M2 (which also carries a rail per row) and
10% of M4. The 523 nets between the lanes need 15.8 um, and the 18.48 um
channel leaves 17% for detours and for the wires of the cells placed in it.

Width
~~~~~

The width is the band plus four key macros, two lanes and the gap between the
inner key macros. The specification fixes it at RTL freeze so that the routed
standard cells fill 53% of the slice's placement rows, counted as the core less
the macros, their halos and the routing channel's blockage.

The derivation starts from the last slice routed on the earlier outline
(route-03): 5,583 um2 of standard cells on 11,655 um2 of rows, 47.9%. At 53%
the same cells need about 10,540 um2 of rows, about 1,110 um2 fewer, which is
7.6 um of full-height band. A lane loses the same rows per um as the band,
since the channel blockage stops at the lane's foot. The lanes are sized for
their vertical wires and, before the memory clock buffers, for the hold
buffers of the memory inputs. With those buffers cut from 3,999 to 1,176, we
narrowed both lanes to 15.12 um (outline-01) and took the rest from the band
(outline-02). Three attempts are recorded in outline-01 to outline-03.

======================================== ===============================
item                                     value
======================================== ===============================
cells of the synthesis                   24,911
registers                                8,821
cell area after the scan swap            5,012 um2
band units (all but the ways)            4,566 um2
ways                                     222 and 225 um2
routed cell area (outline-03)            5,519 um2
placement rows                           10,396 um2
rows used once routed                    53.1%
band                                     46.116 um (854 sites)
lanes                                    2 x 15.12 um
key macros across                        4 x 16.72 um
core width                               144.558 um
die                                      145.638 x 147.96 um (21,549 um2)
======================================== ===============================

The lanes are sized for their vertical wires. Everything that enters or leaves
a way passes the mouth of its lane on M3 and M5, since the key macros block
M1 to M4 and M5 over a macro cannot be reached from the lane. The router
judged these lane widths:

============ ========================================= ============================
lane (um)    gcell edges over the kept-back capacity   after the clock tree
============ ========================================= ============================
12.96        744, at both lane mouths                  earlier RTL
15.12        4                                         earlier RTL, 5,380 hold
                                                       buffers, setup +33 ps
18.36        3                                         earlier RTL, 3,999 hold
                                                       buffers, setup +181 ps
15.12        910, all with free tracks, tightest 125%  965 hold buffers, setup
             at the mouth of lane 1 (outline-03)       +197.5 ps
============ ========================================= ============================

The first three rows ran before the memory clock buffers. The mouth of lane 1
is the slice's tightest spot. It routes clean, and the write path from the
input FIFOs into way 1's key memories is the slice's worst path (outline-03).

Utilization
~~~~~~~~~~~

The project's check holds the routed slice to 53% of its rows, with 1 point
either side. A point is 104 um2 of rows, or 0.7 um of the band's width. The
routed cell area of one netlist on one outline moves by about half a point
with the clock feed of the memories and the repairs (outline-02 and outline-03
at global route, 53.4% and 53.1%), and repair and the tree add about 10% to
the cell area after the floorplan (5,012 to 5,519 um2 in outline-03). The
floorplan stage therefore aims at 48% and prints the row area that this
needs, and the floorplan check holds the placed slice to 47% to 54%. Rows are
never removed to raise the figure, because the die area goal holds the
outline.

Keep-outs
~~~~~~~~~

* Halo of 1.08 um beside and 0.54 um above and below each macro. No row lies
  inside it.
* The routing channel east of the band has a soft placement blockage. The placer
  keeps out of it, repair may put buffers there, and its rows stay so that their
  rails join the lane straps to those of the band.
* No macro comes nearer to the pin edge than a halo.
* The fakeram pins need about 50 ps of hold at every corner. Their clocks are
  fed ahead of the registers that write them (Clock tree), so few of their
  inputs need hold buffers in the lanes.

Pins
~~~~

All 584 signal pins sit on the west edge on M4, at least two tracks apart. The
order along the edge is chosen by the pin placer against the first placement.

=============== ===== ===============================================
group           pins  notes
=============== ===== ===============================================
request         150   valid, op, direction, key, tag, buckets, credit
results         100   two directions with their credits
fetch            26   entry, bucket, fold, ready
fill            264   256-bit line beat, entry, error, credit
ring             34   16-bit data in and out with valids
status            2   idle, maintenance done
scan              5   enable, two inputs, two outputs
clocks, resets    4   ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
=============== ===== ===============================================

Mirrored (MY) the pins move to the east edge and keep their order.

Power
~~~~~

* Rails on M1 and M2 along every row.
* M5 straps of 0.12 um, one VDD and one VSS per 5.4 um, over the whole slice. They
  are the supply pins, and the top lands on them from M6.
* Over the park memory the pitch is 1.35 um. Three more pairs per 5.4 um run the
  full height of the slice, from half a pitch left of the memory to half a pitch
  right of it (11 pairs, 31.9 to 49.5 um).
* The macros' M4 supply bars join the straps where they cross, with two V4 cuts
  at each crossing.

The slice's share of the static drop is 0.5% of the rail. The sign-off check
feeds each net over its M5 pins, so all of the drop lies below M5: the V4 cuts
into the macros' bars, the bars themselves, and the via stacks and rails of the
cells. The analysis hangs a macro's current on each of its bars at the middle of
the macro.

The park memory sets the drop. It draws 4.0 mW (2.5 mW from its Liberty view and
the specification's 1.5 mW) over only eight bars, 0.7 mA a bar, against 0.14 mA
a bar in the handle memories. A bar of 0.096 um has 5.1 ohm per um and a crossing
5.9 ohm. With straps every 5.4 um the nearest VDD strap crossed the bars 1.1 um
from the middle and the next 4.3 um from it, 7.6 ohm a bar.

=========================================== ========= ========= =====================
M5 straps over the park memory              VDD drop  VSS drop  worst point
=========================================== ========= ========= =====================
0.12 um every 5.4 um                        0.77%     0.81%     park memory
0.216 um every 5.4 um, whole slice          0.46%     0.55%     park memory
0.12 um every 2.7 um                        0.56%     0.57%     park memory
0.216 um every 2.7 um                       0.37%     0.38%     cells, top row
0.12 um every 1.35 um                       0.33%     0.34%     cells, top row
0.12 um every 1.35 um, routed again         0.33%     0.28%     park memory
=========================================== ========= ========= =====================

All but the last row were taken from the earlier routed slice with only the grid
drawn again, and the last is the sign-off run of the slice placed and routed on
the chosen grid (slice-ir-01). All use the workload's power. Straps of 0.312 um
gave more drop than those of 0.216 um, whose width has a via rule of its own. The
next worst points are cells of the top row beside the key memories, where the
current of a cell runs through its M2 to M5 via stack. The extra straps cost 4% of
the M5 tracks of the slice.

Scan
~~~~

Flops are swapped to SDFH of the same drive after the floorplan, and the two
chains are stitched after the first global placement and again after the clock
tree. Chain 0 holds the core flops and chain 1 the ring flops. The flops are
grouped by the net on their clock pin, which after the tree is a leaf of it,
and the groups are taken in serpentine order over 21.6 um wide vertical stripes
by their centres, the flops of a group over 4.32 um wide stripes. The chain runs
east through the groups of the lower half and back west through the upper half,
so that both its ends lie near the scan ports on the west edge. The first stages of the synchronizers stay plain flops. SDFH has only QN,
so every stage inverts. A chain of odd length ends in an inverter and one of even
length in a buffer, so that a full shift returns ``scan_in`` unchanged at
``scan_out``. Each flop's place in its chain and its parity are written to
``scan_chains.txt`` beside the layout. At the top, where the RTL gates
``scan_out`` 0 to 7 with ``scan_en``, the ends of chains 8 and 9 pass an
AND2 with ``scan_en`` too, so that every scan output is low in functional
mode. ``scan_en`` is buffered as a tree by the
placement repair, to 24 loads per net at most.

Top
---

Outline
~~~~~~~

The die is two rows of three tiles with the north-east tile cut out for the crypto
block. The router takes a polygonal die, so the notch is outside the die and needs
no blockage. A tile is the slice's own size.

=========== ======================= ======================= =========================
row         west                    middle                  east
=========== ======================= ======================= =========================
north       ``u_slice0`` (MY)       ``u_slice1`` (R0)       notch
south       hub                     ``u_slice2`` (MY)       ``u_slice3`` (R0), strip
=========== ======================= ======================= =========================

============================================ =========================
item                                         size (um)
============================================ =========================
slice tile                                   145.638 x 147.96
north and south channel (between facing      11.988
pin edges)
row channel                                  11.88
east strip                                   20.034
core to die                                  1.08
south row above the core edge                1.08
die, outer box                               483.084 x 311.04
notch                                        177.66 x 150.12
die area                                     123,588 um2
============================================ =========================

The widths follow as 2 x 1.08 + 3 x 145.638 + 2 x 11.988 + 20.034 and the height
as 2 x 1.08 + 1.08 + 2 x 147.96 + 11.88. Sign-off measures the outer box,
150,258 um2, against the specification's 152,000 um2. The slices and the staging macros stand
on the same 2.16 um grid as the macros inside the slice, so that the slice's M4
pins land on the top's tracks: the south row starts at 2.16 um and the north row
at 162.0 um. The hub takes the south-west tile and the column under the north
channel, since ``u_slice2`` turns its back to it. The north channel opens at its
foot onto the hub's north-east corner. The south channel opens at its head onto
the notch's inner corner at (305.424, 160.92), where the request and fill buses
for slices 2 and 3 turn down after running along the row channel. The row channel
also keeps the supply straps of the two rows apart.

The two staging macros stand in the hub's south-east corner, about 10.8 um from
its south and east edges, with their pin edges facing a 14.04 um lane (MY at
(66.258, 12.96), R0 at (113.562, 12.96)).

Channel stages
~~~~~~~~~~~~~~

The registers that face a slice pin are held by inclusive regions during global
placement, found from the slice instances. Those of slices 0 and 1 (the request
channel registers, the result channel registers for bits 0 to 95 of each
direction and their credits) stand at the foot of the north channel, in a box
that reaches 24 um into the hub, the row channel and the channel itself. Those of
slices 2 and 3 stand at the head of the south channel below the notch, in a box
that reaches 24 um along the row channel on both sides and into the channel.
Each region holds 496 registers.

Pins
~~~~

============================================ ============ ======= ======
interface                                    edge         layer   pins
============================================ ============ ======= ======
lookup, ring, scan, clocks and resets        hub, west    M4      319
AXI read master                              hub, south   M5      335
results                                      east leg     M4      100
============================================ ============ ======= ======

The west pins stay below the hub's top (150.12 um) and the south pins west of the
north channel. The pin placer leaves the notch edges empty.

Layers
~~~~~~

The top routes signals on M2 to M7 and over the slices on M6 and M7, since the
slice blocks M1 to M5. M8 and M9 carry power only.

Power grid
~~~~~~~~~~

====== ================ ================ ============ ==================
layer  width (um)       VDD to VSS (um)  pitch (um)   role
====== ================ ================ ============ ==================
M1, M2 0.018            rows                          rails
M5     0.12             0.072            5.4          top cells
M6     0.288            0.096            5.4          joins slice pins
M7     0.544            0.128            10.8
M8     2.0              1.0              8.0          mesh
M9     2.0              1.0              8.0          mesh, feed points
====== ================ ================ ============ ==================

Vias between M6 and M7 are placed at a cut pitch of 0.078 um and between M8 and M9
at 0.114 um, because the default arrays break the cut spacing rules. Straps of
400 um need at least 1.0 um between VDD and VSS on M8 and M9. The kit gives M8 and
M9 no resistance, so the drop analysis sets 8.4e-3 and 8.9e-3 from the extraction
rules.

Static drop
~~~~~~~~~~~

Feed points on the M9 straps stand for the upper grid of the chip: one VDD point
every 40 um in both directions, and VSS points shifted by 20 um in both directions,
each on the nearest strap of its net. SRAMs draw the specification's figures. A
slice is counted at 80.5 mW: 45.5 mW of SRAMs, 25 mW of logic at placement and
10 mW allowed for its clock tree.

======================================== ========= =========
grid                                     VDD drop  VSS drop
======================================== ========= =========
M8/M9 1.6 um at 20 um                    4.26%     5.95%
M8/M9 2.0 um at 8 um, chosen             1.37%     1.82%
chosen, with the top's own cells         2.34%     2.39%
chosen, outline of the 155 um slices     1.08%     1.62%
same, slices with the park column        1.52%     2.13%
same, outline of the 145.6 um slices     1.64%     2.21%
======================================== ========= =========

The fourth row is the outline that follows from the routed slice, with the slices
and staging macros drawing their power and the top's cells not yet placed. It
has 88 VDD and 68 VSS feed points inside the L, against 68 and 54 before. On the
outline of the 145.6 um slices (route-04, last row) the L has 80 VDD and 68 VSS
points, and the drop rises with the current per point.

The top's analysis spreads a slice's current evenly over the points where its M6
straps land on the slice's pins, so the 11 extra pairs of the park column draw a
quarter of each slice's current in the model, and the drop rises (last row). Pins
that stop at the park memory's halo gave 1.18% and 1.60%.

The top's share is 2.5% of the rail. The figures above come from the router's
own drop solver, which on the routed top reads about a third of the drop that
sign-off's solver reads (run record top-ir-02), and from power allowances.

The routed top was therefore fed at the points again in sign-off's solver, with
every instance at its sign-off power on the workload (TT) drawn at 0.63 V and
each slice's current at the middle of its M5 straps. The 40 um pitch was over
the share on both rails, so the feed pitch is now 20 um (VSS points shifted by
10 um in both directions), 297 VDD and 288 VSS points in the L (run record
top-ir-02, layouts of release 1.0):

============================== ======== ========= ========= =========
feed pitch                     supply   revision  VDD drop  VSS drop
============================== ======== ========= ========= =========
40 um                          0.63 V   A0        3.43%     3.83%
40 um                          0.63 V   B0        3.48%     3.89%
20 um, chosen                  0.63 V   A0        2.44%     2.46%
20 um, chosen                  0.63 V   B0        2.47%     2.50%
20 um, chosen                  0.70 V   A0        1.97%     1.99%
16 um                          0.63 V   B0        2.35%     2.50%
============================== ======== ========= ========= =========

The worst drop was at slice 3, whose straps end at the notch. Closer points
gained little, because most of the rest lay along the slice's own M5 pin
straps, between the top's M6 landings and the middle of each strap, where
that model drew the slice's current: with the M5 resistance scaled by 0.01
the B0 figure falls to 0.63%, while M6, M7, or M8 and M9 made nearly ideal
take 0.3% to 0.5% off each (run record mend-02). The slice's cells draw
their current all along the straps, so the check now cuts each strap into
pieces of at most 2.7 um and draws the current evenly along them. At the
20 um pitch the routed top then drops 0.83% and 0.85% (A0), 0.84% and 0.86%
(B0, B1) and 0.87% and 0.89% (C0) at 0.63 V, the worst place a staging
memory of the top (run record mend-03). The 40 um pitch was not tried again
under this model. The flat run, with every cell of the slices at its own
power, reads the slice pins at 1.35% to 1.46% (integration notes, Drop).

Implementation
--------------

Both levels run the same stages after placement. Each stage saves its database
in ``build/layout/<level>/`` and reads only the one before it.

Placement
~~~~~~~~~

* Every switching port gets a buffer of its own, then design repair runs.
* ``scan_en`` is left free up to design repair, which builds its buffer tree,
  and is held low for setup repair. With it free, the scan ports would be timed
  against the core period, which only the 10 ns shift mode applies to.
* Setup is repaired at placement with 10 ps kept in hand for the routes.
* Congestion is judged by the global router with the same share of tracks kept
  back as at routing: 30% of M2, 25% of M3 and 10% of M4 to M7. The cells' pins
  are reached on M2 and M3, while M4 and M5 carry the long wires through the
  slice's channel and lanes, where few pins lie.

Clock tree
~~~~~~~~~~

* The memories' clock pins are taken off the clock before the tree is built.
  Otherwise the tree builder puts them on a tree of their own, clocked well
  before the registers that face them. Afterwards each memory gets a BUFx8 of
  its own beside its clock pin. Hung on a leaf directly, the key macros, whose
  pins lie at the far end of the key row, arrived 80 ps after the registers
  and slowed that leaf's clock to 84 ps of slew at the typical corner, over
  the 60 ps that ASAP7 allows at a clock pin.
* In the slice the memory buffer is fed from the branch two levels above the
  leaves whose driver is nearest; at the top, one level above. Fed one level
  above, the slice's memories were clocked 13 to 57 ps after the registers'
  mean, and each write-data input needed about 90 ps of hold delay, which
  repair put on the wire that the long write path shares. Two levels above,
  they are clocked 13 ps before to 38 ps after the mean, the hold buffers of
  the clock tree stage fell from 1,598 to 965, and the SRAM read paths gain
  the same time (outline-03). The key memories gain least, because their clock
  pins lie up to 105 um from that branch's driver.
* The tree is built of BUFx12f, BUFx8 and BUFx4f, and clock wires are
  estimated on M5 (19 ohm/um, against the platform's 51 ohm/um for clock
  nets). The tree builder's skew bound (25 ps in the runs recorded here, inside
  the 30 ps that port registers may spread) is an option of the tool and is
  set in the tool include.
* At the top, the slices are sinks with the insertion delay of their views, so
  their clock pins are reached that much earlier than the hub's and the east
  strip's registers. The view gives the latest clock pin of the slice, so a
  late memory in the slice makes every slice register early against the top.
* The scan chains are stitched again along the leaves of the tree, so that
  few links cross between branches and need hold buffers. Each chain runs away
  from the pin edge and back, so that both its ends lie near the scan ports.
* The SDC is read again with the tree built, so that the port delays count
  from the registers' mean clock arrival, and hold is repaired at the slow and
  fast corners together with 10 ps in hand, the scan enable free so that the
  shift paths are covered. Setup is repaired after it.

Routing and views
~~~~~~~~~~~~~~~~~

* After global routing, slew, hold and setup are repaired again on the routed
  wires.
* After detailed routing a repair stage extracts the wires and repairs only
  what breaks a slew or load limit or has negative slack, with the routed cells
  locked and only the nets whose pins changed routed again. On the slice the
  detailed routes of two write-data mux inputs of way 1 came to 350 ps of slew
  against the 320 ps limit, which their global routes had met (outline-03).
* The kit's technology LEF has no antenna rules, so ``check_antennas`` must
  come back empty, and no diode is inserted.
* Filler and decap cells of both Vt flavours go in before detailed routing.
* The final database and DEF are written before extraction. The extracted
  SPEF is read for each corner.
* The slice's LEF abstract and its timing views for the slow, typical and fast
  corners are written from the routed database, each corner in a session of
  its own and from the SDC without ``set_driving_cell``.
* The GDS is merged in KLayout from the final DEF, the kit's cell layouts and,
  at the top, the slice's GDS, with the platform's layer map. The fakeram
  macros have no layout and stay empty cells.
