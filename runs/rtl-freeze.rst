rtl-freeze: RTL freeze and outline
==================================

The RTL is frozen as committed in df7ac4c (merged in ee931e2). From here on an
RTL change needs a reason from a report, a review finding or a failing test,
and B0 changes no RTL.

Last RTL changes
----------------

Each change answers a report line.

* One input FIFO per direction in the slice, with a credit each, and no limit
  on outstanding lookups at the top. The bench run ``park`` had failed::

    ERROR 1924.740 ns: port 0 tag 0008 key e1e0be501ad89fed87424449e2bb accepted cycle 1466:
    got HIT handle 000037 status 74, expected FILLED handle 000037 flags 1d

  The top held 8 lookups per slice and direction, parked ones included, so the
  ninth lookup of a flow waited at the top, reached the slice after the entry
  had retired and hit.
* A committed configuration set on the ring side, loaded after every core
  reset (design review R16). The bench run ``core_reset`` failed on the first
  read after a core reset that followed an uncommitted write of the base::

    ERROR 18328.380 ns: AR id 00: address 9111362000 lies outside the table at base ad2

  and ``ring_reset`` failed when an enabled set was written, not committed,
  after a ring reset::

    ERROR 10534.050 ns: core reset after a ring reset: CORE_STATUS is 011, expected 001 in the bits 011

Function at freeze
------------------

All twelve bench runs pass on the frozen RTL (sign-off bench check, 16 of 16
items). Sign-off's coverage check passed on the slice's configuration
(3 of 3 items) and its mutant check caught enough of both draws (2 of 2
items), both run before the whole sign-off. Coverage and mutants now run in
CI on the top's configuration. The protocol models pass on the new input
FIFOs (model documentation).

Outline
-------

The outline is derived in the specification (Floorplan and outline) and
the floorplan notes, and joins the top's sign-off configuration as a goal on
``die_area_um2`` at 159,027 um2 or less, the outer box of the L that the
sign-off measures (511.272 x 311.04 um). The L itself, less the notch, is
130,945 um2. The slice stays 155.034 x 147.96 um with 47.9% of its rows used,
against the 53% that the outline rule asks (listed in the pending items):
the lanes and the band that routing needs under the key macros set its width.
