slice-place-02: first synthesis, width from the rows
====================================================

The first synthesis gave 22,627 cells (7,340 registers) and 4,307 um2 after the
scan swap. With the routing channel counted as rows, 53% gave a core 111.726 um
wide, which left a band of 18.9 um along the pin edge. Placement met the clock
with room to spare, but global routing failed badly::

    worst slack max 60.86
    47% of the die asks for more than detailed routing can fill, up to 379%
    M2 12036, M4 12640 edges over capacity

The band was filled by the park store (3,566 cells), the ring node and the result
queues, so the placer spread the miss-status table over the lanes and the far
side of the slice (2,762 of its 6,846 cells in lane 1). Between 1,200 and 1,460
nets then crossed each key macro column.

The channel is now a keep-out and is left out of the row area, so the width went to
123.228 um and the band to about 30.9 um (slice-place-03).
