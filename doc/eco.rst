B0 timing ECO
=============

B0 runs the engine at 900 MHz (1.111 ns) on the routed A0 database. The RTL,
synthesis, floorplan, pins, macros, power grid and clock tree stay as A0
froze them, and each level may add, resize or move at most 3% of its
standard cells. Because every stage of A0 was built for 1.111 ns, we expect
B0 to need few or no changes.

Round
-----

A round is ``flow/eco.tcl`` with the margins in ``flow/settings/eco.tcl``.
It reads a level's ``6_final.odb`` and SPEF from ``build/layout`` and writes
the patched database to ``build/layout_b0``, so the A0 database is never
changed and ``make`` rebuilds both. The slice goes first, and the top's
round reads the slice's B0 views.

* The round times the level at 1.111 ns in the functional mode, at the slow
  and fast corners on the A0 extraction.
* Where any endpoint lies below the margins (10 ps of setup and of hold,
  as in the A0 repairs), the fill is removed, every existing cell is
  locked, hold and then setup are repaired, and the new and resized cells
  are legalised. Only the nets whose pins changed are routed again.
* Where every endpoint meets the margins, the round changes nothing.
* The round writes the database, DEF, netlist, SDC and SPEF, and counts
  added, resized, moved and removed cells in ``reports/eco_counts.txt``.

Checks of a round
-----------------

================================== =============================================================
check                              command
================================== =============================================================
cells touched, 3% at most          ``make check-eco`` (``scripts/eco_counts.tcl`` on both DEFs)
SLVT share after the round         ``make check-eco``
B0 netlist equal to the A0 netlist ``make equiv-b0``, register by register, scan included
the proof fails on a changed gate  ``make equiv-b0-bad``
sign-off at 1.111 ns, frozen base  ``signoff run signoff/fle_slice_b0.toml``, then the top's
================================== =============================================================

The B0 sign-off configurations share every table with A0 except the files,
the functional period (1111 ps, stricter than the locked A0 clock) and a
``[frozen]`` table. Its start is the A0 netlist, and it holds ports, every
cell and connection, the clock tree and the logic. A round that changes no
cell leaves the B0 DEF equal to the A0 DEF, and the check does not take a
start that equals the final layout, so the A0 DEF cannot be the start.
``make check-eco`` compares placement, pins and the outline of the two
DEFs instead. A round that adds or resizes cells must hold ``logic`` in
place of ``netlist``.

Result
------

The first round on the routed A0 levels found every endpoint within the
margins at 1.111 ns (slice +140.5 ps setup and +12.1 ps hold, top +93.2 ps
and +10.6 ps in the flow's extraction) and touched no cell (run record
eco-b0-01). Both B0 levels then gave SIGNOFF PASS at 1.111 ns (run record
signoff-02). A round with a 15 ps hold margin would have touched 4% of the
slice's cells and 10% of the top's, over the 3% limit, so the margins stay
those of the A0 repairs.
