Protocol models
===============

The miss, park, install and release rules of the slice decide the order and
the data of every result, so we check them in Murphi before the RTL is
written. Two models cover them. The messages model treats each unit as a
process that reacts to messages. The pipeline model follows one slice clock
edge by clock edge, with its tables. Both run at the smallest size at which
requests collide: two keys, two miss-status entries, two park rows, two
directions and one slice.

``make model`` translates each model with rumur, compiles the checker with
``cc -O2 -mcx16`` and runs it on 4 threads. Sources are in ``model/`` and all
build products go to ``build/model/``. The target fails when a checker finds
a failed assertion or invariant, a deadlock, a violated progress property,
or a cover statement that was never reached. The checker log of a passing
run is kept as ``build/model/NAME.log``.

Messages model
--------------

``model/fle_messages.m`` has one rule group per unit:

* lookup port and miss stage, with the credit admission of the input
  arbiter, the compare with every entry, parking, hit and allocation;
* fetch unit and DRAM, which return the lines of different entries in any
  order and may return an error on any read;
* install unit, which evaluates a line (found, not found, error, first or
  second bucket), installs the record and may drop the other key's record
  as a victim, or executes one maintenance command;
* release, which sends the allocating lookup and then the parked lookups
  as replays;
* replay at the miss stage, which takes the entry's outcome and retires the
  entry with its last replay;
* result ports, which take results at any time and check them;
* software, which rewrites a key's DRAM record and then sends an invalidate
  for that key or a flush, one command at a time as the BUSY bit of
  MAINT_CMD requires.

A message that its receiver does not expect stops the check with an error,
for example a fill for an entry that waits for no such line, a second fetch
for one entry, or a replay for an entry that is not releasing.

The table is kept per key (present or not). A victim move leaves both keys
in the table, so only a victim drop is a separate case at this level.

========================================== =========
item                                       size
========================================== =========
keys                                       2
directions                                 2
miss-status entries                        2
park rows                                  2
result places per direction                1
replays between release and miss stage     2
lookups in flight                          at most 4
========================================== =========

With two park rows the store fills while a further lookup waits at
admission. Three rows need five lookups in flight for that. Three rows with
four lookups already gave 6,960,672 states, about twice the size of the run
below, so we stayed at two.

Pipeline model
--------------

``model/fle_pipeline.m`` has one rule for the clock edge and rules for the
surroundings: a lookup entering the input FIFO of its direction, a fill
reaching the line buffer, and a result taken by the top. At each edge it
does, from the state before the edge:

* the input arbiter, with install-unit operations first, then replays, then
  a new lookup from one of the two FIFO heads under the credit admission of
  its direction. When both heads may be admitted, the direction that did
  not take the last new lookup goes first;
* edge 7 for the operation in the edge-6 register: hit select, compare with
  every valid entry (including one allocated at the edge before), park,
  allocate, result write, replay answer and retirement, and the return of
  install and victim probes to the install unit;
* edge 6, which moves the edge-5 register on;
* edge 5, which reads the table for a lookup, or writes it for an install
  (record and moved victim in one write), and frees the park row of an issued
  replay;
* the install unit, which evaluates a waiting line at the first edge after
  it arrives.

The table has two ways of two buckets with one slot each. The two keys share
bucket 0 of way 0. Two filler records start in way 1 and are never looked
up, so installs find a free slot, move a victim and drop a victim. The park
lists are linked lists over the rows with a free list, as in the
specification.

================================== ================================
item                               size
================================== ================================
keys looked up                     2
filler records                     2
table                              2 ways x 2 buckets x 1 slot
directions                         2
miss-status entries                2
park rows                          2
input FIFO places per direction    1
result places per direction        1
lookups in flight                  at most 3
================================== ================================

The top sets no limit on the lookups outstanding per slice and direction,
so the model takes a lookup into a FIFO whenever that FIFO has a place. The
bound of three lookups in flight over both directions only keeps the state
space small. Three lookups fill the park store (one allocates, two park) or
both entries with one more waiting. They also reach the case that the
separate FIFOs are for: a direction-0 result waits at the port, the next
direction-0 lookup waits at its head for that result place, and a
direction-1 lookup enters the pipeline. Four lookups in flight gave
25,650,217 states with the earlier shared FIFO. At the rate measured below,
the progress proof alone would take more than ten minutes.

Model construction
------------------

Idle fields are undefined, so that a free entry, an empty register or a
free row adds no states. Rumur stops with an error on a read of an undefined
field, which catches use of stale data in the model as well. Directions,
entries and park rows are scalarsets, and so are the keys in the messages
model, where both keys behave alike. The pipeline model keeps its keys
apart because they have different buckets. Each lookup carries a sequence
number per key and port, and the numbers of a key and port start again at
zero whenever none of its lookups is in flight. The messages model resets
a key's stamps in the same way once no old data of the key is left.

Properties
----------

