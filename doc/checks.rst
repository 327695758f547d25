Project checks
==============

The sign-off command judges function, equivalence, crossings, timing per level, port
budgets, electrical rules, layout, power and the decks. The checks here cover what it does
not measure: the scan chains, a four-state reset run, the SLVT share, the slice's
utilization, the clocks at the port registers and timing across the hierarchy. They are
make targets in ``scripts/checks.mk``. The simulator and the router are called through the
variables of ``tools/checks_tools.mk``, on at most four threads, and every run is bounded by
``CHECK_TIMEOUT`` (3600 s). Scratch files go to ``build/checks/``.

Each check exits non-zero with a line that starts with ``FAIL`` or an error of the
testbench when its figure is over the limit, when an input is missing or cannot be read,
or when the tool crashes or times out. A simulation passes only when its log holds the
testbench's own closing line, so a run that stops early fails. Each check has a
``-bad`` target that runs it on a bad input from ``tests/cases`` and passes only when the
check fails with its own message.

========================= =========================================== ==============================
target                    checks                                      limit
========================= =========================================== ==============================
``check-reset``           control outputs of the RTL after reset      never X or Z
``check-reset-netlist``   the same on the latest netlists             never X or Z
``check-scan``            shift through every chain, slice and top    length and polarity exact
``check-slvt``            SLVT cells over all standard cells          28% at every level (aim 15%)
``check-utilization``     slice cell area over its placement rows     53% +/- 1 point
``check-clocks``          insertion delay at the port registers       30 ps from the mean
``check-flat``            setup and hold across both levels           no negative slack
``check-entry-clock``     queue and FIFO entry clocks in the 12 runs  entry clocks rise with the
                                                                      core clock
``check-eco``             cells the B0 rounds touched, per level;     3% of the level's standard
                          pins and outline; SLVT share after it       cells; pins and outline equal
``check-commit-status``   REFUSED and core status over the ring       ``BENCH PASS``, no error
                          across commits and resets (RTL)
``check-install-match``   install probes that find their own key in   ``BENCH PASS``, no error
                          way 1 and in way 0 slot 1 (RTL)
``checks``                all of the above
``checks-bad``            every check on its bad input                each must fail
========================= =========================================== ==============================

The latest layout of a level is ``final.v`` and ``final.def`` where they exist, else the
placed ``3_place.v`` and ``3_place.def``.

Reset simulation
----------------

``scripts/reset_sim/reset_tb.sv`` drives ``fle_top`` in four states. Both resets are
asserted from time 0, for 16 cycles of the core clock and 16 of the ring clock, with every
input at its idle value (valids low, result and AXI ready high, scan off). From the release
of both, the testbench checks at every falling edge that these outputs are known:

============================ ==========
output                       clock
============================ ==========
``lk0_ready``, ``lk1_ready`` core
``rs0_valid``, ``rs1_valid`` core
``axi_arvalid``              core
``axi_rready``               core
``scan_out`` (all 10 bits)   core
``ring_out_valid``           ring
============================ ==========

The run then resets the core alone for 16 cycles, and later the ring alone, and goes on
checking through both. Each phase lasts 3 us (``+phase_ns``), so about 8,000 core and 900
ring cycles are checked. The RTL run uses ``tb/cells/ICGx2_ASAP7_75t_L.v`` for the clock
gate. The netlist run takes the latest netlists of both levels, the memory models of
``models/`` and the kit's cell models (below).

The bad input is ``tests/cases/reset_configured_unreset.patch``, which takes the reset off
the core's ``configured`` flag. Applied to a copy of the RTL, ``make check-reset-bad`` fails
with ``axi_rready`` unknown from the first checked cycle.

Left out: the values themselves, which the design's testbench checks (low in reset),
data outputs, and traffic during the resets.

Scan shift
----------

