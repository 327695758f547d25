Timing constraints
==================

The engine has two clocks, ``core_clk`` and ``ring_clk``, and two modes,
functional (``func``) and scan shift (``shift``). Each level has one SDC file
per mode in ``constraints/``:

============= ==================================== =====================================
level         functional                           scan shift
============= ==================================== =====================================
``fle_top``   ``constraints/fle_top.func.sdc``     ``constraints/fle_top.shift.sdc``
``fle_slice`` ``constraints/fle_slice.func.sdc``   ``constraints/fle_slice.shift.sdc``
============= ==================================== =====================================

The files are in ps and fF, the units of the standard-cell libraries. They
are arranged by clock and then by interface, and every exception has its
reason written above it.

Clocks
------

========== ============================ ============ ======== ===========
clock      period, ``func``             ``shift``    setup    hold
                                                     margin   margin
========== ============================ ============ ======== ===========
core_clk   1111 ps, or ``CORE_PERIOD``  10000 ps     34.7 ps  8 ps
ring_clk   10000 ps                     10000 ps     300 ps   8 ps
========== ============================ ============ ======== ===========

The core period comes from the environment variable ``CORE_PERIOD`` and is
1111 ps when it is not set. Synthesis, placement, the clock tree and routing
all run at 1111 ps, and the A0 sign-off passes 1156 ps to time the same
database.

The setup uncertainty of the core clock is 3% of the A0 period (34.7 ps)
at every period. At 1111 ps this is 3.1% of the period, so runs at the
implementation target never carry less margin than the sign-off run. The
ring and shift clocks take 3% of 10 ns.

The two clocks are asynchronous. They meet only at two-stage synchronizers
and at words that a handshake holds still while the other side captures
them.

Margins
-------

Every level derates cells and nets by 5%, early and late. The SRAM macros
have a typical timing view only, so their cell delays take 10% instead, at
every corner. Timing figures through the macros rest on that typical view
and are estimates.

Synthesis builds for a late cell derate of 10%, 5% above the constraints,
so that placement and the clock tree start with some slack in hand.

Every input is driven by a ``BUFx4_ASAP7_75t_L`` (clocks too), and every
output drives 4 fF.

Port delays count from the mean clock arrival at the registers of the
level. Before the clock tree is built this is the clock edge itself.

Top-level ports
---------------

The budgets of the top are the specification's, as shares of the period
of the clock that times each port.

=================================== ========= ============ =============
ports                               clock     input delay  output delay
=================================== ========= ============ =============
``lk0_*``, ``lk1_*``                core_clk  40%          40%
``rs0_*``, ``rs1_*``                core_clk  45%          45%
``axi_*``                           core_clk  55%          55%
``ring_in_*``, ``ring_out_*``       ring_clk  50%          50%
``scan_in``, ``scan_out`` 0 to 3, 8 core_clk  50%          50%
``scan_in``, ``scan_out`` 4 to 7, 9 ring_clk  50%          50%
=================================== ========= ============ =============

The minimum delay of every port is 0. In ``shift`` every data port takes
50% of the 10 ns shift period on the clock of its domain.

Slice ports
-----------

Every core port of the slice faces a channel-stage register of the top.
These registers stand in the channels, at the foot of the north channel or
at the inner corner, and a slice is about 145 um tall, so no slice pin is
more than about 150 um of wire from its channel-stage register. We split
the period at the slice pin between the top and the slice as follows.

The top launches from its channel-stage register. We allow for, at the slow
corner with the 5% derate:

======================================================== ===========
item                                                     time
======================================================== ===========
clock to output of the launching flop                    85 ps
150 um of wire with one repeater and the pin buffer      95 ps
skew between the top's register and the slice's mean     30 ps
total                                                    210 ps (19%)
======================================================== ===========

An input delay of 30% (333 ps) covers this with about 120 ps to spare for
detours at the inner corner, where the channels are most crowded. The slice
keeps 70% of the period, less its setup margin, for the logic behind each
input.

On the way back the top needs the same 95 ps of wire, about 25 ps of setup
at its flop, the 30 ps of skew and the 34.7 ps of uncertainty, 185 ps in
all (17%). An output delay of 30% leaves the slice 70% of the period from
its clock to the pin, which covers the result, fetch and status registers
and the few outputs that are decoded from registers.

