top-hold-01: where the top's hold buffers sit and why
=====================================================

The routed top of the release (the A0 layouts of signoff-03) holds 4,953
hold buffers among its 49,674 cells, 10.0% of the cells and 427.2 um2 of
cell area. We counted them by the stage that added them and grouped them by
the hold path that they pad, with the clock arrivals that make each group
bind. Nothing in the layout was changed. The figures are meant for a later
area and power job.

``make hold-buffers`` was run on copies of the release's stage databases,
logs, slice views and hand-off extraction. It lists the cells named
``hold<N>`` (the name that hold repair gives each buffer that it inserts) in
every stage database of the top, then times the routed top in the router's
Tcl with one corner loaded (fast), clocks propagated, the functional
constraints at 1.156 ns and the sign-off extraction from the hand-off
packet. The scan enable is left free, as at every hold repair of the flow.
Each buffer is judged by the worst hold path through it. The session's worst
hold slack is +10.28 ps, against +10.3 ps at sign-off::

  hold buffers a0: 6_final.odb, CORE_PERIOD 1156 ps, fast corner, fle_top.fast.spef
  worst hold slack: 10.28 ps with scan_en held at 0, 10.28 ps with scan_en free
  reference core_clk: u_request_xbar.g_slice[3].g_queue[1].u_queue.g_entry[1].value[26]$_DFF_P_/CLK, early arrival 258.3 ps, mean register arrival 276.8 ps
  total: 4953 buffers, 427.21 um2, 0 untimed
  PASS hold buffers a0

The run record route-04 gives 5,317 hold buffers among 49,861 cells. That
is the top synthesized before the slice views existed, which is not the
release's layout and was not analysed here. The release's top has the 4,953 above, as route-04 already notes for
signoff-03 (3,793 and 1,163 at the clock tree and routing stages).

Stages
------

========== ======== ============= ===== ====== =================================
database   cells    hold buffers  new   gone   inserted by the stage's log
========== ======== ============= ===== ====== =================================
3_place    38,989   0             0     0      (no hold repair)
4_cts      43,812   3,790         3,790 0      3,793
5_route    49,674   4,953         1,163 0      1,163
5_2_repair 49,674   4,953         0     0      0 (nothing to repair)
6_final    49,674   4,953         0     0      (no hold repair)
B0 round 1 49,674   4,953         0     0      0 (no cell touched)
========== ======== ============= ===== ====== =================================

The clock tree stage inserted 3,793 buffers, and its own setup repair
removed three of them. The routing stage's 1,163 were inserted on the
global routes, before detailed routing. Every buffer is a ``BUFx2`` (2,685)
or a ``BUFx4`` (2,268).

Groups
------

A buffer goes to the first group that its worst hold path fits: scan links
(a scan input, or a chain end at a port or a slice), the top's ports, the
staging memories, the slice pins, and elsewhere. Served endpoints are the
timing endpoints in the fanout of the group's buffers. The clock figures
are over the worst-path endpoints of each group: the launch clock is the
early arrival at the launching register, slice pin or port reference
register, the capture clock the late arrival at the capturing pin, less
the reconvergence credit. Midway arrivals, as the port budgets count them,
show the register skew alone. The slack without buffers takes the buffers'
own delay off the worst path.

========= ======= ====== ========= ===== ===== ================ ========== ======== ================ ============
group     buffers um2    endpoints clock route capture less     midway     hold     slack without    endpoints
                         served    tree        launch (ps)      skew (ps)  time     buffers, mean    that miss
                                                                           (ps)     (min) (ps)       without
========= ======= ====== ========= ===== ===== ================ ========== ======== ================ ============
ports     2,583   229.8  1,119     2,187 396   35.4 (sd 3.1)    -0.4       5.2      -27.0 (-41.9)    534 of 560
slices    418     37.2   86        72    346   153.9 (sd 0.9)   140.9      5.6      +18.2 (+9.6)     0 of 86
scan      535     42.9   451       321   214   14.5 (sd 5.5)    +0.8       5.7      +8.4 (-10.2)     20 of 451
memories  1,197   99.8   526       1,187 10    25.8 (sd 1.5)    +8.8       50.0     -29.5 (-40.4)    267 of 268
elsewhere 220     17.6   541       23    197   22.5 (sd 4.0)    +8.9       5.5      +13.4 (+2.4)     0 of 182
total     4,953   427.2            3,790 1,163
========= ======= ====== ========= ===== ===== ================ ========== ======== ================ ============

