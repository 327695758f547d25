Runs
====

Layout runs that decided something. Timing is at the slow corner (SS, 0.63 V,
100 C) at 1.111 ns with ideal clocks and placement parasitics, and rests on the
typical-only SRAM views with their 10% derate, so every slack here is an estimate.
Overflow counts global-route gcell edges over capacity after ten repair iterations.
No run has reached detailed routing, so no DRC count exists yet.

=========================== ========== ========== =========== ========= ============ ===== ==============================
run                         stage      WNS (ps)   TNS (ps)    hold (ps) overflow     DRC   area
=========================== ========== ========== =========== ========= ============ ===== ==============================
`slice-place-01`_ before    placement  -8.7       -59         +26.6     1,208 edges  --    scratch netlist, 17,581 um2
`slice-place-01`_ after     placement  -112.6     -11,599     +30.6     0 edges      --    scratch netlist, 17,581 um2
`slice-place-02`_           placement  +60.9      0           -8.1      25,245 edges --    16,447 um2, 53.0% rows
`slice-place-03`_           placement  -18.4      -18.4       -11.1     19,397 edges --    18,124 um2, 53.4% rows
`top-ir-01`_                floorplan  --         --          --        --           --    104,961 um2, drop 1.82%
`top-place-01`_             placement  -104.1     -649        -7.0      0 edges      --    104,961 um2
=========================== ========== ========== =========== ========= ============ ===== ==============================

.. _slice-place-01: slice-place-01.rst
.. _slice-place-02: slice-place-02.rst
.. _slice-place-03: slice-place-03.rst
.. _top-ir-01: top-ir-01.rst
.. _top-place-01: top-place-01.rst
