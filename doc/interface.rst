Okavango-FLE interface
======================

The engine takes packet keys on two lookup ports, one per traffic direction,
and returns one result for each accepted key on the result port of the same
direction. It fetches missing records from the DRAM flow table over an AXI4
read master, and it is configured through a register ring. This document
gives everything that can be seen at the ports and registers of ``fle_top``.

Ports
-----

All ports except the ring and the resets are synchronous to ``core_clk``.
The ring ports are synchronous to ``ring_clk``. Every handshake transfers
on a rising edge at which valid and ready are both high.

Lookup, one port per direction (``lk0_`` is direction 0, ``lk1_`` direction 1):

================ === ===== ====================================================
port             dir width description
================ === ===== ====================================================
``lk*_valid``    in  1     a key is offered
``lk*_ready``    out 1     register output, the key is accepted when both high
``lk*_key``      in  112   the flow key (5-tuple and zone), opaque to the engine
``lk*_tag``      in  16    packet tag, returned with the result
================ === ===== ====================================================

Result, one port per direction:

================ === ===== ====================================================
port             dir width description
================ === ===== ====================================================
``rs*_valid``    out 1     register output
``rs*_ready``    in  1     the action stage takes the result when both high
``rs*_tag``      out 16    tag of the lookup
``rs*_handle``   out 24    flow handle, zero for NOT_FOUND and ERROR
``rs*_status``   out 8     result code and record flags (below)
================ === ===== ====================================================

AXI4 read master (AR and R channels only):

