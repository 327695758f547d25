Okavango-FLE specification
==========================

Okavango-FLE is the connection-tracking flow lookup engine of the DPU. It
returns a 24-bit flow handle for every packet key of the two traffic
directions. The on-chip table is a two-way cuckoo hash of 4,096 entries
(4 slices x 2 ways x 2 slots x 256 buckets) that caches the full flow table
in DRAM. A miss fetches the flow's 64-byte DRAM bucket over AXI, installs
the record and answers every packet that waited for it. Software owns the
DRAM table, and the engine never writes it.

Both directions use the same hash and the same table. The parser presents
each direction's 5-tuple as it is, so the DRAM table holds one record per
direction of a connection.

The ports, registers and results as seen from outside are specified in
the interface document. This document describes how the engine produces
them, with its floorplan, clocking and sizes.

Levels
------

========== ============= ================================
level      module        instances
========== ============= ================================
top        ``fle_top``   1
slice      ``fle_slice`` ``u_slice0`` to ``u_slice3``
========== ============= ================================

The slice is hardened once and placed four times. Its RTL stays in the
top's file list, and it is instantiated without parameter overrides.

Clocks and resets
-----------------

============ ============ ===================================== ==========================
clock        port         period                                relation
============ ============ ===================================== ==========================
``core_clk`` ``core_clk`` 1.156 ns (A0), 1.111 ns (B0, target),  main clock
                          1.000 ns (C0)
``ring_clk`` ``ring_clk`` 10 ns                                  asynchronous to the core
============ ============ ===================================== ==========================

The RTL, synthesis, placement, clock tree and routing all target 1.111 ns.
A0 signs off the same database at 1.156 ns, and B0 is a timing ECO on it.
C0 is the same RTL synthesized and laid out again at 1.000 ns, inside the
released outline and pins (``doc/c0.rst``).
B1 is a functional ECO on the routed B0 databases at 1.111 ns, in which
STRAY_COUNT and VICTIM_DROPS stop at 0xFFFF (interface, Ring). C0 keeps the
frozen RTL, so its counters wrap.

``core_rst_n`` and ``ring_rst_n`` are asynchronous active-low pins. Each
passes a two-stage synchronizer in its own domain, and the logic behind it
uses the synchronized signal as a synchronous reset, because no ASAP7 scan
flop has an asynchronous reset. The clock must run while a reset is held.
The top registers the synchronized core reset once more and distributes
it to the slices, which pipeline it through two more flops. A reset pin
must be held low for at least 8 cycles of its clock. The RTL's assertions are
checked only after their module has seen its reset low for three cycles in a
row, because simulations may start from random state with the reset high.

At power-up the ring domain's flops hold random values until its reset has
acted, and the core reads the ring's handshake as soon as it leaves reset.
So ``core_rst_n`` must rise only after ``ring_rst_n`` has been low for at
least 8 ``ring_clk`` cycles with both clocks running. A later reset of
either domain alone has no such rule.

Modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, both
clocks at 10 ns).

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

* A core reset drops every lookup, miss, fetch and fill in flight and
  clears the on-chip table's valid bits lazily (see Flush below). It clears
  STRAY_COUNT and the slice counters, and over the ring these and
  CORE_STATUS read zero within 32 ring cycles until the core has loaded its
  set and counts again. The core's working copy of the configuration is
  cleared, and the core loads the last committed set from the ring again
  when it leaves reset. ``core_rst_n`` is also the reset of the AXI port,
  so the fabric's side of the port resets with it. Within five ``core_clk``
  cycles after ``core_rst_n`` falls, and until the copy has arrived,
  ``lk0_ready``, ``lk1_ready``, ``rs0_valid``, ``rs1_valid``,
  ``axi_arvalid`` and ``axi_rready`` are low. A lookup or read beat taken
  before they fall is dropped with the rest of the traffic.
* A ring reset clears the writable ring registers, REFUSED and the
  committed set, and leaves the core's working copy as it was, so traffic
  continues. The BUSY bits and the copies of core state follow the core
  (interface, Ring). A commit or maintenance command whose handshake is
  cut by a ring reset is either applied whole or not at all. Ring flits are
  accepted from the third rising edge of ``ring_clk`` after ``ring_rst_n``
  rises. Flits before that are discarded, and ``ring_out_valid`` is low
  from four ``ring_clk`` cycles after ``ring_rst_n`` falls until then.

