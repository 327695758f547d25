B0 timing ECO
=============

B0 runs the engine at 900 MHz (1.111 ns) on the routed A0 database. The RTL,
synthesis, floorplan, pins, macros, power grid and clock tree stay as A0
froze them, and each level may add, resize or move at most 3% of its
standard cells. Because every stage of A0 was built for 1.111 ns, we expect
B0 to need one round with few or no changes.

Rounds
------

``make eco-b0`` runs the rounds of the slice first and then those of the
top, whose rounds read the slice's final B0 views. A round is
``flow/eco.tcl`` with the margins in ``flow/settings/eco.tcl`` (10 ps of
setup and of hold, as in the A0 repairs).

* Round 1 reads the frozen A0 database and SPEF of the level from
  ``build/layout/<level>``, which it never writes.
* Each further round reads the database and SPEF of the round before.
* Each round writes its database, DEF, netlist, SDC, SPEF, reports and log
  to ``build/layout_b0/<level>/round<N>``, and its folder name to
  ``rounds.txt`` there.
* After the last round its database is copied to
  ``build/layout_b0/<level>``, where the B0 sign-off, the slice's views, the
  GDS and the hand-off read it.

A round times the level at 1.111 ns in the functional mode, at the slow and
fast corners, on the extraction of its start. Where the worst hold or setup
endpoint lies below its margin, the fill is removed, every existing cell is
locked, and that check is repaired, hold first. Only the cells that the
repair adds or resizes are legalised, and only their nets are routed again.
A round whose route leaves a violation stops with an error. It then extracts
the level again and times it as the next round would.

Setup repair swaps no pins, clones no gate, removes no buffer and skips the
last-gasp pass. Each of these would rewire existing cells or touch the
clock tree, which B0 freezes. Hold repair runs only where hold misses its
margin, because a hold repair of a level that meets it still pads the
endpoints just above the margin, with hundreds of buffers on the slice.

The rounds stop at the first of these:

* every endpoint meets both margins after the round;
* the round changed no cell, so a further round would repeat it;
* the third round has run.

Three rounds are enough because the first round repairs on the global
router's estimate, the second repairs the endpoints that extraction after
detailed routing puts back below a margin, and the third takes what the
second round's routing disturbed. Endpoints that still miss after that need
a changed repair rather than more cells out of the 3%. The make variable
``B0_ROUNDS`` holds the limit. ``B0_PERIOD`` can be given on the command
line to exercise more rounds at a stricter period, with ``-W
flow/settings/eco.tcl`` so that make runs them again.

Counts and checks
-----------------

Each round prints its start slack, the cells that it added, resized, moved
and removed against its own start, and its slack at the end. ``make
check-eco`` counts again from the DEFs with ``scripts/eco_counts.tcl``:

* every round against its own start;
* the final B0 DEF against the A0 DEF;
* every cell that any round touched, counted once, over the A0 level's
  standard cells.

The last figure is held to the limit. It includes a cell that one round
added and a later one removed, so it is never below the final DEF's count
against A0. Fill, decap, tap cells and macros are not counted.

================================== ===================================================
check                              command
================================== ===================================================
cells touched over the rounds, 3%  ``make check-eco`` (``check-eco-slice``,
at most, pins and outline of each  ``check-eco-top``)
round unchanged
SLVT share after each round, 28%   ``make check-eco``
at most
each round's netlist equal to the  ``make equiv-b0``, register by register, scan
A0 netlist                         included, every round in its own folder
the count fails above the limit,   ``make check-eco-bad``: one round at 10%, a moved
on a moved pin and on rounds that  pin, and two rounds of 3% that touch 4% together
add up                             (2% against A0 alone)
the proof fails on a changed gate  ``make equiv-b0-bad``
sign-off at 1.111 ns, frozen base  ``signoff run signoff/fle_slice_b0.toml``, then the
                                   top's
================================== ===================================================

Frozen table
------------

