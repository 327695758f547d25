slice-place-01: routing channel kept free of cells
==================================================

The first slice placement ran on a scratch netlist of 27,331 cells with the slice's
ports and macros, before the first synthesis. Placement timing was close
(-8.7 ps), but global routing left 1,208 gcell edges over capacity, all of them
horizontal, on M4 (909) and M2 (298)::

    Tightest area (54.7, 60.4) (57.0, 62.7) um: 162% of what detailed routing can fill

The overflow sat at the lower mouths of the two lanes and in the channel under the
inner key macros. The slice has no horizontal layer above its macros, so every
horizontal wire between the band and the lanes must pass the channel. The placer
had filled the channel with logic, whose pins took most of M2 there.

A soft placement blockage now covers the channel east of the band. After it the
router found room for every net (0 edges short, tightest area 138%). The worse
slack after the change came from a ripple counter of the scratch netlist that the
placer pulled apart and says nothing about the real slice.

=================== ========== ========== ============
channel             WNS (ps)   overflow   tightest
=================== ========== ========== ============
placeable           -8.7       1,208      162%
soft blockage       -112.6     0          138%
=================== ========== ========== ============
