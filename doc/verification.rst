Verification
============

The engine is verified at its top level by one self-checking testbench,
``fle_tb``, which holds ``fle_top`` once as ``dut`` and drives every port
as the DPU would: two lookup ports, two result ports, an AXI read slave with
the DRAM flow table behind it, and the configuration ring. The testbench and
its reference model were written from the specification and the interface
document alone, without reading the RTL. A run passes when its last line is
``BENCH PASS``. Any failed check prints an ``ERROR`` line, and the run then
ends with ``BENCH FAIL`` and ``$error``.

Testbench
---------

================================ =============================================================
file                             contents
================================ =============================================================
``tb/fle_tb.sv``                 top module: clocks, resets, the design, port watch, watchdogs,
                                 ring helpers and the twelve tests
``tb/fle_tb_pkg.sv``             result codes, register map, hash, fold and DRAM index, the
                                 pseudo-random source, and the hash solver and kernel used to
                                 build keys of chosen buckets
``tb/fle_ref_model.sv``          reference model: the DRAM table and the scoreboard
``tb/fle_lookup_driver.sv``      one lookup port: directed lookups and random streams
``tb/fle_result_monitor.sv``     one result port: ``rs*_ready`` patterns and result checks
``tb/fle_axi_memory.sv``         AXI read slave: latency, interleave, errors, holds, strays
``tb/fle_ring_driver.sv``        ring transactions on ``ring_clk`` with response checks
``tb/fle_tb.f``                  the testbench files in compile order
``tb/cells/``                    a behavioural model of the clock gate cell for our own runs
``tb/fle_entry_clock_check.sv``  a check bound to every queue entry, built apart from the
                                 sign-off bench (see Coverage and mutants)
================================ =============================================================

The core clock takes its period from ``+period_ns`` (1.111 ns by default).
The ring clock runs at 10 ns and starts at an offset of 3.217 ns, so its
edges walk across the core clock. Both resets are low from time zero, and
both clocks run while they are held. At power-up the ring reset is released
after 10 ring cycles and the core reset four core cycles later, because the
core reads the ring's handshake as soon as it leaves reset. ``scan_en`` and
``scan_in`` are held low.

Inputs change on the falling edge of their clock, and the testbench judges
each handshake there. This is race free because every ready and valid that
the design drives is a register output. Test steps that follow a ring access
resume on a core rising edge, and the random source is our own, so a seed
gives the same run, cycle for cycle, in Verilator and in the four-state
simulator (see ``tools/README.rst``).

Every run starts the same way. Both resets are released, and the testbench
checks that the core has loaded the ring's default set (CONFIGURED set,
ENABLED clear) and that ``lk*_ready`` stays low. It then writes a random
secret and table base with ENABLE set, commits, checks that the commit was
accepted, and waits for ``lk0_ready`` and ``lk1_ready``.

Reference model
~~~~~~~~~~~~~~~

The DRAM table is kept as software would keep it: three 160-bit records per
64-byte bucket, a flow in its first bucket when that has room and otherwise
in its second. Line bits 511 to 480 carry a pattern, since the engine must
ignore them. The hash, fold and both DRAM indices follow the specification's
formulas. Any bucket can be marked to return an error on its first beat, its
second beat or both.

For every accepted lookup the scoreboard computes the fetch outcome from the
current table: ERROR when the first bucket reads with an error, FILLED when
the first bucket holds the key, then the same two steps for the second
bucket, and otherwise NOT_FOUND. A result is checked against it as follows.

* Exactly one result per accepted lookup, on the port of its direction. Tags
  are unique per port, and port 1 tags have bit 15 set, so a result on the
  wrong port or for a lookup that was never accepted is caught.
* Results of one key on one port come back in acceptance order.
* Handle, flags and code must match the outcome. HIT and FILLED carry the
  record's handle and ``{flags, code}``, NOT_FOUND and ERROR carry a zero
  handle and the status 2 or 3.
* A found key may come back HIT or FILLED, except that a HIT needs an
  install, and an install needs another lookup of that key since the table
  last lost it: an earlier one on the same port, or any one on the other
  port. The table loses a key at a core reset, a flush or an invalidate of
  that key, unless a lookup of it was in flight while the command ran.
* Directed steps state the exact code, for example FILLED on the first
  lookup and HIT on the next, or FILLED for every lookup that was parked
  behind a fetch.
* Every AXI read must be explained by a lookup still waiting for its answer:
  the first bucket of its key, or the second bucket when the first neither
  holds the key nor failed.