``scripts/scan_shift/chains.tcl`` reads the level's ``scan_chains.txt``, whose lines are
the chain number, the flop's instance name and the parity of inversions up to that flop. It
fails on a line it cannot read, a chain that the scan settings do not name, a parity that
does not alternate from 1, a flop listed twice, an SDFH flop of the netlist that is on no
chain, a chain entry that is no SDFH flop, and a plain flop that is not a synchronizer first
stage. It then writes the length of the chain behind each ``scan_out`` bit. At the top,
bits 0 to 3 pass the core chains of the slices and bits 4 to 7 their ring chains, so their
lengths come from the slice's file.

``scripts/scan_shift/scan_tb.sv`` holds ``scan_en`` high, runs both clocks at 10 ns and
shifts a random pattern into every chain for the longest chain plus 256 cycles. A chain of
length L must return each bit unchanged at ``scan_out`` exactly L rising edges after it was
applied. A chain that returns every bit inverted is reported as such. The top runs with the
slice netlist in all four copies.

The kit ships RVT models only. ``scripts/cell_models.sh`` renames them for LVT and SLVT in
``build/checks/cells`` and gives flop and latch outputs 50 ps, so that the zero-delay
buffers of a clock tree cannot race the data of the next stage. The run is without the
models' timing checks.

The bad input is ``tests/cases/scan_bypass_flop.tcl``, which writes a copy of the slice
netlist in which the 100th flop of the core chain is bypassed. ``make check-scan-bad`` fails
on ``scan_out[0]``, whose bits come one edge early and inverted.

Left out: the order of the flops against the file (only membership and the length are
checked), capture, and timing of the shift paths, which the sign-off command times.

SLVT share
----------

``scripts/slvt_share.tcl`` counts the standard cells of a level's DEF by master: taps and
fill (LEF classes ``CORE WELLTAP`` and ``CORE SPACER``) and macros are left out, and a
master that ends neither in ``_L`` nor in ``_SL`` fails the check. The limit is the
specification's 28% of cells at every level, which still holds after an ECO. A0 aims at
15%. The bad input ``tests/cases/slvt_over_limit.def`` holds 3 SLVT cells of 10.

Utilization
-----------

``scripts/utilization.tcl`` divides the standard-cell area, taps and fill left out, by the
area of the placement rows less the macros with their halos and the placement blockages.
That is the definition in the floorplan document. The routed slice must lie within 1 point
of the specification's 53%, a tolerance derived in the floorplan notes (Utilization). The
target, the tolerance and the halos are read from ``flow/settings/floorplan.tcl``. The top is
reported without a band. The bad input ``tests/cases/utilization_over_band.def`` fills 79%
of two short rows.

Clocks at the port registers
----------------------------

``scripts/clock_report.tcl`` reads the latest database of a level after the clock tree
(``6_final.odb``, ``5_route.odb`` or ``4_cts.odb``) with the slow and fast libraries, the
functional SDC at 1.111 ns and propagated clocks. The final database takes its extracted
SPEF, and earlier ones take wires estimated from placement. A register is a port register
when a data input reaches it or it reaches a data output; scan ports are idle in this mode,
and the top's reset pins, which feed synchronizers, are left out. Memories are not counted.

For each clock and corner the report gives the number of port registers, the least and
greatest insertion delay, their mean, the skew and the register farthest from the mean. A
clock pin's arrival is taken midway between its early and late arrival. The limit is 5% of
the period or 30 ps from the mean, and the check takes the smaller of the two, so 30 ps at
both clocks. When a register's clock pin still hangs on the clock port, the check fails
with "clock tree not built".

