c0-signoff-02: whole sign-off of C0 with the record
===================================================

The sign-off command ran whole, with ``--record``, on the C0 layouts of
c0-attempt-01, the slice first and then the top, through
``signoff/fle_slice_c0.toml`` and ``signoff/fle_top_c0.toml`` at 1000 ps. The
layouts were built by ``make layout-c0`` in the checkout of the C0 work at
commit 2e8e316 (release 1.0.1 merged in), which laid out the slice again from
its clock tree stage and the top from its floorplan and gave the final DEF of
both levels and the top's netlist byte for byte as before. The runs were made
one after the other, after the release runs of 1.0.1::

    SIGNOFF PASS fle_slice-c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fle_top-c0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

They took 13 min 36 s and 26 min 8 s. The locked testbench ran on the RTL and
on the C0 netlists (``bench`` and ``gatesim``), and the top's ``levels`` check
read the C0 slice's run (``build/signoff/fle_slice-c0/report.json says
PASS``). The figures went to ``runs/signoff.csv`` as ``fle_slice-c0`` and
``fle_top-c0``.

================================ ==================== ====================
figure                           slice                top
================================ ==================== ====================
setup slack at SS, 1.000 ns      +53.2 ps             +84.8 ps
hold slack                       +10.6 ps             +8.6 ps
power, workload at 1.000 ns, TT  79.2 mW              350.4 mW
static drop, VDD and VSS         0.39%, 0.37%         1.91%, 1.80%
synthesized cells                24,753               32,716
die area                         21,549 um2           150,258 um2 (outer box)
lines and branches covered       98.6%, 97.6%         99.2%, 98.6%
mutants caught                   29 of 30             27 of 30
lookups per cycle, hit latency   1.997, 10 cycles     1.997, 10 cycles
DRC markers judged               0 (24,779 in stock   0
                                 blocks' rules)
================================ ==================== ====================

Drop at the feed points
-----------------------

``make top-ir-routed-c0`` fed the C0 top only at the 20 um feed points of
release 1.0.1, with every instance at its sign-off power at 1.000 ns. It is
over the top's 2.5% share on both rails, and the check fails::

    power: 350.37 mW, of it 4 slices at 79.18 mW and the top's own cells and SRAMs at 33.64 mW; sign-off 350.37 mW
    drop VDD: 2.59% (16.3 mV of 0.63 V) at u_slice3, fle_slice, (379.5, 76.1)
    drop VSS: 2.61% (16.5 mV of 0.63 V) at u_slice3, fle_slice, (379.3, 76.1)
    Error: ir_routed.tcl, 263 drop above the top's share of 2.5%: VDD 2.59%, VSS 2.61%

The analysis draws the TT power at 0.63 V. At 0.7 V, the supply at which
sign-off judges the drop, the same figures scale to about 2.1%. The worst
node is slice 3 again, and the rest of the drop lies in the top's M6 and M7
straps to the slice pins (top-ir-02), which C0 kept as released. This miss
stays listed: C0's sign-off drop passes, but the project's feed-point check
does not.

Not done
--------

* C0 has not been through a clean ``make signoff`` (which now builds and signs
  off A0, B0 and C0) nor through ``--release`` runs, so release 1.1 is not
  made.
* ``make handoff`` with C0 was not run whole; the C0 part of the packet was
  built once on copies (c0-signoff-01).
* The top's grid over the slices was not laid out again, which the feed-point
  drop would need.