The design may start from random state, so no output is judged before the
first reset of its domain has acted. Core outputs are judged from the sixth
core edge of the first core reset, ring outputs from the eighth ring cycle
of the first ring reset. From then on the port watch checks that ``lk*_ready``,
``axi_arvalid`` and ``axi_rready`` are known and that ``scan_out`` is zero.
From six core edges after ``core_rst_n`` falls until it rises, ``lk*_ready``,
``rs*_valid``, ``axi_arvalid`` and ``axi_rready`` must be low. After the
release, ``lk*_ready``, ``rs*_valid`` and ``axi_arvalid`` must stay low for
eight edges, because the configuration must first cross the ring clock
domain, and ``axi_rready`` must stay low for two. A result that is not taken
must stay on the port unchanged.

Memory model
~~~~~~~~~~~~

The AXI slave checks every read address: ARLEN 1, ARSIZE 5, ARBURST INCR,
ARCACHE 0010, ARPROT 000, 64-byte alignment, the table base in bits 39 to 28,
the slice field of ARID equal to the slice field of the bucket index, and no
second read of an ID whose last beat has not been sent. A read address that
was offered and not taken must stay unchanged.

Read latency is drawn per read between two limits. Beats of different IDs
interleave at random, ARREADY and idle beats can be drawn at random, and the
read of any bucket can be held until the test releases it. The slave forgets
every read when ``core_rst_n`` falls, as the fabric side of the port resets
with the core. It can also send read data under an ID that has no fetch
pending, either at once or from the first cycle after a core reset.
``+interleave=0`` turns interleaving off, which helps to tell a failure
apart from an interleave fault.

Ring driver
~~~~~~~~~~~

The ring driver sends a list of transactions back to back and checks each
answer: the response bit (set for hops 0 to 4, clear above), the write bit,
the address, and for a write the unchanged data flit. Idle cycles carry
random data with ``ring_in_valid`` low. A flit that comes out with no
transaction in progress is an error, and so is ``ring_out_valid`` during a
ring reset. Waiting for COMMIT or MAINT_CMD polls the register until BUSY
clears, and counters are read 40 ring cycles after the traffic has stopped,
since the core copies them within 32.

Runs
----

Sign-off starts the testbench once for each run below, from the project's
root, and appends ``+period_ns``. Each run has a cycle watchdog, and a
second watchdog fails a run in which lookups wait 20,000 cycles with no
result.

