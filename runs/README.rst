Runs
====

Layout runs that decided something. Timing is at the slow corner (SS, 0.63 V,
100 C) at 1.111 ns, and hold at the slow and fast corners, with placement
parasitics up to the clock tree, global-route parasitics after global routing
and extracted parasitics when routed. It rests on the typical-only SRAM views
with their 10% derate, and at the top on the slice's views, so every slack here
is an estimate. Overflow counts global-route gcell edges over the capacity
that the router keeps after its reserve. From slice-place-04 on, the reserve is
30% of M2, 25% of M3 and 10% above, and every edge counted still had free
tracks. Sign-off figures come from the sign-off command, at 1.156 ns for A0 and
1.111 ns for B0 and B1; the rows before signoff-01 ran its slack and electrical checks
only. The rows from c0-timing-01 on are C0's, at 1.000 ns, unless they name A0 or B0. RTL freeze and the outline are recorded in `rtl-freeze`_.

=========================== ============ ========== ========== =========== ============ ===== ==============================
run                         stage        WNS (ps)   TNS (ps)   hold (ps)   overflow     DRC   area
=========================== ============ ========== ========== =========== ============ ===== ==============================
`slice-place-01`_ before    placement    -8.7       -59        +26.6       1,208 edges  --    scratch netlist, 17,581 um2
`slice-place-01`_ after     placement    -112.6     -11,599    +30.6       0 edges      --    scratch netlist, 17,581 um2
`slice-place-02`_           placement    +60.9      0          -8.1        25,245 edges --    16,447 um2, 53.0% rows
`slice-place-03`_           placement    -18.4      -18.4      -11.1       19,397 edges --    18,124 um2, 53.4% rows
`slice-place-04`_           placement    +287.6     0          -11.2       3 edges      --    22,939 um2, 39.5% rows
`slice-route-01`_           placement    +93.6      0          +7.0        6 edges      --    port buffers, 39.6% rows
`slice-route-01`_           clock tree   +70.5      0          +9.9        --           --    44.0% rows
`slice-route-01`_           routed       +208.1     0          +10.8       7 edges      0     30,147 cells, 44.5% rows
`slice-route-01`_ sign-off  routed, A0   +229.3     0          +10.3       --           --    slack and electrical pass
`top-ir-01`_                floorplan    --         --         --          --           --    104,961 um2, drop 1.82%
`top-place-01`_             placement    -104.1     -649       -7.0        0 edges      --    104,961 um2
`top-place-02`_             placement    +153.4     0          -8.0        0 edges      --    104,961 um2, placed slice view
`top-route-01`_             placement    +72.1      0          +11.8       5 edges      --    130,945 um2, drop 1.62%
`top-route-01`_             clock tree   +1.4       0          +10.1       --           --    23.2% rows
`top-route-01`_             routed       +42.8      0          +10.3       5 edges      0     50,495 cells
`top-route-01`_ sign-off    routed, A0   +65.1      0          +10.0       --           --    slack and electrical pass
`slice-route-02`_           clock tree   +168.8     0          +10.1       --           --    memory clock buffers, 2% minimum
`slice-route-02`_           routed       +189.4     0          +10.6       3 edges      0     26,570 cells, 1,176 hold buffers
`slice-route-02`_ sign-off  routed, A0   +228.4     0          +11.3       --           --    clock slew at TT 28.2 ps
`top-route-02`_             clock tree   +105.0     0          +10.1       --           --    balanced to the slice
`top-route-02`_             routed       +107.1     0          +11.5       10 edges     0     48,515 cells, 5,044 hold buffers
`slice-ir-01`_              routed       +235.3     0          +11.2       7 edges      0     park column, drop 0.33%
`signoff-01`_ slice         sign-off     +255.6     0          +11.0       --           0     22,939 um2, 23 checks pass
`signoff-01`_ top           sign-off     +93.3      0          +10.0       --           0     159,026 um2 box, 23 pass
`route-03`_ slice           routed       +140.5     0          +12.1       853 edges    0     30,319 cells, 47.9% rows
`route-03`_ top             routed       +93.2      0          +10.6       13 edges     0     50,206 cells
`eco-b0-01`_                routed, B0   +93.2      0          +10.6       --           --    0 cells touched
`signoff-02`_ slice A0      sign-off     +202.8     0          +11.6       --           0     SIGNOFF PASS, 27 checks
`signoff-02`_ top A0        sign-off     +113.9     0          +10.9       --           0     SIGNOFF PASS, 29 checks
`signoff-02`_ slice B0      sign-off     +157.8     0          +11.6       --           0     SIGNOFF PASS, 28 checks
`signoff-02`_ top B0        sign-off     +93.7      0          +10.9       --           0     SIGNOFF PASS, 30 checks
`outline-01`_               global route +22.9      0          +10.1       1,281 edges  --    lanes 15.12 um, 21,820 um2
`outline-01`_               routed       +102.9     0          +10.5       --           0     51.7% rows
`outline-02`_               global route -127.2     -868       +10.3       990 edges    --    band 46.116 um, 21,549 um2
`outline-03`_               clock tree   +197.5     0          +10.4       --           --    memories two levels up
`outline-03`_               routed       +82.7      0          +9.2        1,283 edges  0     53.1% rows
`route-04`_ slice           routed       +82.7      0          +9.2        1,283 edges  0     29,755 cells, 53.1% rows
`route-04`_ top             routed       +143.0     0          +10.1       2 edges      0     150,258 um2 box, 49,861 cells
`eco-b0-02`_ slice          routed, B0   +82.5      0          +13.7       --           0     397 cells added, 1.33%
`eco-b0-02`_ top            routed, B0   +95.2      0          +10.3       --           --    0 cells touched
`signoff-03`_ slice A0      sign-off     +149.3     0          +9.2        --           0     SIGNOFF PASS, 28 checks
`signoff-03`_ top A0        sign-off     +117.1     0          +10.3       --           0     SIGNOFF PASS, 29 checks
`signoff-03`_ slice B0      sign-off     +104.1     0          +13.5       --           0     SIGNOFF PASS, 29 checks
`signoff-03`_ top B0        sign-off     +96.9      0          +10.3       --           0     SIGNOFF PASS, 30 checks
`release-1.0`_ slice A0     release      +149.3     0          +9.2        --           0     SIGNOFF PASS, 29 checks
`release-1.0`_ top A0       release      +117.1     0          +10.3       --           0     SIGNOFF PASS, 30 checks
`release-1.0`_ slice B0     release      +104.1     0          +13.5       --           0     SIGNOFF PASS, 30 checks
`release-1.0`_ top B0       release      +96.9      0          +10.3       --           0     SIGNOFF PASS, 31 checks
`top-hold-01`_ top A0       routed, FF   --         --         +10.3       --           --    4,953 hold buffers, 427 um2
`top-ir-02`_ A0             routed       --         --         --          --           --    drop 3.43% / 3.83%, feed points
`top-ir-02`_ B0             routed       --         --         --          --           --    drop 3.48% / 3.89%, feed points
`top-ir-02`_ A0 20 um       routed       --         --         --          --           --    drop 2.44% / 2.46%, feed points
`top-ir-02`_ B0 20 um       routed       --         --         --          --           --    drop 2.47% / 2.50%, feed points
`build-order-01`_           synthesis    --         --         --          --           --    top netlist equal in both orders
`release-1.0.1`_ slice A0   release      +149.3     0          +9.2        --           0     SIGNOFF PASS, 29 checks
`release-1.0.1`_ top A0     release      +117.1     0          +10.3       --           0     SIGNOFF PASS, 30 checks
`release-1.0.1`_ slice B0   release      +104.1     0          +13.5       --           0     SIGNOFF PASS, 30 checks
`release-1.0.1`_ top B0     release      +96.9      0          +10.3       --           0     SIGNOFF PASS, 31 checks
`c0-timing-01`_ slice       B0, 1.000 ns -6.9       -13        +13.5       --           --    sign-off slack only
`c0-timing-01`_ top         B0, 1.000 ns +40.7      0          +10.3       --           --    slice view period 1028.5 ps
`c0-attempt-01`_ slice      placement    +94.1      0          +3.4        1,665 edges  --    26,828 cells, SLVT 3.35%
`c0-attempt-01`_ slice      clock tree   +116.9     0          +10.1       --           --    52.4% rows
`c0-attempt-01`_ slice      global route -101.8     -562       +10.2       975 edges    --    53.1% rows
`c0-attempt-01`_ slice      routed       +28.5      0          +10.9       --           0     29,240 cells, SLVT 3.47%
`c0-attempt-01`_ top        placement    +124.0     0          +6.6        --           --    39,216 cells, SLVT 2.30%
`c0-attempt-01`_ top        clock tree   +80.8      0          +10.0       --           --    24.6% rows
`c0-attempt-01`_ top        global route +94.6      0          +10.1       3 edges      --    26.3% rows
`c0-attempt-01`_ top        routed       +77.8      0          +9.4        --           0     50,676 cells, SLVT 2.83%
`c0-signoff-01`_ slice      sign-off     +53.2      0          +10.6       --           0     --only runs pass, drop 0.39%
`c0-signoff-01`_ top        sign-off     +84.8      0          +8.6        --           0     --only runs pass, released pins
`c0-signoff-02`_ slice      sign-off     +53.2      0          +10.6       --           0     SIGNOFF PASS, 28 checks
`c0-signoff-02`_ top        sign-off     +84.8      0          +8.6        --           0     SIGNOFF PASS, 29 checks; feed-point drop 2.59% / 2.61%
`c0-ir-01`_ top C0          routed       --         --         --          --           --    drop 0.98% / 1.15%, slice drawn evenly
`c0-ir-01`_ top A0, B0      routed       --         --         --          --           --    drop 0.83% / 0.85%, 0.84% / 0.86%
`release-1.1`_ slice A0     release      +149.3     0          +9.2        --           0     SIGNOFF PASS, 29 checks
`release-1.1`_ top A0       release      +117.1     0          +10.3       --           0     SIGNOFF PASS, 30 checks
`release-1.1`_ slice B0     release      +104.1     0          +13.5       --           0     SIGNOFF PASS, 30 checks
`release-1.1`_ top B0       release      +96.9      0          +10.3       --           0     SIGNOFF PASS, 31 checks
`release-1.1`_ slice C0     release      +53.2      0          +10.6       --           0     SIGNOFF PASS, 29 checks
`release-1.1`_ top C0       release      +84.8      0          +8.6        --           0     SIGNOFF PASS, 30 checks
`drop-flat-01`_ top A0      routed       --         --         --          --           --    flat drop 1.74% / 1.58%, slice 0.58%
`drop-flat-01`_ top B0      routed       --         --         --          --           --    flat drop 1.79% / 1.62%, slice 0.59%
`drop-flat-01`_ top C0      routed       --         --         --          --           --    flat drop 1.89% / 1.72%, slice 0.63%
`c0-grid-01`_ slice C0      routed       +52.6      0          +10.9       1,205 edges  1     0.216 um straps, short at a memory corner
`c0-grid-02`_ top C0        routed       +105.6     0          +8.8        38 edges     26    dense M6, M7: drop 1.77% / 1.41%
`c0-grid-03`_ top C0        routed       +101.1     0          +7.2        10 edges     216   dense M6: drop 2.09% / 1.70%
`release-1.1.1`_ slice A0   release      +149.3     0          +9.2        --           0     SIGNOFF PASS, 29 checks
`release-1.1.1`_ top A0     release      +117.1     0          +10.3       --           0     SIGNOFF PASS, 30 checks
`release-1.1.1`_ slice B0   release      +104.1     0          +13.5       --           0     SIGNOFF PASS, 30 checks
`release-1.1.1`_ top B0     release      +96.9      0          +10.3       --           0     SIGNOFF PASS, 31 checks
`release-1.1.1`_ slice C0   release      +53.2      0          +10.6       --           0     SIGNOFF PASS, 29 checks
`release-1.1.1`_ top C0     release      +84.8      0          +8.6        --           0     SIGNOFF PASS, 30 checks
`top-model-01`_ A0, B0      hand-off     --         --         --          --           --    models within 2.88 ps, 16 groups
`top-model-01`_ C0          hand-off     --         --         --          --           --    models within 2.83 ps, 16 groups
`b1-bench-01`_              B1 RTL bench --         --         --          --           --    13 runs pass, saturate 795,750 cycles
`b1-eco-01`_ slice          routed, B1   +82.5      0          +13.7       --           0     23 cells added, 0.08%
`b1-eco-01`_ top            routed, B1   +95.2      0          +10.3       --           0     23 cells added, 0.05%
`b1-eco-01`_ slice B1       sign-off     +104.1     0          +13.5       --           0     SIGNOFF PASS, 29 checks
`b1-eco-01`_ top B1         sign-off     +97.2      0          +10.3       --           0     SIGNOFF PASS, 31 checks
`release-1.2`_ slice A0     release      +149.3     0          +9.2        --           0     SIGNOFF PASS, 29 checks
`release-1.2`_ top A0       release      +117.1     0          +10.3       --           0     SIGNOFF PASS, 30 checks
`release-1.2`_ slice B0     release      +104.1     0          +13.5       --           0     SIGNOFF PASS, 30 checks
`release-1.2`_ top B0       release      +96.9      0          +10.3       --           0     SIGNOFF PASS, 31 checks
`release-1.2`_ slice B1     release      +104.1     0          +13.5       --           0     SIGNOFF PASS, 30 checks
`release-1.2`_ top B1       release      +97.2      0          +10.3       --           0     SIGNOFF PASS, 31 checks
`release-1.2`_ slice C0     release      +53.2      0          +10.6       --           0     SIGNOFF PASS, 29 checks
`release-1.2`_ top C0       release      +84.8      0          +8.6        --           0     SIGNOFF PASS, 30 checks
`mend-01`_ slice A0          routed       +159.4     0          +10.5       --           0     SIGNOFF PASS, 28 checks
`mend-01`_ top A0            routed       +141.7     0          +8.9        --           0     SIGNOFF PASS, 29 checks
`mend-01`_ slice B0          routed       +114.4     0          +10.5       --           0     SIGNOFF PASS, 29 checks
`mend-01`_ top B0            routed       +121.5     0          +8.9        --           0     SIGNOFF PASS, 30 checks
`mend-01`_ slice B1          routed       +114.4     0          +10.5       --           0     SIGNOFF PASS, 29 checks
`mend-01`_ top B1            routed       +121.5     0          +8.9        --           0     SIGNOFF PASS, 30 checks
`mend-01`_ slice C0          routed       +30.1      0          +10.0       --           0     SIGNOFF PASS, 28 checks
`mend-01`_ top C0            routed       +100.3     0          +5.2        --           0     SIGNOFF PASS, 29 checks
`mend-02`_ slice A0         routed       +159.4     0          +10.5       --           0     SIGNOFF PASS, 28 checks
`mend-02`_ top A0           routed       +141.7     0          +8.9        --           0     SIGNOFF PASS, 29 checks
`mend-02`_ slice B0         routed       +114.4     0          +10.5       --           0     SIGNOFF PASS, 29 checks
`mend-02`_ top B0           routed       +121.5     0          +8.9        --           0     SIGNOFF PASS, 30 checks
`mend-02`_ slice B1         routed       +114.4     0          +10.5       --           0     SIGNOFF PASS, 29 checks
`mend-02`_ top B1           routed       +121.5     0          +8.9        --           0     SIGNOFF PASS, 30 checks
`mend-02`_ slice C0         routed       +30.1      0          +10.0       --           0     SIGNOFF PASS, 28 checks
`mend-02`_ top C0           routed       +100.3     0          +5.2        --           0     SIGNOFF PASS, 29 checks
`mend-03`_ top A0           routed       --         --         --          --           --    feed-point drop 0.83% / 0.85%
`mend-03`_ top B0, B1       routed       --         --         --          --           --    feed-point drop 0.84% / 0.86%
`mend-03`_ top C0           routed       --         --         --          --           --    feed-point drop 0.87% / 0.89%
`release-1.3`_ slice A0     release      +159.4     0          +10.5       --           0     SIGNOFF PASS, 28 checks
`release-1.3`_ top A0       release      +141.7     0          +8.9        --           0     SIGNOFF PASS, 29 checks
`release-1.3`_ slice B0     release      +114.4     0          +10.5       --           0     SIGNOFF PASS, 29 checks
`release-1.3`_ top B0       release      +121.5     0          +8.9        --           0     SIGNOFF PASS, 30 checks
`release-1.3`_ slice B1     release      +114.4     0          +10.5       --           0     SIGNOFF PASS, 29 checks
`release-1.3`_ top B1       release      +121.5     0          +8.9        --           0     SIGNOFF PASS, 30 checks
`release-1.3`_ slice C0     release      +30.1      0          +10.0       --           0     SIGNOFF PASS, 28 checks
`release-1.3`_ top C0       release      +100.3     0          +5.2        --           0     SIGNOFF PASS, 29 checks
=========================== ============ ========== ========== =========== ============ ===== ==============================