The bad input ``tests/cases/clock_late_register.tcl`` puts four buffers in front of the
clock pin of the slice's ``idle`` register after the database is read.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the final netlists of both levels, links ``fle_top`` with
the slice netlist in the four copies, reads the top's SPEF and the slice's SPEF into each
copy with ``-path``, at the slow and fast corners, and fails when a driver with a load is
left without parasitics. Drivers of unused outputs have no wire in the SPEF and are left out.
The copies are linked with their hierarchy kept, because the router reads nets that leave
an instance by a port only then. Each mode runs in a session of its own with the top's SDC: ``func`` at
the revision's period (1.156 ns for A0), and ``shift`` at 10 ns. The slices' memories get the same 10%
derate as in the slice's SDC. The clock gate is timed from a copy of the kit's Liberty
without the condition on its falling arc, as sign-off times it. With ``scan_en`` held high
that condition disables the gate's plain arc, and the registers behind every gate would go
untimed in shift mode. The check fails on any negative setup or hold slack at either
corner.

``check-flat`` needs both final netlists and both SPEF files, and fails on the first one
missing. ``check-flat-placed`` runs the same script on the placed netlists with ideal clocks
and no parasitics, which tests its plumbing and gives no timing figure. The bad input
``tests/cases/flat_empty.spef`` is a SPEF header without nets, which leaves every driver
unannotated.

Left out: the slices' own SDC exceptions, which the top's SDC does not repeat, and
crosstalk.

Commit status bench
-------------------

``tests/bench/fle_commit_status_tb.sv`` drives ``fle_top`` with idle lookup
and AXI ports and reads the ring registers. It commits with the engine
enabled and disabled, with and without a change of the secret, and reads
REFUSED after each commit, after a ring reset and after a core reset, and
CORE_STATUS 40 ring cycles after each. The sign-off command runs it too, as
an extra bench of every top configuration, where it counts for coverage and
mutants. The bad input ``tests/cases/refused_reg_stuck_high.patch`` sets
REFUSED in every ring cycle in which the ring does not load it.

Install match bench
-------------------

``tests/bench/fle_install_match_tb.sv`` drives ``fle_top`` with all of its
keys in slice 0 and answers the read channel from its own bucket store. An
install probe finds its own key only in a table that holds a key outside its
buckets, so the bench commits a second secret while disabled and drained
and enables again without the flush that software owes. The second secret
differs from the first in bit 120, which moves bucket 0 of one key (the
mover) and bucket 1 of a second (mover 2) and no other bucket.

* The mover is filled into way 0 slot 0 under the first secret. Under the
  second, a lookup of it misses and its read data is held back, while the
  install of another key picks the mover as its victim (the pointer is at
  way 0 slot 0) and moves it into way 1 of its other bucket. The held line
  is then released, the install probe finds the mover in way 1 and must
  overwrite that slot, so the next lookup is a HIT with the new handle.
* Mover 2 takes the same path from way 1 into way 0 slot 1, after the
  victim pointer has been moved on to way 1 slot 0.