.. list-table::
   :header-rows: 1
   :widths: 14 72 14

   * - run
     - what it checks
     - review
   * - ``workload``
     - 256 flows, warmed up by one lookup each, then both ports at full rate
       with ``rs*_ready`` high. Accepted lookups per cycle are counted over
       a 4,000-cycle steady window.
     - throughput
   * - ``latency``
     - 32 flows, eight per slice. Single hits on either port and pairs on
       both ports give the worst latency from acceptance to ``rs*_valid``,
       at most 12. Back-to-back hits of one slice from both ports, each with
       its own handle. Two bucket pairs are filled and installed over four
       times, with lookups of every flow after each install. Every slot of
       every slice is filled in a known order at buckets one address bit
       apart, and each flow must then hit. In each slice, a full pair whose
       four flows all have a free slot in their other bucket takes one more
       flow, which must move its victim, and all five flows must hit.
     - R10
   * - ``buckets``
     - Records at every position of the first and second bucket, an invalid
       record and a one-bit neighbour ahead of the real one, keys in neither
       bucket, and errors on either beat of either bucket, with exact codes,
       exact fetch counts and all eight slice counters from zero. Then nine
       lookups parked behind a FILLED, a second-bucket FILLED, a NOT_FOUND
       and an ERROR fetch, and mixed traffic with random readiness. Last,
       with the second read of a flow held, an unrelated record written to
       its first bucket (FILLED), and the flow moved into its first bucket
       against the rule for software (NOT_FOUND, status 2, handle 0).
       Then, for eight misses, ARREADY is held low while two beats under
       the waiting read address's ID bring the key with another handle
       (SLVERR on two of them). Each beat must be counted in STRAY_COUNT,
       and each lookup answered FILLED from the real line, then HIT.
     - R1, R6
   * - ``park``
     - 120 lookups of one flow from both ports behind one held fetch, until
       the port stalls. Parked lookups behind a second-bucket fetch, a
       NOT_FOUND and an ERROR. Eleven flows of one bucket pair, where the
       target's release runs while eight later installs drop victims.
     - R1, R2
   * - ``mshr_full``
     - 40 misses in one slice against a 1,000-cycle memory (12 to 16 fetches
       in flight), 20 flows looked up five times each to fill the miss table
       and the park store together, and 100 misses over all slices. Slice
       counters.
     - R2
   * - ``maint``
     - Invalidate after the DRAM record changed (a reused 5-tuple),
       invalidate of an absent key, invalidate and flush while a fetch is
       held, flush, and both commands under full traffic. Against a held
       fetch, BUSY must stay set over 10 polls with no lookup answered, and
       must read clear within 60 ring cycles of the release with every
       waiting lookup answered FILLED. The next lookup must miss, fetch
       again and come back FILLED, and the one after it HIT. Then a held
       fetch carries a record that software deletes or replaces before an
       invalidate or flush, with the entry still fetching or already
       releasing behind a stalled ``rs0_ready``. Port 1 offers the key
       throughout, and only lookups accepted before BUSY was read clear may
       get the old handle. Last, an invalidate or flush of a victim (deleted
       in DRAM) while a newcomer's line is installed over it, with the line
       let go at 16 and 6 offsets from the ring transfer. The victim must
       then come back NOT_FOUND.
     - R7
   * - ``config``
     - Commits of a new secret or base refused while enabled. A write of
       SECRET0 while COMMIT is busy is ignored. Disable with a fetch
       pending, a refused commit while not drained, then the hash and base
       change through disable, commit, flush and enable. Register read-back,
       read-only and unused addresses, hops 5 to 7. Last, a new base or
       secret with ENABLE set is committed right after the last lookups of
       a slice 2 miss, whose line is let go at 16 delays from 180 cycles
       before the commit's data flit to 24 after it, and twice with
       ``rs0_ready`` low. ``lk*_ready`` must not rise while a lookup is
       unanswered, and a commit whose data flit follows the last result
       must be accepted. After a flush the flow comes back FILLED from the
       new base or at its new buckets, then HIT.
     - R4
   * - ``core_reset``
     - Core reset in mid-traffic with reads outstanding and the memory reset
       alongside, with lookups offered through the reset and in its first
       cycle. Stray read data under the old IDs from the first cycle after
       it, and stray data while idle, counted in STRAY_COUNT. The table is
       empty after the reset. A commit cut by a core reset. Invalidates
       and flushes cut by a core reset at several delays, with their keys
       deleted in DRAM, so no lookup after the reset may hit. Last, a new
       base and secret written without a commit, then a core reset, after
       which every read address and hash must follow the committed set.
       Then a core reset held for 40 ring cycles while idle, in which
       CONFIGURED, ENABLED, STRAY_COUNT and every slice counter must read
       zero.
     - R3, R4
   * - ``ring_reset``
     - Ring reset in mid-traffic, with both ports at 0.9 lookups per cycle
       or more. Registers 0x00 to 0x13 back at zero while the core keeps
       its copy. Flits in the first two ring cycles after the reset are
       discarded and the third is taken. An invalidate and a commit cut by
       a ring reset. A core reset after a ring reset, after which
       ``lk*_ready`` must stay low until the next commit.
     - R4
   * - ``backpressure``
     - ``rs0_ready`` low for 2,300 cycles while direction 1 keeps 0.9
       lookups per cycle or more, then the same for ``rs1_ready``. Random
       readiness on both ports with misses in the mix. Last, port 0 misses
       parked behind a held fetch and hits of the same slice queued behind
       them, with the line let go at nine offsets from -24 to 24 cycles
       around the fall of ``rs0_ready``. Every result must arrive once and
       in order per key.
     - R8
   * - ``hot_slice``
     - Both ports on one slice, where both must stall. Port 0 behind a slice
       whose miss table is full, while port 1 keeps 0.9 lookups per cycle or
       more on the other slices. Then port 0 offers a key of slice 0 in
       every cycle while ``rs0_ready`` is low for 550 cycles, alone, with an
       invalidate and with a flush in mid-burst. Port 0 must stall, and it
       must get exactly as many results as it had lookups accepted.
     - R12
   * - ``random``
     - 166 flows of every kind, including two groups that share a bucket
       pair. Random rates, readiness, latency and ARREADY, withdrawn offers,
       invalidates, flushes and a reused 5-tuple. Slice HITS and FETCHES
       counters.
     - all