.. _slice-place-01: slice-place-01.rst
.. _slice-place-02: slice-place-02.rst
.. _slice-place-03: slice-place-03.rst
.. _slice-place-04: slice-place-04.rst
.. _slice-route-01: slice-route-01.rst
.. _top-ir-01: top-ir-01.rst
.. _top-place-01: top-place-01.rst
.. _top-place-02: top-place-02.rst
.. _top-route-01: top-route-01.rst
.. _slice-route-02: slice-route-02.rst
.. _top-route-02: top-route-02.rst
.. _slice-ir-01: slice-ir-01.rst
.. _signoff-01: signoff-01.rst
.. _route-03: route-03.rst
.. _eco-b0-01: eco-b0-01.rst
.. _signoff-02: signoff-02.rst
.. _rtl-freeze: rtl-freeze.rst
.. _outline-01: outline-01.rst
.. _outline-02: outline-02.rst
.. _outline-03: outline-03.rst
.. _route-04: route-04.rst
.. _eco-b0-02: eco-b0-02.rst
.. _signoff-03: signoff-03.rst
.. _release-1.0: release-1.0.rst
.. _top-hold-01: top-hold-01.rst
.. _top-ir-02: top-ir-02.rst
.. _build-order-01: build-order-01.rst
.. _release-1.0.1: release-1.0.1.rst
.. _c0-timing-01: c0-timing-01.rst
.. _c0-attempt-01: c0-attempt-01.rst
.. _c0-signoff-01: c0-signoff-01.rst
.. _c0-signoff-02: c0-signoff-02.rst
.. _c0-ir-01: c0-ir-01.rst
.. _release-1.1: release-1.1.rst
.. _drop-flat-01: drop-flat-01.rst
.. _c0-grid-01: c0-grid-01.rst
.. _c0-grid-02: c0-grid-02.rst
.. _c0-grid-03: c0-grid-03.rst
.. _release-1.1.1: release-1.1.1.rst
.. _top-model-01: top-model-01.rst
.. _b1-bench-01: b1-bench-01.rst
.. _b1-eco-01: b1-eco-01.rst
.. _release-1.2: release-1.2.rst

.. _mend-01: mend-01.rst
.. _mend-02: mend-02.rst
.. _mend-03: mend-03.rst
.. _release-1.3: release-1.3.rst
