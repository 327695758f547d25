outline-03: memories clocked one level higher in the tree
=========================================================

Outline-02 placed the band at 53% of the rows but missed setup by 127 ps at
global route, on the write path into way 1's key memory, where the hold
buffers of the memory inputs lay on the long path. Until now each memory's
clock buffer was fed from the branch one level above the leaves whose driver
stands nearest the memory's clock pin. This run feeds it from two levels above
the leaves (``slice_memory_clock_levels``), with outline-02's outline, lanes
and band, and the same netlist.

Memory clocks
-------------

Clock arrival at the slow corner after the tree, midway between early and
late, against the mean of the registers (outline-01, whose tree had the old
feed, and this run):

============================== ====================== ======================
memory                         one level above        two levels above
============================== ====================== ======================
park store                     +12.7 ps               -7.6 ps
handle memories                +22 to +28 ps          -13 to +18 ps
key memories, way 0            +39 to +41 ps          +14 to +17 ps
key memories, way 1            +55 to +57 ps          +21 to +38 ps
============================== ====================== ======================

The key memories gain least, because their clock pins lie at the far end of
the key row, up to 105 um from the branch driver that now feeds them.

Results
-------

========================== ================ ================ =========================
figure                     outline-02       outline-03       notes
========================== ================ ================ =========================
die (um)                   145.638          145.638          21,549 um2
rows used, clock tree      53.1%            52.6%
WNS / hold, clock tree     +139.8 / +10.1   +197.5 / +10.4   ps, flow's estimate
hold buffers, clock tree   1,598            965
edges over the reserve     1,237            910              before the routing repairs
tightest spot              128% (lane 1)    125% (lane 1)    at (112.9, 62.7) um
WNS / TNS, global route,   -34.8 / -118     -123.7 / -340
before repair
WNS / TNS / hold, global   -127.2 / -868    +2.0 / 0         after the repairs
route, after repair        / +10.3          / +10.2
hold buffers, routing      355              363
rows used, routed          --               53.1%            5,519 um2 of cells
WNS / TNS / hold, routed   --               +82.7 / 0 / +9.2 extracted, 1.111 ns
DRC markers                --               0
========================== ================ ================ =========================

The worst path before the routing repairs is still the write path into way
1's key memory, now with no hold buffer at the pin. An AO32x2 of the way's
write-data mux drives 13.8 fF to ``wd_in[61]`` over 410 ps. The mux stands in
the lane's interface region, the lower 18 um of the lane, because its data
inputs come from the band, while the memory's pins spread over the 84 um of
the key macro's edge. Repair buffered these wires, and detailed routing gave
80 ps back, as it did in outline-01.

Outcome
-------

The slice meets the die area goal (21,549 um2 against 21,830 um2) with its
rows 53.1% filled, and routes clean at 1.111 ns with +82.7 ps of setup and
+9.2 ps of hold in the flow's extraction. This outline is kept. The top is
laid out on it in route-04.

Not tried: placing the write-data muxes beside their memory pins instead of
in the interface region, which would shorten the weak wires and empty the
lane mouths, and a feed for the key memories that does not cross the key row.