The B0 sign-off configurations share every table with A0 except the files,
the functional period (1111 ps, stricter than the locked A0 clock) and the
``[frozen]`` table. The check compares the final B0 layout with a start, and
the right start depends on the outcome of the rounds:

=========================== ==================================== =======================================
outcome                     start                                keep
=========================== ==================================== =======================================
netlist unchanged from A0   ``build/layout/<level>/final.v``     ``ports``, ``netlist``, ``clock_tree``,
                                                                 ``logic``
cells added or resized      ``build/layout/<level>/final.def``   ``ports``, ``clock_tree``, ``logic``,
                                                                 ``pins``, ``outline``
=========================== ==================================== =======================================

Where the rounds left the netlist as it was, the B0 DEF equals the A0 DEF,
and the check refuses a start that equals the final layout. So the start is
the A0 netlist, and the table holds every cell and connection. Where a round
added or resized cells, the ``netlist`` item fails on the first buffer.
The start is then the A0 DEF, and the table holds what B0 freezes: ports,
clock tree, logic (sizes and buffers may differ) and the pin shapes and
outline. ``placement`` is left out, because an ECO may move cells within its
3%. The round itself keeps the other cells in place and the power grid as
it was, since it locks every existing cell and routes no supply net.

``make eco-b0`` writes the table of each level to
``build/layout_b0/<level>/frozen.toml``, choosing the form by comparing the
final B0 netlist with the A0 netlist, and the B0 configurations include that
file. ``signoff run`` on a B0 configuration therefore needs ``make eco-b0``
first and no edit in either outcome. The A0 configurations, which CI runs,
do not include it.

Result
------

On the release layouts (run record eco-b0-02, in the clean run of
signoff-03) one round sufficed at each level:

============ ====================== ====================== ========= ======== ============
level        setup before, after    hold before, after     added     share    frozen form
============ ====================== ====================== ========= ======== ============
slice        +82.7, +82.5 ps        +9.2, +13.7 ps         397       1.33%    A0 DEF
top          +95.2, +95.2 ps        +10.3, +10.3 ps        0         0.00%    A0 netlist
============ ====================== ====================== ========= ======== ============

The slice's A0 hold after routing was 0.8 ps under the 10 ps margin, so its
round added 397 hold buffers and changed the netlist, and its B0 sign-off
started from the A0 DEF. The top met both margins and its round changed
nothing, so its B0 sign-off started from the A0 netlist, the only start the
check takes when the final layout equals the base. Both proofs passed, the
SLVT share stayed at 0.00%, and both B0 levels gave SIGNOFF PASS at 1.111 ns
(signoff-03).

On the earlier outline a single round touched no cell at either level
(eco-b0-01), and a 15 ps hold margin would have touched 4% of the slice's
cells and 10% of the top's, so the margins stay those of the A0 repairs.
The flow's own extraction puts about 9% more wire capacitance on the slice
than the sign-off extraction, so a round judges on the pessimistic side.

B1 functional ECO
-----------------

B1 changes two counters of B0 after netlist freeze: STRAY_COUNT and
VICTIM_DROPS stop at 0xFFFF until their core domain is reset, and the other
seven counters keep wrapping (interface, Ring). It is made as an ECO on the
routed B0 databases of both levels at 1.111 ns, the slice first and then
the top with the B1 slice's views, so the frozen RTL, testbench and scripts
still rebuild A0, B0 and C0.

* The RTL and testbench changes are patches in ``eco/b1/``, applied by
  ``make b1-sources`` to a copy in ``build/b1/src``. A patch that does not
  apply exactly stops the target, and CI applies them on every push.
* ``eco/b1/tb.patch`` adds the run ``saturate`` (verification notes, B1
  counters, and run record b1-bench-01). It passes on the patched RTL and
  fails on the frozen RTL, whose counters wrap.
* ``make b1-synth`` synthesizes the patched RTL as A0 was synthesized, at
  1.111 ns, into ``build/b1/synth``. These netlists are what the B1 sign-off
  holds the B1 layouts to.
