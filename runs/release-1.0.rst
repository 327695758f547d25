release-1.0: release runs of both levels, A0 and B0
===================================================

The sign-off command ran with ``--release`` on each level of each revision,
one after the other, in the checkout of the clean run (signoff-03) brought to
commit 5d05875, on the layouts that run had built. Between 8097eab and
5d05875 only the testbench (a new step in the ``config`` run), the project's
own checks, documents and run records changed, so the RTL, scripts and
layouts are those of signoff-03, and the function checks ran on the final
testbench. A release run holds every check to its bar with nothing open and
compares its figures with the record of signoff-03 (``record``).

::

    SIGNOFF PASS fle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fle_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_top-b0: 31 passed; not applicable: antenna, rebuilt, faults

Every figure lay within the record's 2% of signoff-03, so the slack, power,
area and bench figures of the release are those of signoff-03. With the
final testbench the slice's runs cover 98.6% of its lines and 97.6% of its
branches and catch 29 of 30 mutants (19 of 20 in control logic), and the
top's cover 99.2% and 98.6% and catch 27 of 30 (19 of 20), as in
signoff-03. ``signoff/pending`` is empty: no sign-off item is open.

The hand-off packet (``make handoff``) was built in the same checkout
before the release runs ended, from the same layouts (integration notes,
Hand-off packet).
