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

Seen in R0, the pins are on the west edge and the band along it holds the
miss-status table, install unit, issue FIFO, result queues, ring node and the park
macro. Each way has a lane between its two key macros, whose pin edges face the
lane. The handle macros stand below their key macros with the same pin edge. The
two inner key macros stand back to back, so that their pins face away from each
other.

===================== ================ ======= ===================== =============
instance (slot k)     macro            orient  lower left (um)       pins face
===================== ================ ======= ===================== =============
key, slot 0 (way 0)   fakeram_256x128  MY      (37.368, 61.020)      lane 0
key, slot 1 (way 0)   fakeram_256x128  R0      (67.068, 61.020)      lane 0
key, slot 2 (way 1)   fakeram_256x128  MY      (83.808, 61.020)      lane 1
key, slot 3 (way 1)   fakeram_256x128  R0      (113.508, 61.020)     lane 1
handle, slot 0        fakeram7_256x32  MY      (45.738, 0.540)       lane 0
handle, slot 1        fakeram7_256x32  R0      (67.068, 0.540)       lane 0
handle, slot 2        fakeram7_256x32  MY      (92.178, 0.540)       lane 1
handle, slot 3        fakeram7_256x32  R0      (113.508, 0.540)      lane 1
park store            fakeram7_64x28   R0      (20.574, 139.050)     band
===================== ================ ======= ===================== =============

Slot k is way k/2, slot k%2 in the probe unit. The scripts find the macros by
master and take them in order of their instance names, which runs in slot order.
Every macro sits on the site and row grid. The key macros are flush with the core's
north and east edges and the handle macros with its south edge, because row pieces
shorter than 14 um beside a macro get no tap from the tap inserter. The scripts
still check every row for a tap and add one where it is missing.

Height
~~~~~~

The height follows from the macros and the routing channel between them:

* key macro 84.0 um, handle macro 42.0 um;
* routing channel 18.48 um, from the handle row's top to the key row's bottom row
  boundary;
* 0.54 um between core and die at both edges.

That gives a core of 536 rows (144.72 um) and a die 145.8 um tall. The channel
exists because M2 and M4 are the slice's only horizontal layers and both are
blocked over the macros.

Width
~~~~~

The width is set so that standard cells fill 53% of the placement rows, which cover
the core less the macros, their halos and the routing channel. The cell area is
taken after the scan swap, before taps, buffers and the clock tree.

======================================== ===============
item                                     value
======================================== ===============
cells of the first synthesis             22,142
registers                                7,306
cell area after the scan swap            4,328 um2
rows needed at 53%                       8,166 um2
key macros across                        4 x 16.72 um
lanes                                    2 x 12.96 um
core width                               123.228 um (2282 sites)
band (pin edge to first key macro)       about 30.9 um
die                                      124.308 x 145.8 um (18,124 um2)
======================================== ===============

The width is fixed again at RTL freeze from the last synthesis. The floorplan
stage prints the row area that the target needs, and the check holds the placed
slice to 50% to 58%.

Keep-outs
~~~~~~~~~

* Halo of 1.08 um beside and 0.54 um above and below each macro. No row lies
  inside it.
* The routing channel east of the band has a soft placement blockage. The placer
  keeps out of it, repair may put buffers there, and its rows stay so that their
  rails join the lane straps to those of the band.
* No macro comes nearer to the pin edge than a halo.
* The fakeram pins need about 50 ps of hold at every corner. The lanes, 12.96 um
  between facing pin edges, leave room for about five hold buffers per input.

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
* The macros' M4 supply bars join the straps where they cross.

The slice's share of the static drop is 0.5% of the rail. It has not been run at
the slice level yet.

Scan
~~~~

Flops are swapped to SDFH of the same drive after the floorplan, and the two
chains are stitched after the first global placement in serpentine order over
4.32 um wide vertical stripes. Chain 0 holds the core flops and chain 1 the ring
flops. The first stages of the synchronizers stay plain flops. SDFH has only QN,
so every stage inverts. A chain of odd length ends in an inverter and one of even
length in a buffer, so that a full shift returns ``scan_in`` unchanged at
``scan_out``. Each flop's place in its chain and its parity are written to
``scan_chains.txt`` beside the layout. ``scan_en`` is buffered as a tree by the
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
slice tile                                   124.308 x 145.8
north and south channel (between facing      11.988
pin edges)
row channel                                  11.88
east strip                                   20.034
core to die                                  1.08
die, outer box                               419.094 x 305.64
notch                                        156.33 x 147.96
die area                                     104,961 um2
============================================ =========================

The widths follow as 2 x 1.08 + 3 x 124.308 + 2 x 11.988 + 20.034 and the height as
2 x 1.08 + 2 x 145.8 + 11.88. The hub takes the south-west tile and the column
under the north channel, since ``u_slice2`` turns its back to it. The north channel
opens at its foot onto the hub's north-east corner. The south channel opens at its
head onto the notch's inner corner at (262.764, 157.68), where the request and fill
buses for slices 2 and 3 turn down after running along the row channel. The row
channel also keeps the supply straps of the two rows apart.

The two staging macros stand in the hub's south-east corner, 10.8 um from its
south and east edges, with their pin edges facing a 14.04 um lane (MY at
(44.928, 11.88), R0 at (92.232, 11.88)).

Pins
~~~~

============================================ ============ ======= ======
interface                                    edge         layer   pins
============================================ ============ ======= ======
lookup, ring, scan, clocks and resets        hub, west    M4      319
AXI read master                              hub, south   M5      335
results                                      east leg     M4      100
============================================ ============ ======= ======

The west pins stay below the hub's top (146.88 um) and the south pins west of the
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

================================ ========= =========
grid                             VDD drop  VSS drop
================================ ========= =========
M8/M9 1.6 um at 20 um            4.26%     5.95%
M8/M9 2.0 um at 8 um, chosen     1.37%     1.82%
chosen, with the top's own cells 2.34%     2.39%
================================ ========= =========

The top's share is 2.5% of the rail. The 40 um feed pitch is kept and the mesh
carries the spread. The drop with the top's cells is worst in the ingress hash
logic of the hub. It uses the analysis tool's default activity, not the workload's.
