b1-bench-01: the B1 counters driven past 0xFFFF on the RTL
==========================================================

B1 stops STRAY_COUNT and VICTIM_DROPS at 0xFFFF until the core domain is
reset. The run ``saturate``, added by ``eco/b1/tb.patch``, drives both past
the top with real events at the ports, reads every counter over the ring
below the top, at it, past it and after a core reset, and predicts each read
from the events that the testbench caused (see the verification notes,
B1 counters). We ran it with the twelve runs of ``design.json`` on the B1
RTL, and alone on the frozen RTL as the bad input. Everything ran in
Verilator at 1.111 ns with seed 1, from ``make b1-bench-runs`` and ``make
b1-bench-bad`` at commit 03938cd. Nothing was synthesized or laid out.

Results
-------

=============== ============== ========== =========
run             core cycles    wall (s)   verdict
=============== ============== ========== =========
workload        7,600          0.2        PASS
latency         29,576         0.7        PASS
buckets         12,730         0.4        PASS
park            4,616          0.1        PASS
mshr_full       13,815         0.5        PASS
maint           51,475         1.1        PASS
config          39,308         0.9        PASS
core_reset      17,092         0.7        PASS
ring_reset      10,600         0.5        PASS
backpressure    14,666         0.7        PASS
hot_slice       11,585         0.4        PASS
random          15,633         0.6        PASS
saturate        795,750        22.7       PASS
=============== ============== ========== =========

The twelve locked runs read STRAY_COUNT and VICTIM_DROPS only at small
counts (16 stray beats in ``core_reset``, at most 8 victim drops in one
slice in ``park``), and none runs long enough to reach 0xFFFF, so none of
them reads a changed counter past it. The reads of ``saturate`` on the B1 RTL::

  saturate below the top: STRAY_COUNT fff0 after 65520 stray beats, slice 1 VICTIM_DROPS fff0 after 65520 drops, LOOKUPS fff4
  saturate at the top: STRAY_COUNT ffff after 65536 stray beats, slice 1 VICTIM_DROPS ffff after 65535 drops, LOOKUPS 0003
  saturate past the top: STRAY_COUNT ffff after 65600 stray beats, slice 1 VICTIM_DROPS ffff after 65599 drops, LOOKUPS 0043
  saturate after a core reset: STRAY_COUNT 0000 after 0 stray beats, slice 1 VICTIM_DROPS 0000 after 0 drops, LOOKUPS 0000
  saturate counting again: STRAY_COUNT 0006 after 6 stray beats, slice 1 VICTIM_DROPS 0003 after 3 drops, LOOKUPS 0007

On the frozen RTL the same run fails with exactly the three reads where a
wrapping counter differs, and every other counter agrees::

  ERROR 878523.805 ns: saturation at the top: STRAY_COUNT reads 0000 after 65536 stray beats, expected ffff
  ERROR 880913.566 ns: saturation past the top: STRAY_COUNT reads 0040 after 65600 stray beats, expected ffff
  ERROR 880913.566 ns: saturation past the top: slice 1 VICTIM_DROPS reads 003f, expected ffff

Seeds 2 and 3 (``+seed=2``, ``+seed=3``) gave the same five reads, in
795,759 and 795,750 cycles, 29.8 s and 27.1 s. No lookup hit in any of the
three seeds. From a fresh clone of this branch, ``make b1-bench TEST=park`` built the
bench in 2 min 24 s, and ``saturate`` then passed in 34.1 s, the slowest of
our runs on the shared machine.

Under the sign-off command
--------------------------

The proposed ``designs/fle_top_b1.json`` was run under a scratch
configuration that includes the top's limits and common settings, with
``--only`` and our own ``--out``::

  PASS  design       14 of 14 items passed, 7 s
  PASS  bench        16 of 16 items passed, 158 s
  PASS  coverage     3 of 3 items passed, 314 s
        note: lines: 99.2% by the design's own bench alone, which is what binds at a release
        note: branches: 98.6% by the design's own bench alone, which is what binds at a release

The bench check ran the twelve runs at 1.156 ns, all BENCH PASS. The
coverage check had ``saturate`` as an extra bench (48.4 s with coverage,
BENCH PASS) and reached 1,030 of 1,038 lines and 482 of 489 branches, the
same seven items uncovered as in release 1.1.

Two faults of the first drafts
------------------------------

Both drafts looked the 40 flows up in strict turn, with up to 24 lookups in
flight. The first expected FILLED for every lookup and failed with 10 HIT
results in its first 12,472 cycles (port 0 tag 003b, accepted at cycle
2884, among them). The second took any result and counted the FILLED ones.
It ran to the end, but slice 1's counters disagreed at every step:

==================== ================= ================= ============
slice 1 at 0xFFF0    FILLED results    MISSES, INSTALLS  PARKED
==================== ================= ================= ============
before               65,524            0xDF06 (57,094)   0x20EE
after                65,524            0xFFF4 (65,524)   0x0000
==================== ================= ================= ============

The memory picks among ready reads at random, so a fill could wait long
enough for its flow to come round again. The second lookup then parked and
was answered FILLED without an install of its own, or, if it reached the
probe after the install, HIT. Both are correct behaviour that the
prediction did not allow for. A flow is now looked up again only after its
last result has come back, by which time its entry has retired. The run
still takes any result and counts the FILLED ones, because the victim
pointer decides which four flows stay in the pair, so a HIT is legal.

The build
---------

Verilator writes the bench's main process as one C++ file of 37 MB. At -O1
it was still compiling after 8 minutes, and the entry clock check records
more than 30. ``flow/b1.mk`` moves that file to the classes built without
optimization, as the sign-off command does, and a build then takes 2 min 10 s
to 3 min on two threads.

Not run
-------

* The netlists. B1 has none yet. From the top's gate simulation of release
  1.1 (8,900 and 4,400 cycles per second on the synthesized and final
  netlists), ``saturate`` would take about 1,080 s over the four starts on
  both, against 570 s for the present gate simulation of the top. The
  shorter run that we propose for the netlists is in the verification
  notes.
* A sign-off configuration for B1, which is not ours to write, and so the
  mutants check. The bench allows twelve runs, which ``design.json``
  already has, so ``saturate`` can only be an extra bench there.
* The four-state simulator, and seeds other than those above.