The plusargs are ``+test=NAME``, and ``+seed=N`` for the random run
(``+test=random +seed=1``). Sign-off allows twelve runs, so the cases of
maintenance races, resets, bucket writes and stalls extend the runs above
instead of adding new ones.

Findings R5, R9, R11 and R13 concern timing, the floorplan, the top's cell
count and IR drop. They are covered by synthesis and the layout runs, not by
the testbench.

Figures
~~~~~~~

======================================== ====================================================================
figure                                   meaning
======================================== ====================================================================
``lookups_per_cycle``                    workload: accepted lookups per cycle over the steady window (goal 1.95)
``steady_start_ns``, ``steady_end_ns``   workload: the steady window, for the power run
``hit_latency_cycles``                   latency: worst uncontended hit, acceptance edge to ``rs*_valid`` (goal 12)
``miss_entries_in_flight``               mshr_full: most fetches of one slice in flight at once
``other_direction_rate_rs0_held``        backpressure: direction 1 lookups per cycle while ``rs0_ready`` is low
``other_direction_rate_rs1_held``        backpressure: direction 0 lookups per cycle while ``rs1_ready`` is low
``hot_slice_lookups_per_cycle``          hot_slice: both ports together on one slice
``cycles``                               every run: core cycles simulated
======================================== ====================================================================

Latency is counted from the edge that accepts the lookup to the edge that
sets ``rs*_valid``, so the specification's table gives 10.

Readings of the specification
-----------------------------

Where the documents leave a choice, the testbench takes the reading below.

* A lookup that waits in a request queue while its flow's entry releases and
  retires reaches the probe after the install and is answered HIT. Only
  lookups that have reached the slice park. With the park store full, we
  therefore require FILLED only for the first 30 lookups of port 0 and the
  first 10 of port 1, which fit the entry and its 64 park rows whatever the
  arbiter does.
* An invalidate or flush against a pending fetch marks the entry and stays
  busy until the entry has retired, so we require BUSY to hold while the
  memory holds the fetch. After the release the longest path is a second
  bucket fetch of up to 40 core cycles, the fill, five replays and the
  retirement, under 100 core cycles (about 12 ring cycles) in all. The done
  crossing and two polls of a few ring cycles each come on top. The runs
  at 1.156 ns read BUSY clear 20 ring cycles after the release, and the
  limit is 60.
* The throughput figure is left to the goal and does not fail a run. The
  latency limit of 12 cycles does fail it, because the interface states it.

Misses found by the runs
------------------------

Two runs failed on earlier RTL and pass on the frozen RTL.

* ``core_reset``: after settings that were written and not committed, a
  core reset loaded the written base and secret instead of the committed
  ones. The first read after the reset went to address 9111362000 with the
  committed base at ad2. The ring side now keeps a committed set, and
  ``ring_reset`` checks that a core reset after a ring reset leaves the
  engine disabled even with an enabled set written.
* ``park``: the top held at most eight lookups per slice and direction, so
  further lookups of a flow with a pending fetch reached the slice after the
  entry had retired and came back HIT (tag 0008 on port 0, accepted at cycle
  1466). The slice now has one input FIFO per direction and the top no
  limit, and the run fills the 64-row park store.

Coverage and mutants
--------------------

With the testbench of sign-off run signoff-02, the runs cover 98.6% of
the slice's lines (581 of 589) and 97.6% of its branches (280 of 287), and
99.2% of the lines and 98.6% of the branches of the whole design. They catch
29 of 30 mutants over all modules and 19 of 20 in control logic in the
slice's draw, and 27 of 30 and 19 of 20 in the top's. Not covered by
the twelve runs: the default state of the install unit, an install probe
that finds its key already in the table (the miss-status table admits one
entry per key), a victim that moves to the second slot of its other bucket
while the first is taken, and two cases where a count drops by two in one
cycle.

In the slice's draw three mutants survived the earlier testbench. Two
cannot change an output, by the reasons below, and the sign-off's proof did
not finish on them:

* ``u_fetch.u_arbiter``, bit 15 of ``~request`` stuck at 0 in the plain
  grant. That bit is already 0 whenever request bit 15 is set, and the
  plain grant's bit 15 is 0 whenever it is clear.
* ``u_park``, the append condition stuck at 1 in the head direction logic.
  It rewrites the head direction of empty lists only, except in a cycle in
  which an entry's last row is released while a lookup is appended to it,
  and a release never runs while a new lookup is at the miss stage.