================ === ===== ====================================================
port             dir width description
================ === ===== ====================================================
``axi_arvalid``  out 1
``axi_arready``  in  1
``axi_araddr``   out 40    ``{TABLE_BASE[11:0], index[21:0], 6'b0}``
``axi_arid``     out 6     ``{slice[1:0], miss entry[3:0]}``
``axi_arlen``    out 8     always 1 (two beats)
``axi_arsize``   out 3     always 5 (32 bytes)
``axi_arburst``  out 2     always 1 (INCR)
``axi_arcache``  out 4     always 0010
``axi_arprot``   out 3     always 000
``axi_rvalid``   in  1
``axi_rready``   out 1     register output
``axi_rdata``    in  256
``axi_rid``      in  6
``axi_rresp``    in  2     anything but OKAY marks the line as an error
``axi_rlast``    in  1     high on the second beat
================ === ===== ====================================================

Ring, clocks, resets and scan:

=================== === ===== =================================================
port                dir width description
=================== === ===== =================================================
``ring_in_valid``   in  1     a flit is present
``ring_in_data``    in  16
``ring_out_valid``  out 1     register output
``ring_out_data``   out 16    register output
``core_clk``        in  1     1.111 ns
``core_rst_n``      in  1     asynchronous, active low, at least 8 cycles;
                              at power-up released after ``ring_rst_n``
                              has been low for 8 ``ring_clk`` cycles
``ring_clk``        in  1     10 ns, asynchronous to ``core_clk``
``ring_rst_n``      in  1     asynchronous, active low, at least 8 cycles
``scan_en``         in  1     low in functional mode
``scan_in``         in  10    chain inputs
``scan_out``        out 10    chain outputs, low in functional mode
=================== === ===== =================================================

Key and hash
------------

The key is opaque to the engine. With IPv4 it is usually laid out as
source address ``[31:0]``, destination address ``[63:32]``, source port
``[79:64]``, destination port ``[95:80]``, protocol ``[103:96]`` and zone
``[111:104]``.

With the 129-bit secret ``s`` of the configuration::

    h[j]    = XOR over i = 0..111 of (key[i] AND s[i + j]),   j = 0..17
    fold[j] = XOR over i = 0..111 with i mod 12 = j of key[i],   j = 0..11

    slice   = h[1:0]      bucket0 = h[9:2]      bucket1 = h[17:10]
    index0  = {slice, bucket0, fold}
    index1  = {slice, bucket1, fold}

A key's record is looked for in DRAM at ``index0`` and then at ``index1``.

DRAM bucket
-----------

A bucket is 64 bytes at address ``{TABLE_BASE, index, 6'b0}`` and is read as
one burst of two 32-byte beats. The first beat carries line bits 255 to 0
and the second line bits 511 to 256. The line holds three records of 160
bits, record ``r`` at line bits ``[160r + 159 : 160r]``. Line bits 511 to
480 are ignored.

=========== =====================================
record bits field
=========== =====================================
111:0       key
135:112     flow handle
141:136     record flags
142         zero
143         valid, the record is used
159:144     zero
=========== =====================================

A record matches when it is valid and its key equals the lookup's key. The
engine never writes DRAM.

Software keeps a live record in one bucket and must not move it to the
key's other bucket. The two reads of a miss are not atomic, so a record
written to the first bucket after the engine has read it and then cleared
from the second before the engine reads that can be missed in both, and
the lookup is answered NOT_FOUND. A record that must move is removed first,
its key invalidated, and then written again, so that lookups in between are
answered NOT_FOUND because the key really was absent.

Results
-------

Every accepted lookup gets exactly one result, on the result port of its
own direction.

============ ============= =============== ==========================================
code         ``status``    ``handle``      meaning
============ ============= =============== ==========================================
HIT          ``{F, 2'd0}`` record handle   found in the on-chip table
FILLED       ``{F, 2'd1}`` record handle   found in DRAM after a miss
NOT_FOUND    ``8'd2``      0               in neither DRAM bucket
ERROR        ``8'd3``      0               a read of either bucket returned an error
============ ============= =============== ==========================================

``F`` is the record's six flag bits. A lookup that waits for the fetch of
an earlier lookup of the same key gets the outcome of that fetch with code
FILLED, NOT_FOUND or ERROR.

Ordering:

* Results of lookups with the same key on the same port come back in the
  order of acceptance.
* Results of different keys, and of the same key on the two ports, may come
  back in any order.

Latency: an uncontended hit answers 10 cycles after its acceptance, and at
most 12.

Throughput: with hashed hits on both ports and ``rs*_ready`` high, the
engine accepts two lookups per cycle on average. ``lk*_ready`` drops when a
request queue of the port's direction is within two entries of full, so a
port can stall behind a key for a busy slice. ``rs0_ready`` held low does
not stop direction-1 hits. A direction-1 lookup that waits behind a
direction-0 lookup of the same key, or that reaches a slice while stalled
direction-0 misses hold all of its miss-status entries or park rows, waits
for direction 0, even if it would hit.

Flow control on AXI: at most one fetch is outstanding per miss-status entry,
so at most 64 in all. The engine takes read data of any ID in any order of
IDs, including interleaved beats, except in cycles where ``axi_rready`` is
low.

Ring
----

A ring transaction is two flits on consecutive ``ring_clk`` edges, both with
``ring_in_valid`` high: a header, then a data flit. Transactions may follow
each other directly. Every node delays the ring by one ``ring_clk`` cycle.
The nodes are the top (hop 0) and slices 0 to 3 (hops 1 to 4).

Header flit:

===== =========== =======================================================
bits  field       description
===== =========== =======================================================
15    response    set by the node that executed the transaction
14    write       1 write, 0 read
13:11 hop         node number, decreased by one at every node it passes
                  while it is above zero
10:8  zero
7:0   address     register address within the node
===== =========== =======================================================

A node executes a transaction whose response bit is clear and whose hop is
0. It sets the response bit, writes the register on a write, and replaces
the data flit by the register's value on a read. Other transactions pass
unchanged apart from the hop count. A transaction whose hop was above 4
comes back with the response bit clear. Writes to read-only or unused
addresses are answered and have no effect, and reads of unused addresses
return zero. Bits that a register does not define read zero.

Top registers (hop 0). A ring reset clears the writable registers, REFUSED
and the committed set. The BUSY bits show a load or command that the core
still runs, so MAINT_CMD can read BUSY after a ring reset until a command
that the reset cut has finished. STRAY_COUNT, CORE_STATUS and the slice
counters show the core's values again within 32 ring cycles.

======= =============== ==== ========================================================
address name            mode description
======= =============== ==== ========================================================
0x00    SECRET0         rw   secret bits 15 to 0
...     ...             rw   SECRETn holds secret bits 16n+15 to 16n
0x08    SECRET8         rw   bit 0: secret bit 128
0x09    TABLE_BASE      rw   bits 11:0: DRAM address bits 39 to 28
0x0A    CONTROL         rw   bit 0: ENABLE
0x0B    COMMIT          rw   write with bit 0 set: commit the set, other values have
                             no effect; read: status
0x0C    MAINT_KEY0      rw   key bits 15 to 0
...     ...             rw   MAINT_KEYn holds key bits 16n+15 to 16n
0x12    MAINT_KEY6      rw   key bits 111 to 96
0x13    MAINT_CMD       rw   write 1: invalidate MAINT_KEY; write 2: flush; other
                             values have no effect; read: status
0x14    STRAY_COUNT     r    read data beats with no pending fetch, 16 bits (below)
0x15    CORE_STATUS     r    core state (below)
======= =============== ==== ========================================================

COMMIT read value: bit 0 BUSY (a commit or a load is in progress), bit 1
REFUSED (the last commit was refused). MAINT_CMD read value: bit 0 BUSY (a
command is in progress). A write of COMMIT or MAINT_CMD while its BUSY bit
is set is ignored, and so is a write of SECRET, TABLE_BASE or CONTROL while
COMMIT BUSY is set.

CORE_STATUS: bit 0 CONFIGURED (the core holds a copy of the set), bit 1
ENABLED (the copy's ENABLE bit), bit 2 DRAINED (no lookup, miss, fetch, fill
or read data beat in flight anywhere, and no core reset or the flush that
follows it; while a maintenance command runs its value is free). Core status
reaches the ring within 32 ring cycles.

Slice registers (hops 1 to 4), read only, 16-bit counters, copied from the
core domain within 32 ring cycles:

======= =============== =======================================================
address name            counts
======= =============== =======================================================
0x00    LOOKUPS         lookups taken by the slice
0x01    HITS            lookups answered HIT
0x02    MISSES          miss-status entries allocated
0x03    PARKED          lookups parked behind an entry
0x04    FETCHES         bucket fetches, second buckets included
0x05    INSTALLS        fetched records written into the table, a victim's
                        move is not counted
0x06    VICTIM_DROPS    victims dropped because their alternate bucket was full
0x07    UNRESOLVED      entries that ended NOT_FOUND or ERROR
======= =============== =======================================================

STRAY_COUNT and VICTIM_DROPS count faults and lost records. In B1 both stop
at 0xFFFF and hold it until their core domain is reset, so that firmware
that reads them rarely never sees a wrapped count. In A0, B0 and C0 they
wrap. Every other counter wraps in every revision, because firmware takes
differences between reads of them:

=============== ============= ===============
counter         A0, B0, C0    B1
=============== ============= ===============
STRAY_COUNT     wraps         stops at 0xFFFF
VICTIM_DROPS    wraps         stops at 0xFFFF
the other seven wraps         wraps
=============== ============= ===============

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

The ring registers are a staging set. Writing COMMIT with bit 0 set copies
SECRET, TABLE_BASE and ENABLE into the core's working copy, whole, unless the
commit is refused. A commit is refused when it changes the secret or the
table base while the working copy's ENABLE is set or the engine is not
drained. Changing the hash thus takes three commits: disable, change while
drained, enable, with a flush before the last. ``lk*_ready`` is low while
ENABLE is clear in the working copy.

The set that a commit copies is also kept on the ring side as the committed
set. After a core reset the core loads the committed set, never values that
were written and not committed. A ring reset clears the committed set with
the writable registers, so a core reset after it leaves the engine disabled
until the next commit.

Maintenance
~~~~~~~~~~~

MAINT_CMD 1 removes the key in MAINT_KEY from the on-chip table. MAINT_CMD 2
removes every key. A command uses MAINT_KEY as it was when MAINT_CMD was
written. A fetch in flight for a removed key still answers its waiting
lookups, but its record is not installed. BUSY clears when the command has
finished in every slice that it reaches, including the retirement of every
miss that it marked. Lookups accepted after BUSY has been seen clear
observe the command's effect. Lookups accepted while it is busy may observe
the table before or after it.

Outcomes where requests meet
----------------------------

===================================================== ==============================================================
case                                                  outcome
===================================================== ==============================================================
two lookups to one slice in one cycle                 both are served; which goes first is free
two lookups of one key on one port, back to back      the second merges with the first's miss; results in order
lookups of a key while its miss is pending            each parks; all get the fetch's outcome, in arrival order
the same key on both ports while its miss is pending  both park behind one fetch; order between the ports is free
an install against a lookup of the same bucket        the lookup sees the bucket before or after the write, never a mix
two installs on one bucket                            installs in one slice are serialised; order between them is free
a victim move against a lookup of the victim          the lookup finds the victim in exactly one place, or misses and fetches it
invalidate or flush against a pending fetch           the waiting lookups are answered; the record is not installed
a ring write of the set while COMMIT is busy          answered and ignored, so the commit copies the set as it was
a commit against a core reset                         the core loads the committed set after the reset; the commit completes or is refused
a core reset with written but uncommitted settings    the core loads the last committed set; the written values wait for a commit
an invalidate against an install that moves its key   installs and commands take turns in a slice; the key is gone once BUSY clears
a lookup accepted after BUSY clears                   answered from a new fetch or the table, never from a fetch that the command marked
a lookup in the first cycle after a core reset ends   not accepted: ``lk*_ready`` stays low until the set has been loaded
a ring flit in the first cycle after a ring reset     discarded; flits are taken from the third ``ring_clk`` edge
AXI read data in the first cycle after a core reset   not accepted: ``axi_rready`` is low until the core runs
read data for an ID with no pending fetch             accepted, dropped and counted in STRAY_COUNT
===================================================== ==============================================================