==================================================== ========= ========
property                                             messages  pipeline
==================================================== ========= ========
one entry per key                                    yes       yes
at most one fetch outstanding per entry              yes       yes
only the install unit writes the table               by rule   by rule
a record in one slot at most and in its own buckets            yes
HIT and FILLED only for a record that DRAM holds     yes       yes
NOT_FOUND only for a record that DRAM does not hold  yes       yes
no answer older than a finished invalidate or flush  yes
no install from the fetch of an invalidated key      yes
results of one key on one port in acceptance order   yes       yes
no lookup lost or doubled                            yes       yes
no overflow at the miss stage                        yes       yes
park lists agree with the free list                            yes
no deadlock                                          yes       yes
every lookup answered                                yes       yes
==================================================== ========= ========

"No lookup lost or doubled" compares the lookups accepted and not yet
answered with the lookups held in queues, entries, rows and pipeline
registers. "No overflow at the miss stage" asserts a free park row, a free
entry and a result place whenever one is needed there. The deadlock check
is rumur's stuttering check. "Every lookup answered" is a progress property
that requires a state with nothing in flight to be reachable from every
state.

A replay that parked behind its own entry (design review, finding R1) would
be counted twice or break the order of its key, and an entry that never
retires fails the progress property. Neither happens. The pipeline model
also reaches replays of a key that the table does not hold (not found,
error, or a dropped victim) and installs whose victim is a key with an entry
still releasing. For finding R2 the cover statements show that the park
store fills and that every entry is in use with a lookup waiting, and the
deadlock and progress checks hold in those states.

Freshness after maintenance is checked with a stamp on every DRAM read,
which is 1 when the read came after the latest rewrite of the key. When the
command has finished, every later lookup of the key must get data stamped 1.
Lookups accepted before that may get either.

Results
-------

Both models were run with rumur 2025.02.02 and gcc 12.4 on 4 threads of a
busy machine. The progress property is proved after the state search, and
that takes most of the run time.

========== ========= ============ ============ ========== ======
model      states    rules fired  state search total run  result
========== ========= ============ ============ ========== ======
messages   3,559,908 11,690,619   39 s         102 s      pass
pipeline   2,653,303 6,195,677    20 s         86 s       pass
========== ========= ============ ============ ========== ======

The pipeline figures are those of the model with one input FIFO per
direction. They came from these commands, which are the steps of
``make model`` with a separate build folder::

  rumur --threads 4 --deadlock-detection stuttering --colour off \
    --output build/model_dirfifo/fle_pipeline.c model/fle_pipeline.m
  cc -std=c11 -O2 -mcx16 -o build/model_dirfifo/fle_pipeline.bin \
    build/model_dirfifo/fle_pipeline.c -lpthread
  build/model_dirfifo/fle_pipeline.bin

The model with the shared FIFO gave 1,630,841 states and 3,862,533 rules
fired in 59 s. The messages model has no input FIFO, because it takes a
lookup of either direction whenever admission allows, so it was not run
again.

Every cover statement was reached. In the pipeline model these include a
duplicate lookup one edge behind the allocation of its entry, a lookup of
the flow right behind the last replay, parking while the entry releases,
replays waiting for a result place, new lookups held by admission, both
FIFO heads admissible at one edge, and a lookup that enters while the
other direction's head waits for a result place with that direction's
result queue full. The shared FIFO could not reach the last case, because
the lookup of the other direction stood behind the waiting head. To check
that the cover detects this, we changed the arbiter so that a head held by
admission stops both directions. The checker then reported the cover as not
hit after 2,626,687 states, and no other property failed.

Counterexamples
---------------

Each model has a constant under ``SPECIFICATION CHOICES`` that restores the
rule as the specification first gave it. With that constant false, the
model fails as described below. The third case came from a run of the
messages model in which the direction-0 port never took a result and the
progress property was restricted to direction 1.

C1: stale answer after an invalidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``DONE_AFTER_RETIRE`` false in the messages model fails "stale answer after
maintenance" after 71,477 states. The specification (Install unit) lets an
invalidate finish once it has cleared the slot and marked the entry. A
lookup accepted after that still matches the marked entry, parks, and gets
the outcome of a read made before the rewrite. The interface (Maintenance)
promises that such a lookup observes the command's effect. With the done
held back until every marked entry has retired, the lookup finds no entry,
misses and fetches the new record.

Bench test: the memory model takes its data when it accepts AR and holds
the R data of a chosen ID.

1. Key K has handle H1 in its first DRAM bucket and is not on chip.
2. Lookup A of K on ``lk0``. Hold the R data of its fetch.
3. Software writes handle H2 into the record, writes MAINT_KEY with K and
   MAINT_CMD with 1.
4. Release the R data (handle H1).
5. Poll MAINT_CMD until BUSY is clear, then send lookup B of K on ``lk1``.

A may return H1 or H2. B must return H2 with code FILLED. BUSY must not
clear before A's result has been produced. The same test with MAINT_CMD 2
(flush) and with an error response in step 4 must give the same result
for B.

