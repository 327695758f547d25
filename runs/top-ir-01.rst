top-ir-01: feed pitch and M8/M9 mesh
====================================

The static drop of the top was run on its first floorplan, with the slices and
staging macros drawing their power and the top's cells not yet placed. Feed points
sit on the M9 straps every 40 um, VSS shifted by half a pitch. The first mesh was
far over the top's 2.5% share::

    M8/M9 1.6 um at 20 um: VDD 4.26%, VSS 5.95%

The current enters each slice at its M5 pins under the M6 straps, and most of the
drop lies in the spread from each feed point through M9 and M8. VSS fares worse
because its lattice, shifted by half a pitch, has 54 points inside the L against
68 for VDD.

================================ =========== ========= =========
mesh (M8/M9 width at pitch)      feed pitch  VDD       VSS
================================ =========== ========= =========
1.6 um at 20 um                  40 um       4.26%     5.95%
2.0 um at 20 um                  40 um       3.58%     5.06%
1.6 um at 20 um, M7 at 5.4 um    40 um       3.80%     5.41%
1.6 um at 10 um                  40 um       1.63%     2.80%
2.0 um at 10 um                  40 um       1.37%     2.27%
2.0 um at 8 um                   40 um       1.36%     1.85%
1.6 um at 20 um                  30 um       2.15%     3.51%
1.6 um at 20 um                  20 um       1.47%     2.52%
================================ =========== ========= =========

The grid now has M8 and M9 at 2.0 um, the widest the kit allows, every 8 um, and
keeps the 40 um feed pitch. With the real top netlist the drop was 1.37% and
1.82%, and with the top's 33,102 cells placed 2.34% and 2.39%, worst in the
ingress hash logic. That leaves little margin. The analysis used the tool's
default activity and the kit's resistances set for M8 and M9, and the slice's own
0.5% has not been run.
