signoff-03: one clean sign-off run of both levels, A0 and B0
============================================================

``make signoff`` ran once, as one run, in a clean checkout of commit 8097eab
with an empty ``build/``, outside CI, in 90 min 39 s on 15 cores. It
synthesized both levels, laid them out to GDS (route-04's scripts), ran the
B0 rounds (eco-b0-02), the sign-off command with ``--record`` on the slice
and the top for A0 at 1.156 ns and for B0 at 1.111 ns, the B0 netlist proofs
and their failing case, and the project's own checks and their bad inputs.
Its last line::

    signoff: every level and check passed

::

    SIGNOFF PASS fle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fle_slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fle_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures
-------

================================ ============= ============= ============= =============
figure                           slice A0      top A0        slice B0      top B0
================================ ============= ============= ============= =============
period (ns)                      1.156         1.156         1.111         1.111
setup slack at SS (ps)           +149.3        +117.1        +104.1        +96.9
hold slack at FF (ps)            +9.2          +10.3         +13.5         +10.3
clock skew (ps)                  47.4          24.8          --            --
port register skew at SS (ps)    19.5          12.5          --            --
clock slew at TT (ps)            30.1          26.6          --            --
power, workload at TT (mW)       74.5          329.0         75.6          334.1
static drop, VDD / VSS           0.36% 0.34%   1.80% 1.70%   0.37% 0.35%   1.83% 1.72%
DRC violations                   0             0             0             0
die area (um2)                   21,549        150,258       21,549        150,258
cells placed                     29,755        49,674        30,152        49,674
cells synthesized                24,902        32,595        24,902        32,595
lines covered                    98.6%         99.2%
branches covered                 97.6%         98.6%
mutants caught, all              29 of 30      27 of 30
mutants caught, control          19 of 20      19 of 20
================================ ============= ============= ============= =============

The die area goals passed at both levels (slice 21,549 um2 against 21,830,
the top's outer box 150,258 um2 against 152,000), as did the throughput
(1.997 lookups per cycle) and hit latency (10 cycles) goals. The top's
``levels`` check passed on the slice's run of the same revision. The B0
runs' ``frozen`` check started from the A0 DEF at the slice, whose round
added 397 cells (ports, clock tree, logic, pins and outline unchanged, 839
nets routed again), and from the A0 netlist at the top, whose round changed
nothing (ports, netlist, clock tree and logic unchanged). The cells counted
as synthesized leave out the macros and, at the top, the slices.

The own checks that ran: reset simulation of the RTL and both netlists,
scan shift through 2 and 10 chains, SLVT share (0% at both levels, one SLVT
cell in the B0 slice), utilization (53.1%), clocks at the port registers,
flat timing at 1.111 ns, 1.156 ns and in shift (fast hold +9.2 ps), and the
B0 counts per round. Each failed its bad input. The B0 proofs passed for
the round of each level and failed the netlist with one changed gate. The
queue entry clock check was added after this commit and is not in this run.

Against the record and the README
---------------------------------

The recorded figures before this run came from signoff-02, on the route-03
layout of the earlier outline. Every difference comes from the outline and
the layouts built on it:

* Die and core area, wire length and cell area: the slice is 145.638 um
  wide instead of 155.034 um, and the L shrinks with it (outline-01 to
  outline-03, route-04). Wire length fell 3.8% in the slice.
* Slice setup, +202.8 to +149.3 ps (A0) and +157.8 to +104.1 ps (B0): the
  worst path is the write into way 1's key memories, whose lane is now 15.12
  um wide, and the memories are clocked earlier (outline-03), which takes
  time from every path into them.
* Slice hold, +11.6 to +9.2 ps (A0): after detailed routing the slice's
  worst hold endpoint lies 0.8 ps under the routing stage's 10 ps margin, as
  the flow's own extraction shows too. The B0 round repaired it to its 10 ps
  margin with 397 hold buffers, so B0's hold is +13.5 ps.
* Top setup +113.9 to +117.1 ps, hold +10.9 to +10.3 ps: a new layout of
  the top on the smaller L, synthesized against the new slice's view
  (32,595 standard cells, 32,581 before).
* Power, 74.8 to 74.5 mW in the slice and 330.4 to 329.0 mW at the top:
  fewer cells and shorter wires in each slice. The SRAMs draw 67.7 mW of the
  slice's 74.5.
* Static drop, slice 0.33% to 0.36% and top 1.69% to 1.80% on VDD: about
  the same currents on a smaller die, fed over 111 M5 pin shapes in the
  slice and 60 M9 pin shapes at the top.

The README's figures before this run were those of signoff-02, and it now
gives these. Earlier layout runs of this session built the top from a
synthesis made before the slice was laid out (route-04), which gave another
top layout (+143.0 ps setup, +10.1 ps hold in the flow's extraction against
+95.2 ps and +10.3 ps here). The release figures are this run's.
