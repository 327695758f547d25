route-03: both levels after the input FIFO change
=================================================

The slice now has one 8-place input FIFO per direction with its own credits,
the top has no limit on outstanding lookups, and the top's configuration
keeps a committed set on the ring side. Both levels were synthesized and laid
out again from the floorplan with unchanged scripts, then once more from the
routing stage after the fix below. All figures are from ``make layout`` at
1.111 ns on the committed scripts.

Synthesis
---------

The second FIFO adds 1,166 registers to the slice (8,821 in all) and the
committed set 142 ring flops to the top.

========================= ============ ============
figure                    before       after
========================= ============ ============
slice cells, synthesized  22,675       24,911
top cells, synthesized    32,293       32,587
slice cells, routed       27,482       30,319
top cells, routed         49,319       50,206
slice rows used           42.6%        47.9%
========================= ============ ============

The key and bucket buses now pass a 2:1 mux on the direction before the
install unit's mux. Synthesis put 67 ps of margin on the key macros' write
data and 79 ps on their addresses, against 269 ps and 380 ps before. After
routing the worst core path of the slice is still in the install unit
(u_install.state to u_install.bucket1, +127 ps), and the FIFO head to the key
macro follows at +130 ps.

Scan enable slew
----------------

A whole sign-off of the slice from this layout failed ``electrical`` on 8
clock gate SE pins::

  fail slew/func/SS: 8 pins over; worst u_mshr.gen_entry[11].u_outcome_gate.u_icg/SE 0.3377 ns (at most 0.32)

The routing stage repaired slew with the scan enable held at 0 by case
analysis, which leaves its tree out of the repair, while routing lengthens
its wires. The stage now frees the scan enable before the slew repair as
well as before the hold repair. Both levels were routed again.

Results
-------

============ ============== ========== ========== =========== ===== ==========
level        stage          WNS (ps)   TNS (ps)   hold (ps)   DRC   rows
============ ============== ========== ========== =========== ===== ==========
slice        placement      +188.8     0          +7.0        --    45.1%
slice        clock tree     +204.5     0          +10.0       --    47.3%
slice        global route   +89.0      0          +12.4       --    47.9%
slice        routed         +140.5     0          +12.1       0     47.9%
top          placement      +181.9     0          +12.2       --    21.6%
top          clock tree     +68.6      0          +10.2       --    23.4%
top          global route   +83.5      0          +11.3       --    24.7%
top          routed         +93.2      0          +10.6       0     24.7%
============ ============== ========== ========== =========== ===== ==========

The top's static drop is unchanged at 1.52% on VDD and 2.13% on VSS.

The slice's band is fuller. After global routing 853 gcell edges of the slice
exceed the capacity that the router keeps after its reserve (7 before), all
with free tracks; the tightest spot, at (26.2, 69.5) um in the band where the
two FIFOs sit, is at 114% of what detailed routing can fill, and 4.9% of the
die is above 100%. Detailed routing still ended with no violation. At the top
13 edges exceed the reserve, all with free tracks. The whole sign-off runs on
this layout are in signoff-02.
