c0-timing-01: the released B0 databases timed at 1.000 ns
=========================================================

Before laying out C0 we timed the released B0 layouts of both levels at
1.000 ns, without changing them, to see which paths C0 has to win and from
which step of the flow. Two kinds of run were made on copies of the release
run's layouts (signoff-03):

* the sign-off command with ``--only slack`` on copies of the B0
  configurations with ``CORE_PERIOD = 1000`` and without the ``[frozen]``
  table (``build/probe/``, not kept), each with its own ``--out``;
* our own timer session, ``scripts/path_groups.tcl``, on the sign-off run's
  database and slow-corner SPEF, which reads the same constraints and reports
  the worst endpoints of each group of paths at the slow corner.

The setup uncertainty stays at 34.7 ps and the hold uncertainty at 8 ps, the
derates at 5% (10% on the memories), and the port delays scale with the
period as the constraints give them.

Results
-------

================ =========== =========== ======================= ===========
level            setup (ps)  TNS (ps)    endpoints below 0       hold (ps)
================ =========== =========== ======================= ===========
slice, B0        -6.9        -13.1       2 of 18,425             +13.5 (FF)
top, B0          +40.7       0           0                       +10.3 (FF)
================ =========== =========== ======================= ===========

The top's slack check still fails, on the slices' clock pins::

    fail min_period/func/SS: -0.02853 ns (at least 0), u_slice0/core_clk; 4 of 4 endpoints miss

The B0 slice view gives ``core_clk`` a minimum period of 1028.5 ps, which is
1111 ps less the slice's worst slack in the flow's own extraction (+82.5 ps,
eco-b0-02). The top is timed on that view, so a C0 top passes only with a
slice whose worst internal path meets 1.000 ns in the extraction that writes
its view, which is about 9% more pessimistic on wires than sign-off's.

Slice by group
--------------

================================== ========== ================ ==============================
group                              worst (ps) endpoints < 0    worst path
================================== ========== ================ ==============================
write into key memories            -6.9       2 of 524         issue FIFO read pointer to way
                                                               1 slot 0 key memory ``wd_in``
miss-status compare and allocate   +75.4      0 of 6,338       probe key to ``precompare``
install unit                       +46.3      0 of 394         state to install key
key memory read to compares        +135.7     0 of 308         way 1 key ``rd_out`` to
                                                               ``hit_word``
write into handle memories         +103.1     0 of 168
handle memory read                 +586.5     0 of 124
input ports                        +121.8     0 of 3,027       ``fetch_ready``
output ports                       +273.1     0 of 147
================================== ========== ================ ==============================

The only path that misses is the write into way 1's key memories, the
slice's worst path since outline-03. From the read pointer of the first
issue FIFO it passes the op decode (about 260 ps, partly SLVT from
synthesis), the write-data select in the band and the lane, and ends in the
way's write-data mux, an AO32x2 that drives 10.8 fF up the macro's pin edge
in 124 ps, behind a BUFx2 that repair added for the load (72 ps). The
memory's clock arrives 32 ps before the launching register's::

    0.9342 ^ remap21355/Y (AND2x2_ASAP7_75t_L)
    1.0061 ^ load_slew21469/Y (BUFx2_ASAP7_75t_L)
    1.1297 ^ u_probe.u_way1.gen_slot[0].u_key._198_/Y (AO32x2_ASAP7_75t_L)
    1.1384 ^ u_probe.u_way1.gen_slot[0].u_key.u_ram/wd_in[64] (fakeram_256x128)
    -0.0069   slack (VIOLATED)

The SRAM read into the four compares, which the plan expects to be
critical, has 136 ps in hand, and the miss-status compare and allocate has
75 ps.

Top by group
------------

==================== ========== ======================================================
group                worst (ps) worst path
==================== ========== ======================================================
fetch unit           +40.7      line complete flags to ``selected_error``
request crossbar     +44.8      slice 3 queue read pointer to its launch register
result crossbar      +47.2      slice 0 result queue count to the output slot
AXI inputs           +46.9      ``axi_arready`` to the AR address register
into the slices      +63.6      ``fetch_ready`` to slice 0
out of the slices    +64.0      slice 0 ``fetch_valid`` to the fetch arbiter
ingress and hash     +73.7      hash secret to slice select
result ports         +158.6
lookup ports         +263.8
staging memories     +555.5
==================== ========== ======================================================

The crossbars round the notch (slices 2 and 3) meet with 45 ps or more, and
every port budget meets with its share of the shorter period.

What C0 needs
-------------

* From the RTL: nothing. No group misses by more than the layout can win, and
  the hit path and the miss-status compare keep 75 ps or more.
* From synthesis at 1000 ps: the op decode and write-data select of the
  issue path, which synthesis already maps partly to SLVT. Synthesis of the
  slice at 1000 ps reports the clock met by its own estimate with 5 ps in
  hand, 24,762 cells, 94 of them SLVT.
* From the layout of the slice: about 30 ps on the write into way 1's key
  memories in the flow's extraction, so that the view's minimum period comes
  under 1000 ps. SLVT on that path, the memories' clock and the place of the
  write-data muxes are the levers.
* From the top: nothing beyond a layout at the shorter period, with the C0
  slice's views.

Not run: hold at 1.000 ns in the shift mode beyond the sign-off slack check
(which passed in both levels), flat timing across the levels, and every
check other than slack.