The core reset is registered once in the hub and goes from that one
register to all four slices, so its wire is the longest of the slice
inputs: up to about 400 um to the slice in the south-east tile. With the
launching flop and the skew this takes about 400 ps, and we give the reset
60% of the period. The slice then has 40% (444 ps) to reach its first local
reset flop.

The ring passes from node to node on a 10 ns clock. Each side of a link
takes 55% of the period as its delay, so the sending node has 45% from its
clock to the pin, the wire between the nodes has 10% (1 ns) and the
receiving node has 45% behind the pin.

=========================================================== ========= ============ =============
ports                                                       clock     input delay  output delay
=========================================================== ========= ============ =============
``req_*``, ``res0_*``, ``res1_*``, ``fetch_*``, ``fill_*``  core_clk  30%          30%
``idle``, ``maint_done``                                    core_clk               30%
``core_rst_n``                                              core_clk  60%
``ring_rst_n``, ``ring_in_*``, ``ring_out_*``               ring_clk  55%          55%
``scan_in[0]``, ``scan_out[0]``                             core_clk  50%          50%
``scan_in[1]``, ``scan_out[1]``                             ring_clk  50%          50%
=========================================================== ========= ============ =============

The minimum delay of the core channel inputs (``req_*``, ``res0_credit``,
``res1_credit``, ``fetch_ready``, ``fill_*``) is 2% of the period. Each of
them is driven by a channel-stage register of the top, so the earliest that
such an input can change is that register's clock-to-output, with no wire at
all. We count, at the fast corner with the 5% early derate:

======================================================== ===========
item                                                     time
======================================================== ===========
clock to output of the channel-stage register (SDFHx1)   39.5 ps
its clock ahead of the slice's mean, at most             16 ps
earliest change at the slice pin                         23.5 ps
======================================================== ===========

2% is 22.2 ps at 1111 ps and 23.1 ps at 1156 ps. The 16 ps holds only
while the top's tree is balanced to the slice's insertion delay, which the
flat timing checks across both levels. With a minimum of 0 the slice put
hold buffers on nearly every input for delay that the top's register
already gives, and it did so in each of the four copies.

The minimum delay of every other slice port is 0. The reset comes from a
register too, but it is one pin, and the ring and scan ports have their own
clocks. In ``shift`` every data port takes 50% of the shift period, as at
the top. The channel inputs keep their minimum of 22.2 ps there, because the
same registers launch them.

Exceptions
----------

Each exception is listed with its reason. No clock groups are used, and no
path is cut for setup.

Scan enable
  ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case
  analysis. In ``func`` the flops take their functional data and the clock
  gates follow their enables. In ``shift`` every scan flop takes its chain
  input and every clock gate is open.

Scan inputs of the top in ``func``
  With ``scan_en`` held at 0, the core scan inputs (``scan_in`` 0 to 3 and
  8) reach only deselected scan inputs of flops, in the slices and in
  chain 8, so their paths are shift paths. In ``func`` they are bounded by
  the 10 ns shift period (``set_max_delay``) instead of being timed at half
  the core period, and their hold check stays. The scan outputs need no
  exception, because each passes an AND with ``scan_en`` and is constant in
  ``func``.

Reset pins of the top
  ``core_rst_n`` and ``ring_rst_n`` are asynchronous, and each feeds the
  two-stage synchronizer of its own domain. Their paths are bounded by one
  core period (``set_max_delay -ignore_clock_latency``), so that a release
  reaches every first stage in the same cycle, and hold is not checked
  (``set_false_path -hold``), because the synchronizer samples the pin at
  any time. In ``shift`` the bound is one shift period. The reset inputs of
  the slice come from registers of the top and are timed like data.

Crossings between the clocks
  Every path from ``core_clk`` to ``ring_clk`` and back is bounded by one
  core period without clock latency, and its hold check is cut. A
  handshake changes its held word at least one source period before its
  request, and the request then passes two destination flops before the
  word is captured, so a path of one core period at most always settles
  before the capture. In ``shift`` the bound is one shift period, since
  the chains never cross between the domains.

Sign-off entries
----------------

Sign-off holds the SDC files to these budgets through the port entries of
each level's configuration. Besides the locked entries of the top, both
levels need an entry for the scan ports in ``func``, and the slice needs
entries for all its budgets above. The entry of the slice's core channel
ports allows a minimum input delay of up to 2% in ``func``
(``input_pct = [2, 30]``), and an entry for the channel inputs in
``shift``, ahead of the entry for every port, allows 22.2 ps
(``input_ns = [0.0222, 5.0]``).