Most groups end well above the repair margin, because the clock tree
stage padded against placement estimates and the routing stage against
global routes, and because a buffer adds 9 to 24 ps at a time (a median
of 10 ps for a ``BUFx2`` and 14 ps for a ``BUFx4``). The table
below counts, for each group, the buffers whose worst path could lose them
on the extraction and still keep 0 ps or the margin of 10 ps. A path gives
up its smallest buffers first. It is a first bound for an area job, with
the limits noted under Not analysed.

========= ======= ==================== ====================
group     buffers could go, keeping    could go, keeping
                  0 ps (um2)           10 ps (um2)
========= ======= ==================== ====================
ports     2,583   1,189 (98.2)         689 (53.3)
slices    418     418 (37.2)           416 (37.0)
scan      535     515 (41.0)           255 (19.3)
memories  1,197   594 (49.7)           375 (30.7)
elsewhere 220     220 (17.6)           185 (14.7)
total     4,953   2,936 (243.6)        1,920 (155.0)
========= ======= ==================== ====================

Ports
  The AXI read channel into ``u_fetch`` (1,413 buffers, 1,366 of them on
  the read data) and the lookup keys and tags into ``u_ingress0`` and
  ``u_ingress1`` (1,117) make most of the group. The ring inputs take 40
  and the result ports 13. The minimum input delay of 0 counts from the
  reference register's early arrival (258.3 ps at the fast corner), and
  the capturing registers are read at their late arrival (about 297 ps).
  Their midway arrivals sit at the reference's, so the 35.4 ps is the 5%
  early and late derate over some 280 ps of tree. The timer gives no
  reconvergence credit between the reference register's clock path and
  the capturing register's. With the 8 ps uncertainty and the flop's hold
  time about 49 ps are needed, and the input buffer and wire give about
  21 ps.

Memories
  Every buffer pads a pin of the two line staging macros (write data,
  address, enables). Each write data net feeds both macros, so 268 paths
  serve 526 pins. The macros' clock buffers hang one level above the tree's
  leaves and arrive 8.8 ps after the ``u_fetch`` registers (midway), but
  the typical view's 50 ps hold time is what binds. These figures rest on
  that view and are estimates.

Scan
  Links of the top's chain 8, mostly in ``u_request_xbar`` (360) and
  ``u_result_xbar`` (135), and nine on ring chain 9. On midway arrivals the
  two flops of a link are clocked together (+0.8 ps, sd 4.6), but none of
  the 451 padded links has both flops on one leaf net. In 318 the two
  flops sit behind different clock gates, in 104 one is gated and the
  other on the free tree, and in 29 they are on two leaves of the free
  tree. The derate on the parts of the two clock paths that differ gives
  the 14.5 ps. Without its buffers the worst path keeps +8.4 ps on
  average, and only 20 links miss hold outright, while 277 would miss the
  repair margin of 10 ps.

Slices
  Every buffer is on a result output (``res0_*``, ``res1_*``) of slice 0
  or slice 1, the north row, into the channel registers of
  ``u_result_xbar`` in the east strip. Slices 2 and 3 have none. The top's
  tree reaches the slice clock pins at 132.5 ps (early) and the east strip
  registers at 300.0 ps (late). The slice view's clock-to-output (184.8 ps
  on average) holds the slice's own insertion delay, so the paths keep
  +18.2 ps without the buffers and none misses. The 346 buffers of the
  routing stage came from the global-route estimate, which put the capture
  at 357.1 ps and the slice pin at 163.3 ps, about 25 ps more skew than the
  extraction gives::

    Startpoint: u_slice1 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_result_xbar.g_direction[1].channel_data[53]$_DFF_P_
     180.62  343.95 v u_slice1/res1_status[5] (fle_slice)
     354.70   data required time
       0.45   slack (MET)