Every result, the bucket reads, the eight counters of slice 0 and
STRAY_COUNT are compared with the expected values at each step. The sign-off
command runs the bench as an extra bench of every slice configuration,
where it counts for coverage and mutants. The bad input
``tests/cases/install_match_way1_lost.patch`` loses every match whose lowest
slot lies in way 1 (``~(s2_match | 4'b0010)`` in place of ``~s2_match`` in
the install unit's slot choice). The install then writes no slot, and the
next lookup of the mover returns its old handle. The second part has no bad
input of its own in ``checks-bad``; a scratch copy of the RTL that loses a
match in way 0 slot 1 alone failed it.

B0 rounds
---------

``scripts/eco_counts.tcl`` reads the COMPONENTS of a level's A0 DEF and of the DEF of each
B0 round, in the order the rounds ran, and counts the standard cells that each round added,
removed, resized (another master) or moved (another place or orientation) against its own
start, leaving out fill, decap and tap cells and the macros. A cell that is resized and
moved counts once. Over all rounds, every cell that any round touched counts once, so a cell
that one round adds and the next removes still counts. The check fails above 3% of the A0
level's standard cells, when the DIEAREA or the PINS section of any round differs from A0,
white space aside, or when a component line cannot be parsed or the count of components
differs from the section's header. ``check-eco`` then runs the SLVT share on the DEF of
each round. The bad inputs are ``tests/cases/eco_over_limit.def`` (one of ten cells
resized) and ``tests/cases/eco_pin_moved.def`` (one pin moved), both against
``tests/cases/eco_base.def``, and ``tests/cases/eco_rounds_1.def`` and
``eco_rounds_2.def``, two rounds of 3% each that touch 4% of the cells of
``eco_rounds_base.def`` together.

Hand-off and drop
-----------------

Four more checks need the sign-off outputs or the hand-off packet, so they run after
``make signoff`` and are not part of ``make checks``:

============================ ========================================= ==============================
target                       checks                                    limit
============================ ========================================= ==============================
``check-top-abstract``       the top's LEF against its routed DEF      pins, outline, notch, blocked
                                                                       layers and feed points equal
``check-top-model``          the top's max and min models, read for    5 ps from the flat top with
                             setup and hold, against the flat top,     its derates, per port group
                             per corner
``top-ir-routed``,           the routed top's static drop, fed only    2.5% per rail
``top-ir-routed-b0``,        at the feed points, every instance at its
``top-ir-routed-c0``         sign-off power, each slice's current
                             drawn along its supply straps
``top-ir-flat``,             the same drop on the flat view, every     3% per rail at any cell, 2.5%
``top-ir-flat-b0``,          cell of each slice at its own power       at the slice pins and the
``top-ir-flat-c0``                                                     top's cells, 0.5% inside a
                                                                       slice
============================ ========================================= ==============================

``make handoff`` ends with the first two. Their bad inputs are
``tests/cases/top_lef_pin_moved_notch_closed.patch`` (one pin moved and the notch closed)
and four made from the A0 slow models: one AXI setup arc 50 ps later
(``tests/cases/top_model_arc_shifted.tcl``), one result output's shortest clock to output
50 ps earlier (``tests/cases/top_model_hold_arc_shifted.tcl``), the model writer's own file
without derates as the max model, and the max model read for hold too. The tolerance is
derived in the integration notes (Timing model). The drop runs in the solver that sign-off
runs, from the DEF, because the router's solver read about a third of sign-off's drop on the
same grid (run record top-ir-02). The solver draws a block's current at the middle of each of
its supply pin shapes, and the slice's pins are its M5 straps, the full height of the slice.
``top-ir-routed`` therefore gives the solver a copy of the slice's LEF, written in its results
folder, in which each supply strap is cut into abutting pieces of at most 2.7 um, half the
pitch of the top's M6 straps that land on it, so that the slice's current is drawn evenly
along its straps, as its cells draw it (integration notes, Static drop). The drop along the
straps themselves is the slice's, and ``top-ir-flat`` reads it. ``top-ir-routed-bad`` runs A0
twice: with the slice's power report doubled, where the check must refuse a total that differs
from sign-off's, and with a slice LEF whose supply pins have no shapes, where it must find no
strap to cut. It passes only when the check refuses both, which it does before the solver
runs. ``ROUTED_SLICE_LEF`` points the targets at another slice LEF.

``top-ir-flat`` builds a flat view of the routed top in its results folder: the top's DEF with
each slice instance replaced by the slice's own routed components and special wiring, placed
with the instance's location and orientation under names such as ``u_slice0/...``. The top's
V5 vias then land on the slice's M5 pin straps, and each landing must find a strap of its net
in the slice. A probe without power is placed on every landing, so that the solver gives the
voltage of the M5 node there. Each slice cell takes the line of its own name in the slice's
power report, the top's cells take theirs, and the total must equal sign-off's. The check
fails when a cell is over 3% (the sum of the two levels' locked shares), a landing or a top
cell over 2.5%, or a slice cell more than 0.5% below the landing nearest to it. It also fails
on an instance without a power line, a line without an instance, a landing off the straps or
any instance without a voltage. ``FLAT_DROP_LAYOUT`` and ``FLAT_DROP_RESULTS`` point a target
at another layout and results folder, for example
``make top-ir-flat-c0 FLAT_DROP_LAYOUT=build/trial FLAT_DROP_RESULTS=build/drop_flat/trial``,
and ``TOP_POWER``, ``SLICE_POWER`` and ``SIGNOFF_REPORT`` at other power reports.
``top-ir-flat-bad`` runs A0 with one line left out of the slice's power report and again with
the grid of slice 2 left out, and passes only when the check refuses both, which it does
before the solver runs. A run on a revision takes about 9 minutes and 5 GB with four threads
(run record drop-flat-01).

``make hold-buffers`` is an analysis, not a check: it counts the top's hold buffers by
stage and by the paths they pad (run record top-hold-01), and fails only when an input is
missing or a line cannot be read.

B0
--

``make checks-b0`` runs the reset simulation of the netlists, the scan shift, the SLVT
share, utilization, the clocks at the port registers and flat timing on B0's own layouts in
``build/layout_b0``, with flat timing at 1111 ps and in shift mode, and puts its scratch
files in ``build/checks_b0/``. ``make checks-b0-bad`` runs the scan and clock checks on bad
inputs built from the B0 layouts. B0's RTL is A0's, so the RTL reset run and the entry
clock check are A0's, and ``check-eco`` in ``make checks`` counts the B0 rounds.

C0
--

``make checks-c0`` runs the reset simulation of the netlists, the scan shift, the SLVT
share, utilization, the clocks at the port registers and flat timing on the C0 layouts in
``build/layout_c0``, with flat timing at 1000 ps and in shift mode, and puts its scratch
files in ``build/checks_c0/``. ``make checks-c0-bad`` runs the same checks on their bad
inputs, with the C0 layouts where a bad input is built from a layout. The RTL reset run and
the entry clock check do not depend on the layout and are A0's, and the B0 counts do not
apply, because C0 has no ECO round.

B1
--

``make checks-b1`` runs the reset simulation of the patched RTL and of the B1 netlists, the
scan shift, the SLVT share, utilization, the clocks at the port registers and flat timing on
the B1 layouts in ``build/layout_b1``, with flat timing at 1111 ps and in shift mode, and
puts its scratch files in ``build/checks_b1/``. ``make check-eco-b1`` counts the cells of the
B1 rounds against the B0 database of each level, with pins and outline, and the SLVT share
after each round. ``make checks-b1-bad`` runs the scan and clock checks on bad inputs built
from the B1 layouts. The other bad inputs do not depend on a layout and run in ``checks-bad``. The entry clock check is not repeated, because the patch leaves every clock gate
of the RTL as it is.

Three B1 targets stand beside them (ECO notes, B1 functional ECO):

========================== ========================================== ==============================
target                     checks                                     must
========================== ========================================== ==============================
``equiv-b1``               each B1 netlist against its B0 netlist     differ at the points in
                                                                      ``eco/b1/unequal`` and at no
                                                                      other; none undecided
``b1-gate-saturate``       ``saturate`` on the B1 final netlists      ``BENCH PASS``
``b1-gate-saturate-bad``   ``saturate`` on the B0 final netlists      fail on the saturation check
``equiv-b1-bad``           B0 against itself, and B1 with one         fail
                           changed gate
========================== ========================================== ==============================

On the B1 layouts of run record b1-eco-01 every check passed: reset simulation of the RTL
and netlists (8,258 core and 918 ring cycles), scan shift through 2 and 10 chains, SLVT
share 0.00% at both levels, slice utilization 53.4%, clocks at the port registers, and flat
timing at 1111 ps (setup +82.5 ps, and hold +4.3 ps at the fast corner, as in the A0 run of the same build) and in shift
mode.