* The bases hold no spare cells, so B1 is an all-layer ECO: new cells go
  into free sites next to the logic that they serve, and the floorplan,
  pins, macros, power grid and clock tree stay as in B0. Each level may add,
  resize or move at most 3% of its standard cells, as in B0.

Patch
~~~~~

``make eco-b1`` runs ``flow/eco_b1.tcl`` on a copy of each level's routed
B0 database, with the counters named in ``flow/settings/eco_b1.tcl``. In
the B0 netlist each counter bit is a scan flop with only a QN output, whose
D pin takes the next state (0 while the synchronous reset is asserted, else
the bit plus the carry). The patch leaves that logic as it is and adds a
hold term in front of each D pin:

============================ ======================= ==========================================
cell                         count per counter       function
============================ ======================= ==========================================
``OR4x1``                    4, then 1               some bit of four is 0, then some bit is 0
``INVx1``                    1                       reset asserted, from the nearest net of
                                                     the reset register's buffer tree
``NOR2x2``                   1                       hold: every bit is 1 and reset released
``OR2x2``                    16                      next state of the bit, or 1 while held
============================ ======================= ==========================================

So each B1 bit's next state is the B0 next state, except that it stays 1
when all sixteen bits are 1 and the reset is released. Reset still clears
the counter, since the hold term is 0 while it is asserted. The new cells
are placed beside the flops that they serve, and every B0 cell is locked,
so legalisation moves only the new ones.

The round then goes on as a B0 round: the nets of the new cells and of the
flops whose D pin changed net lose their wires and are routed again, the
level is extracted, and a check below its margin is repaired (hold first).
Further rounds, if needed, are B0 rounds (``flow/eco.tcl``) on the round
before, up to three in all. Each round writes to
``build/layout_b1/<level>/round<N>`` and the last is copied up, as in B0.

Proofs and checks
~~~~~~~~~~~~~~~~~

The B1 sign-off configurations (``signoff/fle_slice_b1.toml`` and
``signoff/fle_top_b1.toml``) take the locked limits and B0's tables, with
the patched design and bench, the resynthesized netlists, the B1 layouts at
1.111 ns and a ``[frozen]`` table against B0's final DEF. The table keeps
ports, clock tree, placement (no B0 cell moved or removed), pins, pin
order and outline. Logic and netlist are left out, because the patch
changes the counters' next state.

=================================== =================================================
check                               command
=================================== =================================================
B1 netlist against its B0 netlist,  ``make equiv-b1``: a strict proof must fail at
unequal exactly at the changed      each point in ``eco/b1/unequal/<level>.txt`` and
counter's next state                at no other, and a sweep of all compare points
                                    must leave none undecided
the proof fails on B0 against       ``make equiv-b1-bad``
itself and on a changed gate
cells touched, 3% at most, pins and ``make check-eco-b1``
outline unchanged, SLVT share
reset, scan, SLVT, utilization,     ``make checks-b1`` (``checks-b1-bad`` for the bad
clocks, flat timing on B1           inputs)
saturate on the RTL, on the B1      ``make b1-bench``, ``b1-gate-saturate``, and
netlists, failing on B0's           ``b1-bench-bad``, ``b1-gate-saturate-bad``
drop at the feed points             ``make top-ir-routed-b1``
=================================== =================================================

Result
~~~~~~

One round sufficed at each level (run record b1-eco-01):

============ ====================== ====================== ========= ======== ==========
level        setup before, after    hold before, after     added     share    rounds
============ ====================== ====================== ========= ======== ==========
slice        +82.5, +82.5 ps        +13.7, +13.7 ps        23        0.08%    1
top          +95.2, +95.2 ps        +10.3, +10.3 ps        23        0.05%    1
============ ====================== ====================== ========= ======== ==========

No B0 cell was moved, resized or removed, and the SLVT share stayed at
0.00%. The proofs found exactly the sixteen expected points unequal at each
level and proved every other point equal.