Elsewhere
  Register paths inside the top, nearly all into ``u_request_xbar``: its
  launch registers into the channel stages (104 buffers), the hash
  registers of both ingress units into the queues (98) and queue entries
  into the launch registers (15). Most came at routing, and on the
  extraction none needs its buffers.

Example paths, at the fast corner with the buffers in place. The last
column takes the buffers' delay off the slack.

========= ========================================================== ================================================================================ ====== ======= ===== ======= ============
group     startpoint                                                 endpoint                                                                         launch capture slack buffers slack
                                                                                                                                                      (ps)   (ps)    (ps)  (ps)    without (ps)
========= ========================================================== ================================================================================ ====== ======= ===== ======= ============
ports     ``lk1_key[97]``                                            ``u_ingress1.input_key[97]$_DFF_P_/D``                                           258.3  297.8   +27.7 57.3    -29.6
ports     ``axi_rdata[77]``                                          ``u_fetch.beat_data[77]$_DFF_P_/D``                                              258.3  296.4   +39.5 79.0    -39.5
slices    ``u_slice0/res0_status[2]``                                ``u_result_xbar.g_direction[0].channel_data[2]$_DFF_P_/D``                       132.2  299.8   +77.8 59.6    +18.2
scan      ``u_request_xbar.g_slice[3].launch_entry[24]$_DFF_P_/QN``  ``u_request_xbar.g_slice[2].g_queue[0].u_queue.g_entry[1].value[94]$_DFF_P_/SI`` 263.9  302.9   +18.9 14.6    +4.3
memories  ``u_fetch.beat_data[228]$_DFF_P_/QN``                      ``u_fetch.u_staging1.u_ram/wd_in[228]``                                          257.6  302.1   +32.4 63.4    -31.0
memories  ``u_fetch.step2$_DFF_P_/QN``                               ``u_fetch.u_staging1.u_ram/addr_in[5]``                                          258.3  302.1   +23.6 20.6    +3.0
elsewhere ``u_request_xbar.g_slice[1].launch_entry[106]$_DFF_P_/QN`` ``u_request_xbar.g_slice[1].channel_entry[106]$_DFF_P_/D``                       252.3  301.0   +47.3 37.7    +9.6
========= ========================================================== ================================================================================ ====== ======= ===== ======= ============

B0
--

The B0 round touched no cell of the top, and its database holds the same
4,953 buffers. Timed at 1.111 ns with the B0 slice views, every group keeps
its counts. The slice paths gain 0.1 ps, and the worst hold slack stays
+10.28 ps.

What a later job could try
--------------------------

None of this was done. Each idea changes the layout or the constraints and
would need its own runs and sign-off.

* Ports: a minimum input delay that stands for the upstream register's
  clock-to-output, as the slice channel inputs have (constraints notes,
  Slice ports), or a reference that takes the reconvergence credit. Either
  is the specification's budget to change, not the layout's.
* Memories: the staging macros' clock buffers two tree levels above the
  leaves, as in the slice, and a hold time from the real memory's view in
  place of the stand-in's 50 ps.
* Scan: stitching that keeps each link on one leaf net or behind one
  clock gate, or a lockup latch on each link that must cross branches.
* Slices and elsewhere: hold repair on the extraction (the route repair
  stage) instead of on the global routes, or an ECO that takes off the
  buffers that the extraction does not need, with the hold check repeated.
  The same ECO could trim the surplus of the other groups (about 1,900
  buffers and 155 um2 at the 10 ps margin, by the table above).
* All groups: delay cells in place of buffer chains. The kit's hold delay
  cells are barred with the ``xp`` sizes.

Not analysed
------------

* Only the fast corner was timed. Hold at the slow corner and the shift
  mode's own constraints were not.
* The slack without buffers, and the count of buffers that could go,
  only subtract the buffers' own delay. Their load, wires and a new route
  are not modelled, each buffer is judged by its worst path alone, and a
  buffer that serves several endpoints is weighed on one of them.
* The top was timed on the slice views, not flat with the slice netlists.
* The memory figures rest on the typical-only SRAM view and are estimates.
* route-04's top, with 5,317 buffers, was not timed.
