b1-eco-01: B1 counter patch on the routed B0 levels
===================================================

``make eco-b1`` ran ``flow/eco_b1.tcl`` on copies of the B0 databases of
release 1.1.1 (``build/layout_b0``), the slice first and then the top with
the B1 slice's views, at 1.111 ns in the functional mode and on the flow's
own extraction, with B0's margins of 10 ps setup and hold.

Each counter is sixteen scan flops whose D pin takes the next state. The
patch adds, per counter, four ``OR4x1`` (some bit of four is 0), one
``OR4x1`` over those, an ``INVx1`` on the nearest net of the reset
register's buffer tree, a ``NOR2x2`` for the hold term and an ``OR2x2`` in
front of each D pin:

.. code-block:: text

   eco eco_b1_u_status_count: reset from net17589 (as the register), driver 2.8 um from the counter
   eco patch: 23 cells added
   eco cells: 23 added, 0 resized, 0 moved, 0 removed of 30152 (0.08%)
   eco end: setup 82.5 ps, hold 13.7 ps, margins met

   eco eco_b1_u_fetch_stray_count: reset from net15091 (as the register), driver 1.6 um from the counter
   eco patch: 23 cells added
   eco cells: 23 added, 0 resized, 0 moved, 0 removed of 49674 (0.05%)
   eco end: setup 95.2 ps, hold 10.3 ps, margins met

============ ======= ============== ============== ======== ======== ========= =========
level        round   setup (ps)     hold (ps)      added    resized  moved     share
============ ======= ============== ============== ======== ======== ========= =========
slice        1       +82.5, +82.5   +13.7, +13.7   23       0        0         0.08%
top          1       +95.2, +95.2   +10.3, +10.3   23       0        0         0.05%
============ ======= ============== ============== ======== ======== ========= =========

Slack is given before and after the round, after detailed routing and
extraction. The counters' paths are far from the worst, so neither figure
moved and no repair ran. Legalisation moved the new cells by at most 1.2 um
from the flops that they serve, and no B0 cell moved. The detailed route of
the changed nets ended with no violation after its second pass (10 in the
first), and took under a second at each level.

A first attempt named each new cell as its output net. The level's layout
was written, but the sign-off command's netlist reader refused a cell and a
net of one name in the final netlist, and its netlist, frozen and gate
simulation checks stopped. The cells now take the net's name with
``_gate`` appended. Nothing else changed between the two attempts.

Counts and proofs
-----------------

``make check-eco-b1`` counted 23 of 30,152 slice cells and 23 of 49,674 top
cells touched against B0, with pins and outline unchanged, and the SLVT
share at 0.00% after the round (one SLVT cell at each level, as in B0).

``make equiv-b1`` held each B1 netlist against its B0 netlist, register by
register. At each level the strict proof ended not equivalent at exactly
the sixteen expected points, and the sweep of all compare points found the
same sixteen unequal and left none undecided:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give, 16 compare points seem to differ and 0 are not decided
   PASS unequal points: exactly the 16 expected points differ, every other point is equal

============ =================================================== ==================
level        unequal points (next state)                         compare points
============ =================================================== ==================
slice        ``u_status.count[6][0]`` to ``[15]`` (VICTIM_DROPS) 36,396
top          ``u_fetch.stray_count[0]`` to ``[15]``               49,339
============ =================================================== ==================

``make equiv-b1-bad`` saw the check fail on B0 against itself (no
difference) and on the B1 slice with one AND gate of the base turned into
an OR (398 differences, 18,005 points undecided in the sweep).

Sign-off
--------

The sign-off command judged both B1 levels at commit ad70893 with
``signoff/fle_slice_b1.toml`` and ``signoff/fle_top_b1.toml``: the patched
design and bench from ``build/b1/src``, the resynthesized patched RTL as
the synthesized netlist, 1.111 ns, and a ``[frozen]`` table against the B0
DEF of each level. A first slice run passed every check but the record,
which had no B1 row yet; the run with ``--record`` then passed, and the
top's run with ``--record`` failed only its levels check on that first
slice report. The top's run after it passed.

============ ======================= ================= ============ ======== ==========
level        setup, hold (SS)        drop (0.7 V)      power (TT)   frozen   verdict
============ ======================= ================= ============ ======== ==========
slice        +104.1, +13.5 ps        0.37%, 0.35%      75.6 mW      6 of 6   SIGNOFF PASS, 29 checks
top          +97.2, +10.3 ps         1.83%, 1.72%      334.1 mW     6 of 6   SIGNOFF PASS, 31 checks
============ ======================= ================= ============ ======== ==========

The frozen items (ports, clock tree, placement, pins, pin order and
outline) found no change at either level. Both equivalence checks, against
the resynthesized netlist and against the patched RTL, passed, compared
with ``scan_en`` at 0. The gate simulation ran the twelve locked runs from
four starts on the resynthesized and the final netlist of each level. The
mutants' draw caught 29 of 30 and 19 of 20 in the slice, with the two
survivors of B0's draw; no mutant of the draw fell in the saturation
logic, which the locked runs never reach. Figures are as B0's except the
synthesized cells (25,119 and 32,669, from the patched RTL) and the routed
cells (30,175 and 49,697).

Own checks
----------

``make checks-b1`` passed on these layouts: reset simulation of the patched
RTL and of the B1 netlists, scan shift through 2 and 10 chains, SLVT share
0.00%, slice utilization 53.4%, the clocks at the port registers, and flat
timing at 1111 ps (setup +82.5 ps, fast hold +4.3 ps) and in shift mode.
``make checks-b1-bad`` saw the scan and clock checks fail on their bad
inputs built from the B1 layouts. ``make top-ir-routed-b1`` read 2.47% on
VDD and 2.50% on VSS at the feed points, as B0, within the top's share.

``make b1-gate-saturate`` passed on the final B1 netlists of both levels
(795,750 cycles, 410 to 974 s on a loaded machine), and
``make b1-gate-saturate-bad`` failed on B0's with the three errors of the
frozen RTL, so it passed.