Data path and hit timing
------------------------

A lookup passes these registers. Edges are counted from the one that
accepts the lookup at the port (edge 0).

==== ========================================================== =====
edge register                                                   level
==== ========================================================== =====
0    input register                                             top
1    hash: slice, bucket 0, bucket 1                            top
2    request queue and 2:1 arbiter, launch toward the slice     top
3    channel stage                                              top
4    slice input FIFO                                           slice
5    SRAM address and enable, captured by the eight macros      slice
6    match bits and one handle word per way                     slice
7    hit select, miss-status compare and allocate, result queue slice
8    channel stage toward the east strip                        top
9    result queue and 4:1 arbiter                               top
10   ``rs*_valid``                                              top
==== ========================================================== =====

An uncontended hit thus answers 10 cycles after acceptance, two under the
limit of 12.

Hash
~~~~

The secret ``s[128:0]`` is 112 + 18 - 1 bits long, and the keyed hash is
of Toeplitz form::

    h[j] = XOR over i = 0..111 of (key[i] AND s[i + j]),   j = 0..17

    slice   = h[1:0]
    bucket0 = h[9:2]
    bucket1 = h[17:10]

A fixed fold adds 12 bits that are the same for every secret::

    fold[j] = XOR over all i in 0..111 with i mod 12 = j of key[i],   j = 0..11

