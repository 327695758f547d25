eco-b0-02: B0 rounds on the routed A0 levels of the new outline
===============================================================

``make eco-b0`` ran in the clean run of signoff-03 on the A0 databases of
that run, at 1.111 ns in the functional mode and on the flow's own
extraction, with the margins of 10 ps setup and 10 ps hold. A round repairs
only the kind of slack that misses its margin, and another round follows
while any endpoint misses, three rounds at most.

============ ======= ============== ============== ======== ======== ========= =========
level        round   setup (ps)     hold (ps)      added    resized  moved     share
============ ======= ============== ============== ======== ======== ========= =========
slice        1       +82.7, +82.5   +9.2, +13.7    397      0        0         1.33%
top          1       +95.2, +95.2   +10.3, +10.3   0        0        0         0.00%
============ ======= ============== ============== ======== ======== ========= =========

Slack is given before and after the round. One round met the margins at
each level. The slice's 397 cells are hold buffers. The detailed route of
the round ended with no violation, and 839 nets were routed again.

``make check-eco`` counted 397 of 29,755 slice cells and 0 of 49,674 top
cells touched over the rounds, with pins and outline unchanged, and the SLVT
share after the round at 0.00% (one SLVT cell among 30,152 in the slice).
``make equiv-b0`` proved the round's netlist of each level equal to its A0
netlist register by register, and ``make equiv-b0-bad`` saw the proof fail
on a netlist with one AND gate turned into an OR.

Frozen form
-----------

The slice's round changed cells, so its B0 sign-off's ``[frozen]`` table
started from the A0 DEF and kept ports, clock tree, logic, pins and
outline: all five passed, with 397 cells added and 839 nets rerouted. The
top's round changed nothing, so its table started from the A0 netlist and
kept ports, netlist, clock tree and logic, because the check refuses a
start equal to the final layout: all four passed (signoff-03).

The flow's extraction puts about 9% more wire capacitance on the slice than
the sign-off extraction, so the round judges on the pessimistic side.
