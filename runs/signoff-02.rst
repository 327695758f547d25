signoff-02: whole sign-off of both levels, A0 and B0
====================================================

The sign-off command ran whole, with ``--record``, on the layouts of
route-03 and the B0 round eco-b0-01: first the slice and then the top at
1.156 ns (A0), then the slice and the top of B0 at 1.111 ns. The A0 runs read
commit 1a570e9, whose testbench lacks its last step, and the B0 runs commit
d52bdc7. The RTL (frozen at df7ac4c), the layout scripts and the layouts are
the same in both.

::

    SIGNOFF PASS fle_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS fle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fle_slice-b0: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS fle_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

A0
--

============================ =========== ===========
figure                       slice       top
============================ =========== ===========
setup slack at SS (ps)       +202.8      +113.9
hold slack at FF (ps)        +11.6       +10.9
clock skew (ps)              26.8        27.0
port register skew (ps)      9.8         9.9
clock slew at TT (ps)        30.6        29.5
power (mW)                   74.8        330.4
static IR drop, VDD / VSS    0.33% 0.28% 1.69% 1.52%
DRC violations               0           0
die area (um2)               22,939      159,026 (outer box, goal)
lines covered                98.6%       99.2%
branches covered             97.6%       98.6%
mutants caught, all          29 of 30    27 of 30
mutants caught, control      18 of 20    19 of 20
============================ =========== ===========

The top's ``levels`` check passed on the slice's run, and its goals on
throughput (1.997 lookups per cycle), hit latency (10 cycles) and the
outline (159,026 um2) passed.

The A0 runs used the testbench before its last step, which requires both
ports to share one slice fairly after one was held. The function checks
(bench, gate simulation, coverage and mutants) of both A0 configurations were
run again on the final testbench, each in a run of its own:

============================ =========== ===========
figure                       slice       top
============================ =========== ===========
bench runs passed            12 of 12    12 of 12
gate simulation items        24 of 24    24 of 24
lines covered                98.6%       99.2%
branches covered             97.6%       98.6%
mutants caught, all          29 of 30    27 of 30
mutants caught, control      19 of 20    19 of 20
============================ =========== ===========

The control mutant that the slice's draw lost in the whole run
(``u_issue.last_dir`` stuck at 1) is caught by the final testbench. The
survivors of both draws are listed with their reasons in the verification
notes (Coverage and mutants).

B0
--

The B0 runs used the final testbench. Their ``frozen`` check compared the
B0 layouts with the A0 netlists: 0 changes of ports, netlist, clock tree and
logic at both levels. The top's ``levels`` check read the B0 slice's run.

============================ =========== ===========
figure                       slice       top
============================ =========== ===========
setup slack at SS (ps)       +157.8      +93.7
hold slack at FF (ps)        +11.6       +10.9
power (mW)                   75.9        335.5
static IR drop, VDD / VSS    0.34% 0.29% 1.72% 1.54%
cells added, resized, moved  0, 0, 0     0, 0, 0
lines covered                98.6%       99.2%
mutants caught, all          29 of 30    27 of 30
mutants caught, control      19 of 20    19 of 20
============================ =========== ===========

The first B0 run of the slice failed ``power`` and ``ir``, because the power
workload ran at the A0 period::

    fail period/core_clk: the workload test=workload runs core_clk at 1.156 ns, and the mode func signs it off at 1.111 ns

The B0 configurations now pass the workload the B0 period, and a run of
those two checks alone passed before the whole runs above.

Not judged
----------

SRAM timing rests on typical-only views with a 10% derate, and the sign-off
notes say so on every path that touches a memory. The DRC deck ran on a
draw of the die's windows (48 of 240 in the slice, 333 of 1664 in the top),
as the command does by default. There is no LVS deck for ASAP7: the command
traced the GDS's metal and vias to the cells' pins.