The third, ``u_issue.last_dir`` stuck at 1, gives direction 0 the slice at
every tie. The run ``hot_slice`` now holds port 1's results for 100 cycles
while both ports stream keys of one slice, and requires each port to get 0.4
lookups per cycle or more afterwards. With the mutant written into the RTL
by hand, port 1 got 0.335 lookups per cycle and port 0 0.665, and the run failed.
The sign-off's draw now catches it.

The top's draw of the mended RTL (run record mend-01) holds one more
control mutant, ``u_config.refused_reg`` stuck at 1 in its own hold path.
REFUSED then reads 1 in every ring cycle but the one after a commit loads
it, and the committed set is still loaded right, so only a read of REFUSED
after an accepted commit shows it, which no locked run makes. The own
bench ``tests/bench/fle_commit_status_tb.sv`` reads REFUSED after accepted
and refused commits and after each reset (project checks, Commit status
bench). The sign-off command runs it beside the locked bench, which
catches the mutant (19 of 20 in control logic, 18 of 20 by the locked
bench alone).

The slice's draws of B1 and C0 on the mended RTL held mutant 31,
``u_install.s2_match[1]`` stuck at 1 at the input of ``~s2_match`` in
``matched_slot = s2_match & (~s2_match + 1'b1)``. The complement's bit 1 is
then 0, so a match whose lowest slot lies in way 1 is lost, and the install
writes no slot at all, since it takes the matched slot whenever any slot
matches. An install probe finds its own key only when the table holds that
key outside the buckets that its lookup read, which no locked run brings
about. The own bench ``tests/bench/fle_install_match_tb.sv`` does, through a
secret change without the flush that software owes (project checks, Install
match bench). With it as an extra bench of every slice configuration, the
sign-off command's draw of B1's slice caught 30 of 30 over all modules,
where it had caught 29 of 30 with survivor 31, and 19 of 20 in control
logic with survivor 93 as before (``signoff run signoff/fle_slice_b1.toml
--only lock,design,bench,coverage,mutants``, before and after the bench).
A release run counts the locked bench alone, and there mutant 31 still
survives (29 of 30). Note
that the case rests on the install rule of the specification alone: the
interface leaves the results after a secret change without a flush
undefined.

Four mutants of the top's draw survived the testbench of sign-off run
signoff-02, and the same four survive the present one (``signoff run
signoff/fle_top.toml --only mutants``, 27 of 30 and 19 of 20 caught, 14
minutes on 4 cores). Two change orders that the interface leaves free, and
no test is written for them:

* ``u_slice3.u_fetch.u_arbiter``, bit 15 of the pointer mask stuck at 0
  after a grant: miss-status entry 15 of slice 3 is then fetched only when no
  entry above the pointer asks. Its fetch is late but never lost, and the
  order of fetches of different entries is free.
* ``u_slice0.u_replay.u_arbiter``, the pointer advancing in every cycle:
  the replay unit visits entries in another order. Results of different keys
  may come back in any order.

The other two were written into a scratch copy of the RTL by hand, and the
patches are kept in ``tests/cases/``. Both still pass every run of the
sign-off bench, for the reasons below.

``u_slice2.idle`` ignoring a busy install unit
(``slice_idle_ignores_install.patch``, slice 2 only). The bench used to
commit a new base or secret only after long idle gaps, so the run
``config`` now commits one right after the last lookups of a slice 2 miss
(see Runs). In a scratch copy with print statements, its commits met the
held fetch, the fill, the install unit loading the line and probing, the
replays, and results in the top or held at the port, and each was refused.
With the patch, ``signoff run signoff/fle_top.toml --only bench`` still
passed all 12 runs. The miss-status entry of a line stays valid until its
install and its replays have ended, so the slice is not idle through any
install of a fetched line, whatever the install unit reports. The patch
changes the idle register only in single cycles. At the start of a flush,
after a reset or by command, the other three slices flush too and DRAINED
stays low. In an invalidate that runs alone in slice 2, the cycles in which
the probe and the clearing write are issued make DRAINED read high 2 and 5
cycles after the invalidate starts. The interface leaves DRAINED free while
a maintenance command runs, and a commit of a new base or secret is
refused while the engine is enabled, whatever DRAINED reads. With the engine
disabled, a commit and a command come from ring writes at least two ring
cycles apart. In a scratch run the commit was decided 10 core cycles after
the invalidate started when the command was written first, and 24 cycles
before it when the commit was, and each further pair of ring cycles moves
it by 17 or 18 cycles. No commit can be decided in those cycles, so the
mutant stays a survivor. The new step does catch its neighbour in the top,
DRAINED without the result path (``top_drained_ignores_results.patch``):
``config`` failed with "lk_ready rose after a commit of a new base or secret
with 2 and 0 lookups unanswered", and the bench before the step passed all
12 runs on it.

The clock pin of one result queue entry's clock gate inverted
(``result_entry_clock_inverted.patch``, entry 0 of the direction 1 queue of
slice 2 in the top's result crossbar, as drawn). The gate's latch then opens while
``core_clk`` is high, and the entry takes its data at the falling edge of
the cycle in which it is written instead of the next rising edge. The data
and the enable come from registers and hold for the whole cycle, so the
entry takes the same value. It differs for half a cycle, and an entry is
read at the edge that writes it only when a full queue is written and read
at once, which the credits exclude. No port differs, in RTL or in the
sign-off's gate simulation, which has no delays, and in silicon only
half-cycle timing changes, which static timing covers. The sign-off's
mutant check simulates the flat design at its ports, so the mutant stays a
survivor there. With the patch the sign-off bench passed all 12 runs.

``tb/fle_entry_clock_check.sv`` sees it. It binds a check to every entry of
``fle_top_queue`` and ``fle_fifo`` (request and result queues, slice input
FIFOs) that reports an error when the entry's gated clock rises while
``core_clk`` is low. The sign-off bench may not reach inside the design, and
its design check fails on a bind, so the check is built apart from it by
``make check-entry-clock``, which builds the bench with the check in
Verilator at -O0 and runs the 12 runs at 1.156 ns. ``make
check-entry-clock-bad`` applies ``result_entry_clock_inverted.patch`` to a
copy of the RTL and passes only when the check fails.

The build takes about 2 minutes. With -O1 the bench's main process alone
compiled for more than 30 minutes, which is why it is built at -O0. The 12
runs take 68 s together. On the frozen RTL all 12 pass. With the patch all
12 fail, the first at 1801.048 ns in ``workload`` with
``fle_tb.dut.u_result_xbar.g_direction[1].g_slice[2].u_queue.u_entry_clock_check.g_entry[0]:
entry 0 was clocked with core_clk at 0``. A second patch on entry 2 of every
slice result queue (``slice_result_entry_clock_inverted.patch``) failed
``workload`` and ``backpressure`` the same way, in ``u_slice2.u_results0``
and ``u_slice0.u_results1``, while the sign-off bench passed all 12 runs on
it. Sign-off does not run this check, so it is one of our own checks
(``make checks``, ``make checks-bad``), and CI does not start it.

B1 counters
-----------

B1 stops STRAY_COUNT and VICTIM_DROPS at 0xFFFF until the core domain is
reset, and the other seven counters keep wrapping (interface, Ring). The
testbench is locked, so the B1 run is a patch, ``eco/b1/tb.patch``, which
``make b1-sources`` applies after the RTL patch to a copy in
``build/b1/src``. It adds the run ``saturate`` to ``tb/fle_tb.sv`` and
changes no other run. The test was written from the specification and the
interface document, without the RTL patch.

Every event in the run is a real one, caused at the ports:

* Victim drops in slice 1. Forty flows share one bucket pair, each placed
  in its first DRAM bucket. Once the pair's four slots are full, every
  install has a victim whose alternate bucket is the other half of the same
  full pair, so every install after the fourth drops exactly one victim.
  Both ports look the flows up in turn, with at most 12 lookups in flight
  per port, and a flow is looked up again only after its last result has
  come back, so no lookup parks. The memory answers at once
  (``memory_latency(0, 0)``), the shortest latency that the memory model
  allows.
* Stray beats. Lines under IDs 0x30 to 0x3F (slice 3, which gets no lookup)
  are offered alongside the slice 1 fills, with 8 beats queued at a time.
  Their records name slice 1 flows with inverted handles, so a stray taken
  as a fill would give a wrong result.

At each step the testbench reads all eight counters of every slice and
STRAY_COUNT, 40 ring cycles after the traffic has stopped, and predicts each
from the events that it caused since the last core reset:

=============================== ===================================================
counter                         predicted value
=============================== ===================================================
STRAY_COUNT                     stray beats sent, held at 0xFFFF
VICTIM_DROPS, slice 1           FILLED results of slice 1 less four, held at 0xFFFF
VICTIM_DROPS, other slices      zero
LOOKUPS                         lookups accepted for the slice, modulo 2^16
HITS                            HIT results, modulo 2^16
MISSES, INSTALLS                FILLED results, modulo 2^16
FETCHES                         reads taken by the memory for the slice, modulo 2^16
PARKED, UNRESOLVED              zero
=============================== ===================================================

A lookup may still hit, because the victim pointer decides which four flows
stay in the pair. Lookups therefore go on until the FILLED results reach the
step's target, and never past it. The steps are chosen so that the reads
fall where a wrapping and a saturating counter differ. Stray beats come in
pairs, so STRAY_COUNT passes from 0xFFFE to its stop one beat past 0xFFFF.

==================== =========== ============ ============= ============== ===============
step                 stray beats victim drops STRAY_COUNT   VICTIM_DROPS   slice 1 LOOKUPS
==================== =========== ============ ============= ============== ===============
below the top        65,520      65,520       0xFFF0        0xFFF0         0xFFF4
at the top           65,536      65,535       0xFFFF        0xFFFF         0x0003
past the top         65,600      65,599       0xFFFF        0xFFFF         0x0043
after a core reset   0           0            0x0000        0x0000         0x0000
counting again       6           3            0x0006        0x0003         0x0007
==================== =========== ============ ============= ============== ===============

LOOKUPS, MISSES, FETCHES and INSTALLS of slice 1 wrap between the first
two steps. Seeds 1, 2 and 3 give the same reads, and no lookup hit in any of them.

The run takes 795,750 core cycles at 1.111 ns (884 us), of which the first
step takes 786,366. It ran in 22.7 to 34.1 s on the RTL in Verilator at
-O1, 23,300 to 35,000 cycles per second on a shared machine. The rates of
the two events were measured alone in a scratch copy of the run:

============================================== ==================
events                                         core cycles each
============================================== ==================
16,000 stray beats, nothing else               1.00
8,000 victim drops, memory latency 0           12.0
4,000 victim drops, memory latency 20 to 60    12.0
============================================== ==================

Strays thus run at the full rate of the read data channel, and a victim
drop takes 12 cycles whatever the latency, because 24 lookups in flight
cover it and the slice's install path sets the pace. The drops set the
run's length, and the strays run alongside them at no cost.

``make b1-bench TEST=NAME`` builds the patched bench on the B1 RTL as the
sign-off command does (Verilator, -O1, with the bench's 37 MB main file
built without optimization) and runs one run from the project root at
1.111 ns. It passes only on ``BENCH PASS`` with no error line. ``make
b1-bench-runs`` runs the twelve runs of ``design.json`` and ``saturate``.
``make b1-bench-bad`` runs ``saturate`` on the frozen RTL, whose counters
wrap, and passes only when it fails on a STRAY_COUNT or VICTIM_DROPS line of
the saturation check. It fails with exactly three errors (the other counters
agree): STRAY_COUNT reads 0x0000 at the top and 0x0040 past it, and
VICTIM_DROPS 0x003F past it.

None of the twelve locked runs reads either counter near 0xFFFF. Both reset
with the core, and the longest run (``maint``) takes 51,475 cycles, fewer
than the 65,535 events that the top needs at one event per cycle at most.

Sign-off allows twelve runs, and ``design.json`` has twelve, so ``saturate``
cannot join the sign-off bench of B1 as a thirteenth. As an extra bench it
would count for coverage and mutants on the RTL, but the netlists would not
run it, and at 23 to 34 s it would add up to that much to each mutant that
survives the other runs. Together with the twelve runs (6.9 s at 1.111 ns)
it takes 30 to 41 s, at or over the bench's 40 s on a loaded machine.

``designs/fle_top_b1.json`` and ``designs/fle_slice_b1.json`` are the B1
design descriptions of the B1 sign-off configurations. They are
``design.json`` and ``designs/fle_slice.json`` with the RTL and the bench
taken from ``build/b1/src``, so ``make b1-sources`` must run first. Under a scratch configuration with the
top's limits, the sign-off command passed its design and bench checks on it
(the twelve runs at 1.156 ns, 158 s with the build). Its coverage check,
with ``saturate`` as an extra bench, passed in 314 s. ``saturate`` took
48.4 s with coverage, and lines and branches stayed at 99.2% and 98.6%
(1,030 of 1,038 and 482 of 489), which the twelve runs reach alone. The
seven items left are those of release 1.1. Line and branch coverage thus
do not tell a saturating counter from a wrapping one, and only the run's
reads do.

The netlists do not run ``saturate`` in the sign-off command's gate
simulation, whose 48 runs per netlist it would more than double. ``make
b1-gate-saturate`` runs it instead on the final B1 netlists of both levels,
in the four-state simulator of our netlist checks, from X, with the kit's
cell models without their timing and the memories' models. ``make
b1-gate-saturate-bad`` runs it on B0's final netlists and passes only when
the saturation check fails. Verilator is not used for these runs: it had not
finished building the bench with the netlists after 55 minutes.

================================ ============ ============ ===============================
netlists                         cycles       wall         result
================================ ============ ============ ===============================
B1, resynthesized (no scan)      795,750      180 s        ``BENCH PASS``
B1, final of both levels         795,750      410 to 974 s ``BENCH PASS``
B0, final of both levels         795,750      823 s        the three errors of the frozen
                                                           RTL, so the bad target passes
================================ ============ ============ ===============================

The wall times are from a machine running sign-off beside them (load 4 to
20). In the ``make signoff`` of release 1.2 the run on B1's final netlists,
beside the sign-off runs and the hand-off at a load of about 20 on 15
cores, had not ended after the limit of 3,600 s and failed; run again with
the sign-off runs still beside it, it passed in 2,971 s, and the run on
B0's took 36 minutes (release-1.2). On B1 every read matches the RTL run, for example ``saturate at the
top: STRAY_COUNT ffff after 65536 stray beats, slice 1 VICTIM_DROPS ffff
after 65535 drops, LOOKUPS 0003``. On B0 the errors are those of ``make
b1-bench-bad``: STRAY_COUNT reads 0x0000 at the top and 0x0040 past it, and
VICTIM_DROPS 0x003F past it. The shorter gate-level variant proposed in run
record b1-bench-01 was therefore not needed and was not built.

Not checked:

* A ring reset while a count is held at 0xFFFF. The interface names only
  the core reset as the release.
* VICTIM_DROPS at its top in slices 0, 2 and 3, which are the same RTL as
  slice 1 and read zero in this run.
* ``saturate`` from more than one seed on gates, or with cell delays.
* Mutants of the saturation logic in the sign-off command's draw. The
  twelve locked runs never bring a changed counter near 0xFFFF, so a mutant
  there would survive the sign-off bench. Only the ``saturate`` runs catch
  one, and they are seen to fail on the frozen RTL and B0's netlists, which
  lack the condition. No mutant of B1's draws fell there.

In the release runs of 1.2 the slices' draws of A0, B0 and B1 caught 29
of 30 and 19 of 20, with the two survivors above. The tops' draws of B0
and B1 caught 27 of 30 and 18 of 20: the four survivors above stand, and
one control mutant survives as a fifth, ``u_slice3.u_issue.result_sent[0]``
stuck at 1 as the enable of ``res_tag`` in ``u_slice3.u_results0``
(number 104 of the draw). The A0 top's draw of the same build holds the
same mutant but set it aside by the sign-off command's rule for mutants
that change only unused reads and drew another in its place; B0's and B1's
draws simulated it. The earlier draws of A0 and B0 counted 19 of 20. The tag register of that
result queue then loads in every cycle, not only in a cycle that sends a
result. In a cycle that sends, it loads what it loads without the mutant,
so the tag differs only while ``res_valid`` is low. The top's result
crossbar takes the tag into its channel register in every cycle but writes
its result queue only when the channel's valid bit is set, so no tag that
the mutant changes reaches a queue or a port. No port-level test can tell
the two apart, so no test is written for it. The patch
``tests/cases/slice3_result_tag_loads_always.patch`` writes the mutant into
the RTL (slice 3's direction 0 queue only, the tag alone), and on the B1
sources with it ``signoff run signoff/fle_top_b1.toml --only bench`` passed
all 16 items, the 12 runs included (release-1.2). The same module is in
A0, B0 and C0, so the reasoning holds for each revision.

What is not checked
-------------------

* Which slot a record or victim takes, except where the test builds the
  bucket contents so that only one place is possible. Otherwise this is seen
  only through HIT and FILLED codes and the INSTALLS and VICTIM_DROPS
  counters.
* The exact cycle at which ``lk*_ready`` rises after a core reset, beyond
  the first eight edges.
* That a core reset in mid-traffic clears STRAY_COUNT. The run
  ``core_reset`` accepts a count from the value before the reset or from
  zero, and while idle it requires the exact increase.
* The hop field of an answered header.
* Undefined bits of TABLE_BASE and CONTROL on read-back.
* Scan shift. It has its own simulation through every chain.
