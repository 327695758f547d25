slice-route-02: memory clock buffers and the input hold budget
==============================================================

A sign-off run of the routed slice (slice-route-01) failed one layout item,
the clock-pin slew at the typical corner::

    FAIL  clocks  slew/func/TT: 82.856 ps (at most 60), u_probe.u_way1.probe_key[103]$_DFF_P_/CLK;
                  62 of 7654 pins over

All 62 pins sat on four leaves of the tree (``clknet_leaf_73``, ``_124``,
``_139`` and ``_143``), and these were the leaves on which the memories'
clock pins had been hung. The key macros' clock pins lie at the far end of
the key row, 68 um and more from the nearest leaf driver in lane 1, and
the wire with the macro pins slowed both key macros of a way to 158 to
167 ps of slew at TT and the registers on the same leaf to 84 ps. The key
macros were clocked up to 80 ps after the registers, so their inputs took
hold buffers in the lanes. The late macros also set the slice view's
latest clock-tree path (294 ps at SS), and the top's tree, which takes the
slice as a sink of that insertion delay, clocked the slices about 50 ps
before its own registers.

Fix, in two steps:

* Each memory gets a BUFx8 of its own beside its clock pin, fed from the
  branch one level above the leaves whose driver is nearest (first run).
* The core channel inputs take a minimum input delay of 2% of the period,
  the clock-to-output of the top's channel-stage register less the skew
  between the levels, instead of 0 (second run, derived in the constraints
  notes).

::

    clkbuf_memory_6 for u_probe.u_way1.gen_slot[0].u_key.u_ram/clk, 84.7 um from the branch driver
    memory clock pins at TT: 24.3 to 25.4 ps of slew, 188 to 203 ps of arrival
    register clock pins at TT: 30.2 ps of slew at most, none over 60
    clock tree, before hold repair: worst slack min -82.51, then -30.18, then -21.74

========================== ================ ================ ================
item                       slice-route-01   memory buffers   and 2% minimum
========================== ================ ================ ================
clock slew at TT (worst)   83.5 ps          29.5 ps          30.2 ps
pins over 60 ps            62               0                0
view, latest clock path    294 ps           240 ps           241 ps
hold buffers, clock tree   3,795            1,390            699
hold buffers, global route 523              573              558
hold buffers, final        4,585            1,873            1,176
cells (no fill or taps)    30,147                            26,570
WNS, routed (1.111 ns)     +208.1 ps        +186.5 ps        +189.4 ps
hold, routed               +10.8 ps         +11.6 ps         +10.6 ps
DRC markers                0                0                0
global route overflow      7 edges                           3 edges
========================== ================ ================ ================

Timing is at 1.111 ns on the extracted routes, setup at SS and hold at SS
and FF, on the typical-only SRAM views with their 10% derate, so every
slack is an estimate. Slew at TT is read on the final database with the
extracted SPEF and the kit's typical libraries.

Sign-off of the final run, clocks, slack and electrical, at 1.156 ns (A0)::

    PASS  clocks      slew/func/TT: 28.172 ps (at most 60), u_mshr.gen_entry[15].bucket0[7]$_DFF_P_/CLK;
                      0 of 7654 pins over
    PASS  electrical  13 of 13 items passed
    FAIL  slack       hold/shift/FF: -0.010503 ns, fill_data[49] to u_fill.key0[49]$_DFF_P_/D;
                      339 of 16073 endpoints miss

The shift constraints still gave the channel inputs a minimum of 0, while
the layout had been repaired for the functional 2%. The same registers of
the top launch these inputs in both modes, so the shift file now takes the
same minimum (22.2 ps), and the slack check passes: setup +228.4 ps, hold
+11.3 ps at FF in both modes. The layout did not change for this.

The 2% minimum holds only while the top's tree is balanced to the slice, so
the flat timing of both levels is its check (top-route-02). The sign-off
port entries of the slice must allow it, in both modes. Not checked here:
the other sign-off checks, DRC in KLayout, LVS and the static drop of the
slice.
