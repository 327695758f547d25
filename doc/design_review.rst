Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through ordinary operation, limits, errors, mode
changes and the budgets. Findings R1 to R13 come from that review and
R14 to R19 from a second reading of the plan. Each row gives the fix that
the design carries, or says that the design already handled the case. The
last column names the test or run that covers it, and says plainly where
that is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A replayed key or released parked lookup matches its own miss entry,
       parks behind its own followers, and the entry never retires. A key
       absent from the fetched line misses again with no fetch pending, and
       a victim drop during the release makes the rest miss.
     - high
     - Entries keep their fetch outcome. Replays are marked, skip the park
       decision and take the entry's outcome in arrival order. The entry
       retires after its last release, and new lookups of the flow park
       until then.
     - Pipeline model (replay never parks behind its own entry); bench runs
       ``buckets`` (lookups parked behind each outcome) and ``park``
       (eviction during the release).
   * - R2
     - One flow at line rate fills the 64 park rows in 93 cycles, or 16
       misses fill the table. The next lookup stalls the miss stage, the
       fill that would free a row needs the same stages, and the slice
       deadlocks.
     - high
     - Credit admission at the slice input: a new lookup enters only while
       free entries, free park rows and result places cover every new
       lookup in the probe. Installs and replays never allocate.
     - Both protocol models (deadlock, full park store and full table
       reached); bench runs ``mshr_full`` (16 misses in flight with a slow
       memory) and ``park`` (120 lookups of one flow behind one fetch fill
       the park store and stall port 0).
   * - R3
     - A core reset alone with reads outstanding: the first new miss reuses
       an ARID, and the old bucket's data is installed for the new key.
     - high
     - ``core_rst_n`` is also the AXI port's reset. Read data whose ID has
       no pending fetch is accepted, dropped and counted.
     - Bench run ``core_reset``: reset in mid-traffic with the memory reset
       alongside, stray IDs after it, STRAY_COUNT. Bench run ``buckets``,
       last step: stray data under the ID of a read address that waits for
       ARREADY.
   * - R4
     - A reset of one domain alone leaves the ring and the core with
       different configurations, and a hash rewrite during traffic moves
       flows between slices.
     - high
     - A configuration set with a commit register, copied whole to the
       core on commit and on every core reset exit before ``lk*_ready``
       rises. Hash or base changes only while disabled and drained, then a
       flush.
     - Bench runs ``core_reset`` and ``ring_reset`` (each reset alone in
       mid-traffic, an access in the first cycle after it, core status and
       counters while a core reset is held) and ``config``
       (commit refused while enabled, hash change, a new base or secret
       committed while a miss ends, refused until its last result); the
       four-state reset simulation of RTL and netlists.
   * - R5
     - A layout closed at 1.156 ns gives its slack back, and the B0 repair
       of every critical path would touch more than 3% of the cells.
     - high
     - RTL, synthesis, placement, tree and routing target 1.111 ns from
       the first run, and A0 signs off the same database at 1.156 ns.
     - Run records slice-place-04 to route-04: both levels placed and
       routed at 1.111 ns with positive slack; eco-b0-02: one B0 round
       touches 1.33% of the slice's cells and none of the top's
       (``make check-eco``); signoff-03: both levels pass sign-off at
       1.156 ns and at 1.111 ns.
   * - R6
     - One DRAM bucket per key holds three records, and about 6,800 of 2M
       records fall into full buckets and can never be found.
     - high
     - Two DRAM buckets per key. The second is fetched under the same
       entry only when the first lacks the key.
     - Bench run ``buckets``: record in the first bucket, the second,
       neither, and read errors on either beat.
   * - R7
     - A reused 5-tuple gets the old connection's handle for as long as the
       record stays on chip, and a new secret does not flush it.
     - high
     - Ring commands invalidate one key and flush the table, carried
       through the request crossbar. A fetch in flight for an invalidated
       key answers but does not install.
     - Bench run ``maint`` (reused 5-tuple, invalidate and flush against a
       held fetch, flush under traffic) and the messages model.
   * - R8
     - ``rs0_ready`` low for 50 cycles blocks each slice's shared result
       register and starves direction 1.
     - medium
     - Result queues per direction in the slice, with result credits per
       direction in the admission rule, and one input FIFO per direction
       with its own credits, so that a stalled direction waits in its own
       FIFO.
     - Bench run ``backpressure``: each result port held low while the
       other direction keeps 0.9 lookups per cycle or more (1.0 measured);
       pipeline model (a lookup passes the other direction's stalled head).
   * - R9
     - Stacked key macros do not fit a 125 um slice, and mirrored copies
       would cover the pin edge with macros.
     - high
     - Pins on one vertical edge that no macro touches, key macros in
       facing pairs with a lane per way, handle macros below with a
       routing channel, slices mirrored in facing pairs, about 145 um tall.
     - Floorplan check (``make check-floorplan``, seen to fail on
       ``tests/cases/slice_bad_floorplan.def``) and run records
       slice-place-04 and slice-route-02.
   * - R10
     - Handle words visible for one cycle only, and the kit's OR-on-write
       models hide an install over a victim.
     - high
     - The four handle words are registered with the match vector, and the
       project has overwrite models of all four macros.
     - Bench run ``latency``: back-to-back probes of one slice, installs
       over a victim and forced victim moves, then lookups of both flows.
   * - R11
     - A full 112 x 28 hash matrix in registers for both directions costs
       more cells than the whole top.
     - high
     - Toeplitz hash with one 129-bit secret, and a fixed fold for the 12
       further DRAM index bits.
     - First synthesis of the top: the two hashes take 7,820 cells, and
       the top's own logic is 31,588 cells (above the 17,000 estimate,
       mainly for the request queues).
   * - R12
     - ``lk*_ready`` computed from the key's slice needs about 440 ps
       against 190 ps left in the budget.
     - medium
     - ``lk*_ready`` is a register that drops when any request queue of its
       direction is within two entries of full.
     - Sign-off slack of the top's ports; bench run ``hot_slice``.
   * - R13
     - The top's static drop with one feed per bump at 50 um reaches 2.4 to
       4.9%, over its 2.5% share.
     - medium
     - Feed points on the M9 straps at a 40 um starting pitch per rail; the
       top's drop is run at the first floorplan and the pitch and M8/M9
       widths are set from it.
     - Run records top-ir-01 (first floorplan), slice-ir-01 and top-ir-02.
       The routed top fed every 40 um dropped 3.43% and 3.83% (A0) with
       each slice's current drawn at the middle of its straps, so the pitch
       is 20 um. With the slice's current drawn along its straps, the
       routed top fed every 20 um drops 0.83% to 0.89% on every revision
       (``make top-ir-routed``, mend-03), and the flat run, every cell at
       its own power, reads the slice pins at 1.35% to 1.46% (mend-01).
   * - R14
     - A flow's fetch already carries its old record when software deletes
       it and invalidates the key. The miss entry stays valid, so lookups
       accepted after the command park behind it and get the old handle,
       also while the entry releases.
     - high
     - Already in the plan as built: the command's done pulse waits until
       every entry that it marked has retired, and BUSY clears only then.
       Replays go ahead of new lookups, so a marked entry always retires.
     - Bench run ``maint``: invalidate and flush, each against a held fetch
       and against an entry that is releasing, with the record deleted or
       replaced. Lookups accepted after BUSY reads clear never get the old
       handle.
   * - R15
     - An install reads a victim and its alternate bucket, an invalidate of
       the victim clears it, and the install then writes the victim back
       into its other way.
     - high
     - Already in the plan as built: the install unit is the only writer,
       takes one job at a time and starts a command only when idle, so no
       command runs between an install's first read and its write.
     - Bench run ``maint``: the held line of a key that displaces the
       victim is let go at 16 offsets around an invalidate of the victim and
       6 around a flush. The victim is NOT_FOUND after BUSY clears. The
       ports cannot show that a try landed between the probe and the write.
   * - R16
     - A core reset alone loads the writable ring registers, so a table base
       or secret that was written but not committed reaches the core
       without the disable, drain and flush that a change needs.
     - high
     - Fixed: the ring side keeps the set of the last accepted commit apart
       from the writable registers and sends it after every core reset. A
       ring reset clears it, so the engine then stays disabled until a
       commit. The flush after every core reset covers a command that the
       reset cut off.
     - Bench run ``core_reset``: uncommitted base and secret at a core reset
       (failed on the RTL before the fix, at the first read after the
       reset), invalidates and flushes cut by a core reset; ``ring_reset``:
       a ring reset, then a core reset, leaves the engine disabled.
   * - R17
     - Software moves a record from a key's second bucket to its first
       between the engine's two reads, and the lookup is answered NOT_FOUND
       although the flow existed throughout.
     - medium
     - Already settled in the specification: software must not move a live
       record between its buckets, and the interface document states the
       rule and the safe way to move one.
     - Bench run ``buckets``: another record written into the first bucket
       between the reads leaves the key FILLED; the forbidden move gives
       exactly NOT_FOUND, as the interface document says.
   * - R18
     - Two free request queue places do not cover the three lookups that
       ``lk*_ready`` has already let in when it drops.
     - high
     - Already in the plan as built: each queue has 5 places and
       ``lk*_ready`` stays high only while every queue of the direction
       holds at most 2 entries, this cycle's write included, so the input
       and hash stages reach 5 at most. Commands wait for room. The queue
       asserts that it never overflows.
     - Bench run ``hot_slice``: port 0 sends a key of slice 0 every cycle
       with ``rs0_ready`` low for 550 cycles, alone, with an invalidate and
       with a flush in the burst; every accepted lookup gets one result.
   * - R19
     - A replay released while the last result place of its direction is
       promised to a hit in the probe reaches the result stage without a
       place.
     - high
     - Already in the plan as built: every new lookup and every replay
       reserves a result place when it is issued, and new lookups are
       admitted only against unreserved places (found by the pipeline
       model). The slice asserts that reservations never exceed the places.
     - Bench run ``backpressure``: parked misses and hits of one slice with
       the fill released at 9 offsets around the fall of ``rs0_ready``;
       pipeline model counterexample with the rule removed.