C2: result queue overflow at edge 7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ADMIT_COUNTS_REPLAYS`` false in the pipeline model fails "result queue
overflow at edge 7" after 40,528 states. The specification (Input arbiter)
counts replays in flight for a replay, but only new lookups for a new
lookup. With one result place left, a replay is issued at edge t and a new
lookup of the same direction is admitted at t + 1. The replay takes the
place at t + 2 and the lookup hits at t + 3 with no place left. Every
operation in flight that writes a result of the direction must count for
both.

Bench test, direction 0 of one slice with ``rs0_ready`` held low:

1. Send hits of other keys until the direction-0 path holds all but one of
   its results. The number depends on the queue depths, so the test sweeps
   it from zero to the total depth.
2. Send a miss of K, return its line, and send a hit of another key on
   ``lk0``. The test sweeps the delay of that hit over the cycles around
   the fill, so that in one run it reaches the slice one cycle after K's
   replay is issued.
3. Raise ``rs0_ready``.

Every lookup must get exactly one result, and no assertion on the slice's
result queues may fire.

C3: direction 1 held by a stopped direction 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the direction-0 port never taking a result, direction 1 fails to drain
after 2,869,021 states. A lookup of K on direction 0 misses, a lookup of K on
direction 1 parks behind it, and the release stops at the direction-0 replay
because that direction has no result place. Once stalled direction-0 misses
hold every entry or every park row, admission stops all direction-1
lookups, hits included. The interface (Results, Throughput) states that
``rs0_ready`` held low does not stop direction 1. That holds only for
direction-1 lookups that do not wait behind a direction-0 lookup of the
same key, and only while free entries and park rows remain.

Bench test, with ``rs0_ready`` held low:

1. Lookup of K on ``lk0`` (miss), then a lookup of K on ``lk1``, then the
   fill. The direction-1 result is expected only after ``rs0_ready`` rises.
2. ``MSHR_ENTRIES`` misses of different keys of one slice on ``lk0``, then
   hits of that slice on ``lk1``. Record how long direction 1 continues and
   check it against the interface text that is agreed.

Decisions for the specification
-------------------------------

The models had to fix these points. The first three change rules of the
specification or the interface, the others fill in details it leaves open.

1. A maintenance command reports done only when every entry that it marked
   has retired (C1). Entries keep retiring meanwhile because replays go
   ahead of new lookups, so the wait is bounded.
2. A new lookup is admitted only while the free result places of its
   direction cover every lookup and replay of that direction in the probe
   pipeline plus itself (C2).
3. The interface statement on ``rs0_ready`` needs the limits of C3. Shares
   of entries and park rows per direction would remove the second limit but
   not the first. The models keep one pool for both directions.
4. The install unit registers its decision at edge 7 and issues its next
   operation (victim probe or write) at a later edge. The table cannot
   change in between because the install unit is its only writer and serves
   one line at a time.
5. The entry starts its release at the edge at which its table write takes
   edge 5. Its first replay can be issued at the next edge.
6. A park row goes back to the free list when its replay is issued. A
   lookup that parks at edge 7 of the same edge takes another row.
7. The line buffer is released (fill credit) when the line has been
   evaluated. The install unit keeps the record until its write.
8. The victim pointer moves on at every victim choice.
9. The two reads of a miss are not atomic. A record that software moves
   between its two DRAM buckets while a miss reads them can be missed in
   both, and the lookup gets NOT_FOUND. The interface (DRAM bucket) should
   tell software not to move a live record, or to invalidate the key around
   the move. The messages model rewrites a record in place, removes it or
   adds it, and never moves it.
10. The turn between the two input FIFOs passes to the other direction at
    every new lookup that the arbiter issues, also when the other head
    was empty or held by admission.

One point is left open, because the models do not contain it. The park
store is one single-port macro. A park at edge 7 writes it, and a replay
needs its head row read before it is issued. The RTL must read the head row
ahead, and a stream of parks must not hold that read off for long. If the
write has priority, the read waits until admission stops new lookups with
the park store full, which costs throughput but does not deadlock.

What the models leave out
-------------------------

Both models:

* one slice, two keys and a bounded number of lookups in flight;
* the top's input, hash, request crossbar, result crossbar and their
  credits (edges 0 to 4 and 8 to 10), the ring, counters and resets;
* the fetch queue order, ARID reuse, stray read data and the staging
  store, since a line reaches the slice in any order of entries.

Messages model:

* the cycle timing, because each unit acts in one step;
* the table geometry, victim moves and the victim pointer;
* a queued maintenance command goes ahead of waiting lines.

Pipeline model:

* invalidate and flush, with their probes and writes. A single flush per
  run already took the model from 1,630,841 to 26,583,874 states, and with
  invalidates as well the search did not finish within 15 minutes on one
  thread. They take the arbiter slot
  and write at edge 5 like an install, and their marks and done are checked
  in the messages model.
* the freshness check, which needs maintenance;
* one slot per bucket instead of two, and the victim pointer over two slots
  instead of four;
* the single port of the park macro;
* the DRAM read and the fill are one step, and the line arrives between two
  edges at any time that the line buffer is free;
* an input FIFO of one place and a result queue of one place per
  direction. With two places the model no longer reaches an install whose
  victim has an entry still releasing, so we kept one.