The two DRAM bucket indices are ``{slice, bucket0, fold}`` and
``{slice, bucket1, fold}``, 22 bits each, and a bucket's byte address is
``{TABLE_BASE[11:0], index[21:0], 6'b0}``. The table therefore occupies
256 MiB aligned to 256 MiB.

Request crossbar
~~~~~~~~~~~~~~~~

Each direction has one queue per slice, and each slice a round-robin 2:1
arbiter between the two directions' queues. The slice has one input FIFO
per direction (8 places each), and the top holds 8 credits for each. The
arbiter sends a request of a direction only while it holds a credit of that
direction's FIFO, and the slice returns a credit of the direction for each
request that it takes from that FIFO.

A lookup of a direction whose results are stalled therefore waits in its
own FIFO and never stops the other direction at the slice input. The top
sets no limit on the lookups outstanding in a slice, so every lookup of a
flow with a pending miss reaches the slice and parks there, as far as the
park store has rows.

``lk*_ready`` is a
register that drops while any request queue of its direction is within two
entries of full, so a port can stall behind a key for a busy slice while
the other port runs on. Each queue has 5 places. ``lk*_ready`` is high in
the next cycle only while the core is configured and enabled, no
maintenance command waits (direction 0), and every queue of the direction
holds at most 2 entries counting this cycle's write from the hash stage.
With the input and hash stages full a queue then reaches at most 5. A
throughput model of this rule gave 1.996 lookups per cycle on uniformly
hashed keys. When a queue is empty and its direction wins the arbiter, the
hash register feeds the launch register directly, which keeps the 10-cycle
hit latency.

Maintenance commands from the ring enter the direction-0 input register in
a cycle in which ``lk0_ready`` was held low for them. An invalidate is
hashed like a lookup and goes to its slice. A flush waits until all four
direction-0 queues have room and enters all of them in one cycle.

Result crossbar
~~~~~~~~~~~~~~~

The east strip holds a channel stage and a 4-place result queue per slice
and direction, with credits to the slice's result queue of that direction,
a round-robin 4:1 arbiter per direction and a two-place output queue whose
``rs*_valid`` is a register. ``rs*_ready`` reaches only the output queue's
pointers and ``rs*_valid``.

Slice
-----

Table layout
~~~~~~~~~~~~

Way ``w`` of a slice is read at bucket ``w`` of the key. Each way has two
slots, and each slot is a key macro (256x128) and a handle macro (256x32)
at the bucket's address.

============= ========== =====================================================
macro         bits       field
============= ========== =====================================================
key word      111:0      key
key word      119:112    alternate bucket (the key's bucket of the other way)
key word      120        valid
key word      127:121    zero
handle word   23:0       flow handle
handle word   29:24      record flags
handle word   31:30      zero
============= ========== =====================================================

Input arbiter
~~~~~~~~~~~~~

The slice has two input FIFOs of 8 places, one per direction, and
maintenance commands come only through direction 0's FIFO. One operation
enters the probe pipeline per cycle, in this order of priority: an install
unit operation (table write, install probe, victim probe, flush write), a
replay, a new request from an input FIFO. When both FIFO heads hold a
lookup that may be admitted, the two directions take turns. A replay of a
parked lookup reads the park store, so it is not issued while a new lookup
is at the miss stage, and new lookups wait behind a pending replay.

A new lookup is admitted only while each of these covers every operation
that may need it in the probe pipeline plus itself: the free miss-status
entries and free park rows against the new lookups, and the free places of
the result queue of its direction against every lookup and replay of that
direction.
So the miss stage never finds a table full, and installs and replays never
allocate. A replay is issued only while its direction's result queue has a
free place counting every operation in flight. A result place is reserved
when a lookup or replay is issued and released at the miss stage if the
lookup parks or allocates, or when the result is sent to the top.
Maintenance commands leave direction 0's FIFO only while the install unit
is idle, and the lookups behind them wait, so commands and direction 0
lookups keep FIFO order. Direction 1 lookups may pass a command.

Probe pipeline
~~~~~~~~~~~~~~

Each way is one lane module with its two key macros, two handle macros,
its own copy of the key, the two compares, the hit select and the victim
register. At edge 5 the macros capture their address (way 0 at bucket 0,
way 1 at bucket 1) and each lane registers the key from the same bus that
carries the write data. At edge 6 each lane compares its copy with its two
valid key words and registers the two match bits with one selected handle
word, because the macros hold their read data for one cycle only. At edge
7 the two ways' words are combined, the miss-status table is searched and,
on a miss with no match, allocated. Every operation keeps its key,
direction, tag and buckets in its pipeline registers.

A table write uses the same stage as a read: all macros that the operation
writes are written at edge 5, and a lookup in the same cycle is not
possible. Every lookup therefore sees the table as it is between two
install-unit writes.

Miss-status table
~~~~~~~~~~~~~~~~~

``MSHR_ENTRIES`` entries (planned 16, 12 to 16 accepted). Each holds the
key, the two buckets and the fold, the tag and direction of the lookup that
allocated it, the head and tail of its park list, the fetch state, the
outcome (handle, flags and result code) and a no-install mark.

At edge 7 a new lookup is compared with every valid entry, including one
allocated at the previous edge, so back-to-back duplicates merge:

* it matches an entry: it is parked at the tail of that entry's list, even
  if the probe hit, so that a flow's results keep arrival order;
* it does not match and the probe hit: the result is written to the result
  queue of its direction with code HIT;
* it does not match and the probe missed: it allocates a free entry, which
  asks the fetch queue for the DRAM bucket ``{slice, bucket0, fold}``.

An implementation may begin the compare a cycle early, provided that it
behaves as one compare and allocate at edge 7.

Park store
~~~~~~~~~~

The 64x28 macro holds one row per parked lookup: ``[15:0]`` tag, ``[16]``
direction, the rest zero. The next-row pointers and the direction bits are
also kept in registers, so that appending a row needs one macro write and a
release knows its direction before the row is read. Rows never used since
reset are handed out in order, and released rows are then reused from a
stack linked through the same pointers, so the pointers need no reset.

Fetch queue and fills
~~~~~~~~~~~~~~~~~~~~~

The fetch queue holds one request per entry at most (entry number, bucket,
fold). The top turns it into one AXI burst with ``ARID = {slice, entry}``.
The line comes back as two 256-bit beats on the fill bus, beat 0 (line
bytes 0 to 31) first, with the entry number and an error flag. The slice
holds one line at a time and returns a fill credit when it has compared
the line's records, so the top starts with one fill credit per slice.

DRAM bucket format
~~~~~~~~~~~~~~~~~~

A 64-byte bucket holds three records of 160 bits. Record ``r`` occupies line
bits ``[160r + 159 : 160r]``, and line bits 511 to 480 are ignored. Line bit
``b`` is bit ``b mod 8`` of byte ``b / 8``.

=========== ===============================
record bits field
=========== ===============================
111:0       key
135:112     flow handle
141:136     record flags
142         zero
143         valid
159:144     zero
=========== ===============================

Software places a key's record in its first bucket if that has room and
otherwise in its second. Software must not move a live record between its
two buckets: the two reads of one miss are not atomic, so a moved record
can be missed in both and the lookup answered NOT_FOUND.

Install unit
~~~~~~~~~~~~

The install unit is the only writer of the table. It takes one line or one
maintenance command at a time:

1. An error flag on either beat sets the entry's outcome to ERROR.
2. Otherwise the key is compared with the three valid records of the line.
   A match sets the outcome to FILLED with the record's handle and flags.
3. No match after the first bucket: the entry fetches its second bucket
   ``{slice, bucket1, fold}`` and the line is released. No match after the
   second sets the outcome to NOT_FOUND.
4. A FILLED outcome on an entry without the no-install mark is installed.
   An install probe reads both buckets. A slot that already holds the key
   is overwritten first. Otherwise a free slot is taken in the order
   way 0 slot 0, way 0 slot 1, way 1 slot 0, way 1 slot 1. With none free,
   one victim is chosen by a rotating pointer over the four slots, which
   starts at way 0 slot 0 after a core reset and moves to the next slot in
   the order above each time it chooses a victim. The victim is held in its
   way's victim register, and a victim probe reads its alternate bucket in
   the other way. If
   that has a free slot, the record overwrites the victim and the victim is
   written to the free slot in the same cycle. Otherwise the victim is
   dropped. The record then stays in DRAM, and a later lookup fetches it
   again.
5. The entry then starts its replays.

An invalidate probes both buckets of its key, clears the valid bit of a
matching slot by a table write, and sets the no-install mark of a matching
entry. A flush writes all 256 buckets of both ways with the valid bit clear
and sets the no-install mark of every valid entry. A fetch in flight for an
invalidated key therefore still answers its waiting lookups but does not
install. Both commands finish with a one-cycle done pulse to the top once
their last table write has passed and every entry that they marked has
retired. An earlier pulse would let a lookup accepted after the command
park behind a marked entry and receive the record read before the command
(found by the messages model). The install unit takes one job at a
time, and a command at the FIFO head goes ahead of a waiting line. While a
command waits for its marked entries to retire, the unit keeps serving
lines, because those entries need their fills to retire. The top sends no
further command to a slice before its done pulse.

A core reset does not clear the macros. The install unit flushes the table
after every core reset before the slice takes its first lookup.

Replays and retirement
~~~~~~~~~~~~~~~~~~~~~~

Once the outcome is set, the entry's allocating lookup is recirculated
first, then its parked lookups are released in arrival order, one per
cycle as the arbiter allows. A replay carries a mark and the entry number,
skips the park decision and takes its result from the entry's outcome, so it
needs no hit and cannot match its own entry. Parked lookups keep joining the
tail of the list while the release runs. The entry retires when its list is
empty and its last replay has passed edge 7, and until then new lookups of
the flow keep parking. The replay unit serves one entry at a time in
round-robin order and moves on when the current entry's next result has no
place, so a blocked direction does not stop the other direction's replays.

Result codes: HIT when the probe hit, FILLED, NOT_FOUND and ERROR from the
entry's outcome.

Slice counters and drain
~~~~~~~~~~~~~~~~~~~~~~~~

The slice counts its lookups, hits, allocations, parked lookups, fetches,
installs, victim drops and not-found or error outcomes in 16-bit counters,
which wrap except VICTIM_DROPS in B1 (interface, Ring), and its
ring node reads a copy that is refreshed through a
handshake with the core domain. The slice's idle output is a register. It is high when the FIFO,
pipeline, miss-status table, fetch register, install unit, line buffer and
result queues are all empty, and low during reset and the flush that
follows it (about 258 cycles).

Result queues
~~~~~~~~~~~~~

Each direction has a 4-place result queue and an output register. A result
leaves as a one-cycle valid pulse, and the top returns one credit for each
place freed in its own result queue, starting from 4.

Top
---

Fetch unit
~~~~~~~~~~

A round-robin 4:1 arbiter takes the slices' fetch requests onto the AR
channel. ARLEN is 1, ARSIZE 5 (32 bytes), ARBURST INCR, ARCACHE 0010 and
ARPROT 000. A pending vector holds one bit per ID, set at the edge after
the ID's read address handshake. Read data with a pending
ID is written to the staging store: a beat with ``RLAST`` low to the first
64x256 macro and the beat with ``RLAST`` high to the second, both at address
ARID. An ``RRESP`` other than OKAY on either beat marks the line as an error.
When the last beat has arrived, the ID is queued for its slice. Read data
whose ID has no pending fetch is accepted, dropped and counted in
``STRAY_COUNT``. Beats of different IDs may interleave.

The fill sender reads both staging macros at the ID in one cycle, sends
the two beats on the 256-bit fill bus shared by the four slices, with a
valid per slice, and clears the pending bit. It holds one fill credit per
slice and picks round-robin over the slices that have a credit and a
complete line, lowest entry first, at most one line every 3 cycles. Each
read beat is first held in a register and written to its macro in the next
cycle, so ``axi_rready`` is low in the two cycles before a staging read,
and low until the core is configured. A beat is stored only if its ID is
pending and its line is not complete yet, both as they stood at the edge
that took the beat. Any other beat is counted as stray, including a beat
taken at or before the edge of its ID's address handshake, since AXI4 sends
a read's data after its address.

Ring and configuration
~~~~~~~~~~~~~~~~~~~~~~

The ring is a chain of register nodes on ``ring_clk``: the top's node
first, then slices 0 to 3. The ring registers hold the configuration set
(secret, table base, enable) as software writes it. A commit copies the set
into the core's working copy through one request and acknowledge handshake
across the clock domains. A commit that changes the secret or the table
base is accepted only while the working copy's enable bit is clear and the
engine is drained, and the table must then be flushed. When the core
accepts a commit, the ring side keeps the set in a committed copy, apart
from the writable registers.

After every core reset the core asks for the committed copy through the
same handshake, never for the writable registers, so settings that were
written but not committed never reach the core. The core raises
``lk*_ready`` only once it has a copy and the engine is enabled. Each slice
flushes the table after the reset before it takes its first lookup. A
ring reset clears the committed copy with the writable ring registers, so a
core reset that follows it loads a disabled set, and the engine stays idle
until the next commit.

Maintenance commands cross by a second handshake of the same kind. A
command that a core reset cuts off either ends with the reset or is taken
again once the core has its copy. Either way the flush that follows the
reset leaves no entry that the command should have cleared. Status from
the core domain reaches the ring through a continuously repeated snapshot
handshake, which runs on through a core reset, so that the ring reads the
reset values. The core's refused flag is held from the decision until the
next commit, and it rises or falls a core cycle before the acknowledge. The
ring samples it without a synchronizer, in the first cycle in which it sees
the synchronized acknowledge, and ends the transfer in the next.

Scan and clock gates
--------------------

Every flop except the first stage of each synchronizer is scanned. The
scan outputs are gated with ``scan_en``, so they are low in functional
mode. Core and
ring flops are on separate chains. ``scan_en`` drives the scan flops and
the test enable of every clock gate. Clock gates are ICG cells behind the
``fle_clock_gate`` wrapper and are used for the wide load groups (request
queue entries, miss-status keys, the line buffer and the staging beat
registers).

========== ========================= ========================
level      ``scan_in``/``scan_out``  chain
========== ========================= ========================
slice      bit 0                     slice core flops
slice      bit 1                     slice ring flops
top        bits 0 to 3               core chain of slice 0 to 3
top        bits 4 to 7               ring chain of slice 0 to 3
top        bit 8                     top core flops
top        bit 9                     top ring flops
========== ========================= ========================

Floorplan and outline
---------------------

The die is an L of two rows of three tiles with the north-east tile cut out
for the inline crypto block. Slices 0 and 1 face the north channel, slices 2
and 3 the south channel, the hub with the lookup, ring, scan and AXI pins
takes the south-west tile, and the east strip with the result pins runs
along the east leg. The sizes are derived in the floorplan notes:

======================================= ==========================
item                                    size
======================================= ==========================
slice (tile)                            145.638 x 147.96 um
slice rows used by standard cells       53% (53.1% routed)
channels between facing slices          11.988 um
channel between the rows                11.88 um
east strip                              20.034 um
die, outer box                          483.084 x 311.04 um
notch                                   177.66 x 150.12 um
die area, L                             123,588 um2
die area, outer box                     150,258 um2
======================================= ==========================

The outline is fixed at RTL freeze so that a slice's routed standard cells
fill 53% of its placement rows (the core less the macros, their halos and
the routing channel). It follows from the last slice routed on the earlier
outline, whose 5,583 um2 of cells filled 47.9% of 11,655 um2 of rows. At 53%
these cells need about 10,540 um2 of rows, 1,110 um2 fewer, which is 7.6 um
of full-height band at the core height of 146.88 um. A slice of about
147.5 x 147.96 um then gives, with the present channels, row channel, east
strip and margins, an L of about 488.6 x 311.04 um in its outer box. The
limits hold the slice to 21,830 um2 and the outer box to 152,000 um2. The
slice as built is narrower still, 145.638 um, because the lanes between the
key macros gave up 3.24 um each once the memory clocks no longer needed
hold buffers there. Its routed cells fill 53.1% of its rows.

Size
~~~~

Cells by unit after synthesis at 1.111 ns, from ``make unit-cells`` on the
synthesis of the release run (run record signoff-03), in which the top was
synthesized against the routed slice's timing view. Sequential cells count
registers and clock gates, and the slices and memories are not counted.

===================== ======== ========== ============
slice unit            cells    sequential area (um2)
===================== ======== ========== ============
``u_mshr``            6,572    3,185      1,326
``u_park``            3,768    691        512
``u_issue``           2,681    2,395      723
``u_install``         2,099    197        315
``u_probe``           2,025    352        311
``u_probe.u_way0``    1,321    299        201
``u_probe.u_way1``    1,357    299        203
``u_status``          1,611    426        226
``u_results0``        497      255        102
``u_results1``        492      255        102
``u_fill``            448      438        129
``u_fetch``           356      41         52
``u_replay``          277      53         35
slice level           1,398    3          133
total                 24,902   8,889      4,370
===================== ======== ========== ============

===================== ======== ========== ============
top unit              cells    sequential area (um2)
===================== ======== ========== ============
``u_request_xbar``    13,268   7,180      2,741
``u_ingress0``        4,099    284        518
``u_ingress1``        4,119    284        509
``u_result_xbar``     3,957    2,238      840
``u_config``          3,015    903        458
``u_fetch``           2,711    844        413
``u_reset``           8        5          2
top level             1,418    1          77
total                 32,595   11,739     5,557
===================== ======== ========== ============

The slice is near the plan's estimate of about 28,000 cells. The top's own
logic is about 32,600 cells, against about 17,000 in the plan. Two units take
most of it. The request crossbar holds eight queues (a direction and a slice
each) of 5 places of 146 bits (key, tag, both bucket indices, operation),
5,840 registers with their write and read muxes, beside the launch registers
toward the slices. Each ingress hash is an AND-XOR tree over the 112 key bits
for each of the 18 hash bits, with the secret bits from registers, about
4,100 cells a direction. No function was added or removed to meet the
estimate, and no limit rests on it.

Memories
--------

============================ ============ ========= ====== ===== =======================
macro                        size (um)    per slice at top total wrapper
============================ ============ ========= ====== ===== =======================
``fakeram_256x128``          16.72 x 84.0 4                16    ``fle_sram_256x128``
``fakeram7_256x32``          8.36 x 42.0  4                16    ``fle_sram_256x32``
``fakeram7_64x28``           14.63 x 6.0  1                4     ``fle_sram_64x28``
``fakeram7_64x256``          33.25 x 46.8           2      2     ``fle_sram_64x256``
============================ ============ ========= ====== ===== =======================

Each macro has one read-write port, its signal pins on one long edge (M4),
M1 to M4 blocked over its area, and a typical-only timing view, which takes
a 10% derate. A write replaces the whole word, and a read returns the word
at the next rising edge and holds it until the next enabled access. The
kit's models OR a write into the old word, and two kinds ship no model,
so the project has its own models of all four in ``models/``.

Power for IR analysis is taken per macro as 8 mW (256x128), 3 mW (256x32),
1.5 mW (64x28) and 6 mW (64x256).
