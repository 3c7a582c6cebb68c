.. =============================================================================
.. interface.rst: ports, protocol and registers of the IME block
.. =============================================================================

=======================================
IME Inline Memory Encryption: Interface
=======================================

The IME block sits between the system fabric (north) and one LPDDR5X channel
controller (south). Every 64-byte line that passes through it is XORed, 16
bytes at a time, with a pad computed from the line's physical address and a key
slot. The ports and registers of the level ``ime`` are defined below, and its
internal structure is described in the specification.

The releases of this document are listed in the following table.

=======  ================  ==================================================================================================
Release  Date              Change
=======  ================  ==================================================================================================
1.0      2026-12-26        first release, at commit 382cc35
1.1      2026-12-26        the controller may wait for a write's request before taking its beats (2.2, 6), at commit a1c8db4
2.2      2026-12-28        the drain after a walk or rotation and its bounds (5.1, 5.2), write-hit conditions (2.5, 6), buffer space (2.2), clear-done (8.2)
=======  ================  ==================================================================================================

1 Ports
=======

1.1 Channel ports
-----------------

The request and data channels are the same on both sides, with directions
reversed. The port names are listed in the following table, with directions
given for the north side.

==================  ==================  =========  =====  ===========================================
North port          South port          North dir  Width  Function
==================  ==================  =========  =====  ===========================================
``n_req_valid``     ``s_req_valid``     in         1      request valid
``n_req_ready``     ``s_req_ready``     out        1      request ready
``n_req_addr``      ``s_req_addr``      in         40     physical byte address of the line
``n_req_write``     ``s_req_write``     in         1      1 for a write, 0 for a read
``n_req_region``    ``s_req_region``    in         3      region attribute of the fabric
``n_req_id``        ``s_req_id``        in         8      transaction ID
``n_wdata_valid``   ``s_wdata_valid``   in         1      write data valid
``n_wdata_ready``   ``s_wdata_ready``   out        1      write data ready
``n_wdata``         ``s_wdata``         in         128    write data beat
``n_rdata_valid``   ``s_rdata_valid``   out        1      read data valid
``n_rdata_ready``   ``s_rdata_ready``   in         1      read data ready
``n_rdata``         ``s_rdata``         out        128    read data beat
==================  ==================  =========  =====  ===========================================

1.2 Clock, reset, APB and test ports
------------------------------------

The remaining ports are placed on the west edge and are listed in the
following table.

================================  ===  =====  ==========================================
Port                              Dir  Width  Function
================================  ===  =====  ==========================================
``clk``                           in   1      core clock, 1.44 GHz
``rst_n``                         in   1      core and channel reset, active low
``pclk``                          in   1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``                       in   1      APB reset, active low
``apb_psel``                      in   1      APB select
``apb_penable``                   in   1      APB enable
``apb_pwrite``                    in   1      APB write
``apb_paddr``                     in   12     APB byte address
``apb_pwdata``                    in   32     APB write data
``apb_prdata``                    out  32     APB read data
``apb_pready``                    out  1      APB ready
``apb_pslverr``                   out  1      APB error response
``test_mode``                     in   1      static test mode
``scan_en``                       in   1      scan shift enable
``scan_in``                       in   24     scan chain inputs
``scan_out``                      out  24     scan chain outputs
================================  ===  =====  ==========================================

2 Channel protocol
==================

2.1 Handshake
-------------

Every channel is a valid/ready channel in the ``clk`` domain. A transfer takes
place at a rising edge of ``clk`` at which valid and ready are both high. A
source must not wait for ready before it asserts valid, and once valid is
asserted it holds valid and the payload unchanged until the transfer. A sink may
raise and lower ready at any time. The engine keeps these rules on its own
outputs and expects them of both neighbours.

A request carries one 64-byte line. Bits 5:0 of the address must be zero. The
address, write bit, region attribute and ID of every request leave on the
other side unchanged. The region attribute (``n_req_region``) is carried for
the fabric and controller only, and never selects a key slot.

Every line is carried as exactly four beats of 128 bits on its data channel.
Beat b holds bytes 16b to 16b+15 of the line, and byte 0 of a beat is held in
bits 127:120. The data channels carry no ID and no last flag, so beats are
matched to requests by order alone.

2.2 Write data
--------------

Write beats are matched to write requests in request order. On the north side
the fabric may send a write's data before, with or after its request. Data
ahead of its request is accepted up to the free space of the write-data buffer,
which holds 32 lines (128 beats). Beyond that, ``n_wdata_ready`` stays low
until space is freed. A beat's space is freed when the write stream reads it
out, at most four beats before it is taken on ``s_wdata``.

On the south side the engine may likewise present a write's data before, with
or after its request, and it never holds back a request because its data has
not been taken, or the reverse. The controller must take write beats in
write-request order, and it must take the beats of every write request that it
has accepted. It may wait for a write's request before it takes that write's
beats, as AXI allows a slave to do.

A read whose request has been sent south returns north without waiting for
``s_wdata_ready``, as long as the controller returns its data and the fabric
takes it. The reason is that a write reserves its pad macro only in a cycle in
which it issues a beat (specification, section 10.3). Before its request is
sent, a read can still wait for the south write channel in the following cases.
Each of them holds the read at the lookup, with every later request behind it.

* A miss to a set whose four ways are all pinned waits until a way is
  released (section 6). An encrypted write pins its way from its lookup until
  its last beat has been taken on ``s_wdata``.
* The lookup takes a new request only while at most 29 write lines are
  counted, so it stops at 30. A write line is counted from the edge at which
  it leaves the lookup until the edge after the one at which its last beat is
  taken on ``s_wdata``. Read lines are limited in the same way, and a read
  line is counted until its last beat has left north. Up to three requests
  can be in the lookup's stages uncounted, so at most 32 lines of each kind
  are outstanding. With 32 lines in the read-return buffer, no read that has
  left the lookup waits for a buffer line.
* A key rotation holds the requests of its slot, and every request behind
  them, until it ends, and it first waits until no line of the slot is in
  flight (4.5). A write of the slot is in flight until its last beat has been
  taken on ``s_wdata``.

None of these waits can hang the engine with a controller that waits for a
write's request before taking its beats. A write that holds a pin or a count
has left the lookup, so its request is in the south request queue with only
older requests ahead of it. Each of those leaves once the controller accepts
it, and a read also needs a free line of the read-return buffer (2.3). That
line is freed by an older read, which does not wait for ``s_wdata_ready``.

2.3 Read data
-------------

Read beats return in read-request order on both sides. Each read reserves one
line of the read-return buffer (32 lines) before its request is sent south. As
a result ``s_rdata_ready`` is high in every cycle outside reset in which a read
that was sent south still has beats to deliver, even while ``n_rdata_ready`` is
low. The fabric may lower ``n_rdata_ready`` at any beat of a line.

2.4 Ordering
------------

The engine never reorders. The following rules hold on every path through the
engine, for encrypted and plaintext lines alike:

* Requests leave south in the order in which they were accepted north.
* Write data leaves south in the order of the write requests.
* Read data leaves north in the order of the read requests.
* No request or beat is dropped, merged or duplicated.

Ordering between a write and a later read of the same line is therefore the
controller's, as it would be without the engine.

2.5 Latency and throughput
--------------------------

The latency and throughput figures of the engine are given in the following
table. A latency is the number of ``clk`` edges from the first handshake to the
second, with every neighbour ready and under the conditions given below the
table.

=====================================  ========================  ==========================================
Figure                                 Value                     Measured from, to
=====================================  ========================  ==========================================
write hit latency                      6 cycles at most          ``n_req`` handshake, first ``s_wdata`` beat
read hit latency                       3 cycles at most          ``s_rdata`` beat, same beat on ``n_rdata``
write hit throughput                   16 bytes per cycle        sustained ``s_wdata`` beats
read hit throughput                    16 bytes per cycle        sustained ``n_rdata`` beats
miss pad rate                          ROUND_UNITS/10 blocks     pad blocks per cycle
BIST run                               under 40,000 cycles       ``BIST_CYCLES``
=====================================  ========================  ==========================================

The write hit latency holds for every write whose pads are resident under its
slot and whose first beat is presented with its request, when every older write
has had its last beat taken on ``s_wdata`` when the write is accepted, and no
older request waits at the lookup (a set with every way pinned, a full miss
table, a same-set request looked up again as in section 6, a key rotation or
the drain before BIST). Requests to one set do not wait for each other, so it
also holds for a write accepted in the cycle after a read of its set, whether
the read hits or misses, unless that miss evicts the write's own line. The tag
entries that a miss invalidates and a fill validates are written in cycles that
the engine announces two cycles ahead, and ``n_req_ready`` is low in the cycle
before each such write. A request is therefore never accepted into a lookup
that must wait for a tag write, at the cost of one request cycle for each tag
write, two for every miss. The read hit latency holds for a read whose pads are
resident, which waits behind no read that lacks its pads, and whose first beat
arrives at least 16 cycles after its request left south, so that its pads have
been prefetched. Plaintext lines meet the same bounds. The block is built with
``ROUND_UNITS`` = 2, which gives 0.2 pad blocks per cycle on misses (0.5 at 5
units). A read miss sends its request south at once, and its data leaves north
once both the data and its four pad blocks have arrived.

2.6 South requests
------------------

Every request passes through the south request queue on its way from the
lookup to the ``s_req`` output register. The queue has 8 entries (0 to 7),
which are used in turn. The request accepted k-th on ``n_req`` since the core
reset, counting from 0, is written into entry k mod 8 and stays there for at
least one cycle. Only the core reset clears this count, and it runs on across
BIST runs and key rotations. The entries are numbered here because a fault in
one entry reaches the ports only through every eighth request. A read miss can
wait in the queue while fills complete, its own included, and its data at the
ports is still that of 3.2.

The lookup issues no request while more than 4 requests wait in the queue.
With ``s_req_ready`` held low, the engine therefore accepts and holds the
requests given in the following table, after which ``n_req_ready`` stays low
for as long as ``s_req_ready`` is low. The figures hold when the fabric offers
enough requests and none of the waits of 2.2 stops the lookup first. Requests
in the queue count towards the line limits of 2.2.

==============================  ========  ==================================================
Held with ``s_req_ready`` low   Requests  Note
==============================  ========  ==================================================
``s_req`` output register       1         presented with ``s_req_valid`` high
south request queue             5 to 7    7 when the lookup takes a request in every cycle
north request registers         4
total accepted on ``n_req``     10 to 12
==============================  ========  ==================================================

For example, in an idle engine with ``s_req_ready`` low and a request offered
at every edge that the lookup takes at once (plaintext reads or hits), the
first request is accepted at edge 0 and ``s_req_valid`` is first high at edge
5. Requests are accepted at edges 0 to 11, and ``n_req_ready`` is low from
edge 12 on. With one request offered every second or third cycle, 11 or 10
are accepted.

A write's beats do not wait for its request to be taken on ``s_req`` (2.2), but
they start only after its lookup. With ``s_req_ready`` low, beats can therefore
be taken on ``s_wdata`` for at most the 8 write requests held in the output
register and the queue, 32 beats in all.

3 Encryption
============

3.1 Pad
-------

The pad of block b (0 to 3) of the line at address A under key slot k is
AES-128 (FIPS-197) with key K[k] of the counter block

  C = {N[k][63:0], 28'b0, A[39:6], b[1:0]}

where N[k] is the nonce of slot k. A 128-bit vector holds byte 0 of the AES
byte order in bits 127:120, for keys, counter blocks and pads alike, so the
nonce fills bytes 0 to 7 of the counter block.
Beat b of a line is XORed bit for bit with the pad of block b, in both
directions, so the ciphertext in DRAM is the plaintext XOR the pad. The
address-based pad and the reuse of pads from read fills for later write-backs
follow the thesis on keystream caches for memory encryption (sections 2.3 and
2.4).

3.2 Slot and bypass decision
----------------------------

Each request takes its key slot, or the decision to pass in plaintext, once,
when it is looked up, and keeps it until its last beat has left. The decision
is made as follows:

* With ``CTRL.ENABLE`` = 0 every line passes in plaintext.
* Otherwise the lowest-numbered region entry with ``EN`` = 1 and
  ``BASE`` <= A[39:12] <= ``LIMIT`` gives the slot.
* If that entry's ``SLOT`` is 6 or 7, the line passes in plaintext.
* If no enabled entry matches, the line passes in plaintext.

An entry with ``BASE`` greater than ``LIMIT`` matches no address. A line lies
within one 4 KB page, so all four beats of a line always take the same decision.
Plaintext lines keep their place in order and still have four beats.

The pad cache affects timing only. The data seen at the ports is always that
of a model which processes each request alone, in order, with the slot or
plaintext decision above.

4 Registers
===========

4.1 APB transfers
-----------------

The registers are reached over APB (``pclk``, 100 MHz) with 12-bit byte
addresses and 32-bit registers. ``apb_paddr`` bits 1:0 must be zero and there
are no byte strobes. All register state lives in the ``clk`` domain. Each
transfer crosses to ``clk`` and back with a four-phase handshake, so
``apb_pready`` is held low for several ``pclk`` cycles. Every transfer completes
within 8 ``pclk`` cycles of ``apb_penable`` rising, and the number of wait
states varies with the phase of the two clocks.

The responses are the following:

* Every transfer answers OKAY, except for the cases below.
* While the core is in reset (``rst_n`` asserted, or its synchronized release
  not yet seen), every transfer answers ``apb_pslverr`` and has no effect.
* A write to ``ROTATE`` while ``STATUS.ROTATE_BUSY`` is 1, or with ``SLOT`` 6
  or 7, answers ``apb_pslverr`` and is ignored.
* An unmapped address reads 0, ignores writes and answers OKAY.
* A write-only register reads 0, and a write to a read-only register is
  ignored, both with OKAY.
* Bits outside the listed fields read 0 and are ignored on write.

4.2 Register map
----------------

The register map is given in the following table. Reset values are those after
``rst_n``. A ``presetn`` alone changes no register.

===============================  =================  ======  ===========  ===========================================
Address                          Name               Access  Reset        Content
===============================  =================  ======  ===========  ===========================================
0x000                            ``CTRL``           RW      0x0000_0000  engine enable
0x004                            ``STATUS``         RO      see 4.3      engine state
0x008                            ``ROTATE``         WO      none         starts a key rotation
0x010                            ``BIST_CTRL``      RW      0x0000_0000  BIST select
0x014                            ``BIST_CYCLES``    RO      0x0000_0000  length of the last BIST run
0x040 + 4i (i = 0 to 3)          ``STAGE_KEYi``     WO      0x0000_0000  staged key, word i = key[32i+31:32i]
0x050 + 4i (i = 0 to 1)          ``STAGE_NONCEi``   WO      0x0000_0000  staged nonce, word i = nonce[32i+31:32i]
0x100 + 0x10n (n = 0 to 7)       ``REGION_BASEn``   RW      0x0000_0000  first 4 KB page of region entry n
0x104 + 0x10n (n = 0 to 7)       ``REGION_LIMITn``  RW      0x0000_0000  last 4 KB page of region entry n
0x108 + 0x10n (n = 0 to 7)       ``REGION_ATTRn``   RW      0x0000_0000  slot and enable of region entry n
0x200 + 4m (m = 0 to 43)         ``BIST_RESULTm``   RO      0x0000_0000  BIST result of macro m
===============================  =================  ======  ===========  ===========================================

In the staged key and nonce, bit 127 of the key and bit 63 of the nonce are the
most significant, so ``STAGE_KEY3`` bits 31:24 hold byte 0 of the key in AES
byte order.

4.3 Register fields
-------------------

The fields of the control and status registers are given in the following
table.

================  ======  ===============  ========  ==================================================
Register          Bits    Field            Reset     Function
================  ======  ===============  ========  ==================================================
``CTRL``          0       ``ENABLE``       0         1 encrypts lines that match a region entry
``STATUS``        0       ``READY``        0         tag walker finished, channel ports open
``STATUS``        1       ``ROTATE_BUSY``  0         a key rotation is running
``STATUS``        2       ``BIST_BUSY``    0         BIST drain or run in progress
``STATUS``        3       ``BIST_DONE``    0         BIST run finished, results valid
``STATUS``        4       ``BIST_FAIL``    0         at least one macro failed in the last run
``STATUS``        5       ``IDLE``         1         no request, beat or pad job held in the engine
``ROTATE``        2:0     ``SLOT``         none      slot to rotate (0 to 5)
``BIST_CTRL``     0       ``BIST_SELECT``  0         1 requests BIST, 0 returns to function
``BIST_CYCLES``   31:0    ``CYCLES``       0         ``clk`` cycles from BIST start to BIST_DONE
================  ======  ===============  ========  ==================================================

The fields of a region entry and of a BIST result are given in the following
table.

====================  ======  ==========  ==================================================
Register              Bits    Field       Function
====================  ======  ==========  ==================================================
``REGION_BASEn``      27:0    ``BASE``    A[39:12] of the first page of the entry
``REGION_LIMITn``     27:0    ``LIMIT``   A[39:12] of the last page of the entry (inclusive)
``REGION_ATTRn``      2:0     ``SLOT``    key slot 0 to 5 (6 and 7 pass in plaintext)
``REGION_ATTRn``      31      ``EN``      1 enables the entry
``BIST_RESULTm``      31      ``FAIL``    macro m failed in the last run
``BIST_RESULTm``      7:0     ``ADDR``    first failing word address of macro m
====================  ======  ==========  ==================================================

``STATUS.IDLE`` is 1 when no accepted request is unfinished, no write or read
beat is buffered and no pad block is being generated or written. The tag walker
and a rotation walk do not clear it. ``STATUS`` is sampled when the transfer
reaches the ``clk`` domain. ``BIST_RESULTm.ADDR`` bit 7 is 0 for the buffer
macros.

4.4 Key slots and loading
-------------------------

The engine holds six key slots (0 to 5), each with a 128-bit key and a 64-bit
nonce. Keys and nonces are write-only and can be read back by no means. After a
core reset every key and nonce is 0, and such a slot still encrypts (AES-128
with the all-zero key).

A slot is loaded with the following sequence:

1. Write ``STAGE_KEY0`` to ``STAGE_KEY3`` and ``STAGE_NONCE0`` and
   ``STAGE_NONCE1``.
2. Write ``ROTATE`` with the slot number.
3. Read ``STATUS`` until ``ROTATE_BUSY`` is 0.

``ROTATE_BUSY`` is set before the ``ROTATE`` write completes. The staging
registers must not be written while ``ROTATE_BUSY`` is 1, and ``ROTATE`` must be
written only while ``STATUS.READY`` is 1 and ``BIST_SELECT`` is 0. The result
of breaking these rules is not defined. The nonce of a slot must change with
every new key, because the pad depends on the address, the key and the nonce
only.

4.5 Key rotation under traffic
------------------------------

A rotation of slot k runs in the following steps:

1. The lookup holds every new request that takes slot k, and every request
   behind it, since the engine never reorders.
2. The engine waits until no request of slot k is in flight, including reads
   whose data has not yet returned from the controller.
3. The staged key and nonce are copied into slot k.
4. All 512 sets are walked and every tag entry of slot k is written invalid.
5. ``ROTATE_BUSY`` falls and the held requests continue.

The walk of step 4 reads, and where needed rewrites, each of the 256 addresses
of the eight tag macros, three cycles an address, so it holds the tag port for
768 cycles. No lookup of any slot is issued and no fill completes during the walk.

The outcome at the ports is the following. Every line is encrypted entirely
under one key and nonce. A request of slot k that left south before the
``ROTATE`` transfer started uses the old key. A request of slot k accepted north
after the ``ROTATE`` transfer completed uses the new key. Between these, each
request uses the old or the new key, and once one request of slot k has used
the new key every later one does. No pad made under the old key is used after
the copy. Requests of other slots are encrypted under their own keys
throughout. They are delayed by the order rule behind held requests of slot k,
and every request not yet looked up when the walk starts waits for the walk to
end, whatever its slot. Requests already looked up go on during the walk,
except those that wait for a fill.

4.6 Region table and enable under traffic
-----------------------------------------

A write to ``CTRL`` or to a region register applies to requests looked up
after the write reaches the ``clk`` domain. A request that left south before the
APB transfer started uses the old value, and a request accepted north after the
transfer completed uses the new value. A request in between uses one of the
two, and keeps it for its whole line, so a read and the pads of its data always
agree. A change of an entry takes three writes, and a request can see an entry
half changed, so software should clear ``EN`` first, change ``BASE`` and
``LIMIT``, and then write ``ATTR``.

A line read under one slot and written back under another, after a remap, is
handled as two lines. The write is encrypted under the new slot and never with
the pads of the old slot's fill.

5 Memory BIST
=============

5.1 Sequence
------------

Memory BIST runs March C- over all 44 macros at the ``clk`` rate. Software runs
it with the following sequence:

1. Write ``BIST_CTRL.BIST_SELECT`` = 1, and ``BIST_BUSY`` rises.
2. The engine drains its traffic as in 5.2, after any tag walk or key
   rotation that is running, and then starts BIST.
3. Read ``STATUS`` until ``BIST_DONE`` is 1, then read ``BIST_FAIL``,
   ``BIST_CYCLES`` and the 44 ``BIST_RESULTm``.
4. Write ``BIST_SELECT`` = 0, after which the tag walker writes every tag entry
   invalid (256 cycles). ``READY`` rises and the ports open within 270 ``clk``
   cycles of that write.

``READY`` falls when BIST starts. ``BIST_BUSY`` falls and ``BIST_DONE`` rises
together when the run ends. The channel ports stay closed from BIST start until
``READY`` rises again, because BIST leaves the pad and tag contents undefined.
``BIST_DONE``, ``BIST_FAIL``, ``BIST_CYCLES`` and the results hold their values
until the next BIST start or core reset. A run starts once for each rise of
``BIST_SELECT``, and writing 1 while it is 1 starts no new run.
``BIST_SELECT`` must not be written 0 before ``BIST_DONE`` is 1, and the result
of doing so is not defined.

Tags and buffers are tested in parallel, and the pads four macros at a time in 8
passes of 2,560 cycles (March C- takes 10 operations per word on 256 words).
Pass p (0 to 7) tests the four pad macros m = 8 p[2:1] + 2 block + p[0], which
are the four blocks of one way and one half of the sets. ``BIST_CYCLES`` reads
20,484 after a run and must be below 40,000.

5.2 Drain before BIST
---------------------

Data ahead of its request must survive BIST, and the drain must not deadlock on
a line that is partly sent or on a read ahead of a write. From the write of
``BIST_SELECT`` = 1, or from the end of a tag walk or key rotation running at
that write, the ports behave as follows:

1. Every request is accepted in order, reads and writes alike.
2. Write beats are accepted only for a write request already accepted, or to
   complete a line whose first beat has been accepted.
3. Once every buffered beat belongs to an accepted request, ``n_req_ready``
   falls within 2 ``clk`` cycles and stays low.
4. The beats of accepted write requests are still accepted, and read data is
   still returned, until every request has completed.
5. BIST starts when every buffer, the miss table and the pad generator are
   empty, with ``n_req_ready``, ``n_wdata_ready`` and ``s_rdata_ready`` low.

Rules 2 and 3 apply from the third ``clk`` edge after the register takes the
write, which is before the APB transfer completes, or, when a tag walk or key
rotation runs at that write, from the third ``clk`` edge after it ends. The
fabric must send the request of every line whose data it has started, and the
data of every write request it has sent, or the drain does not end. The
controller must return the data of every read sent south.

5.3 Results
-----------

The result index m identifies a macro as given in the following table. A pad
macro has m = 8 way + 2 block + set[8], and a tag macro m = 32 + 2 way +
set[8]. The instance paths are relative to ``ime`` and are used by the
testbench to inject macro faults.

=========  =====================================  =============================================
m          Macro                                  Instance
=========  =====================================  =============================================
0 to 31    pad macro {way, block, set[8]}          ``u_pad_store.g_macro[m].u_sram.u_macro``
32 to 39   tag macro {way, set[8]}                 ``u_tag_store.g_macro[m-32].u_sram.u_macro``
40         write-data buffer, bits 63:0           ``u_write_path.g_buffer[0].u_sram.u_macro``
41         write-data buffer, bits 127:64         ``u_write_path.g_buffer[1].u_sram.u_macro``
42         read-return buffer, bits 63:0          ``u_read_path.g_buffer[0].u_sram.u_macro``
43         read-return buffer, bits 127:64        ``u_read_path.g_buffer[1].u_sram.u_macro``
=========  =====================================  =============================================

``FAIL`` is set when any read of the macro in the run differs from the expected
background. ``ADDR`` holds the word address (set[7:0] for pad and tag macros,
the 7-bit entry for buffer macros) of the first such read in the March order.
``ADDR`` is 0 when ``FAIL`` is 0. ``STATUS.BIST_FAIL`` is the OR of all 44
``FAIL`` bits.

6 Requests on one address or resource
=====================================

The following table gives the outcome wherever two requests, or a request and
an internal operation, meet on one line, set or resource. Where the order is
free, the table says so. In every case the data at the ports is that of 3.2.

=========================================  ======================================================================
Case                                       Outcome
=========================================  ======================================================================
two requests to one line, one slot         Processed in order. A second miss joins the first miss's entry, so
                                           the line's pads are generated once.
one line under two slots                   Two independent lines. Each takes the pads of its own slot.
two requests to one set                    The outcome is that of looking up the younger after the older has
                                           updated the tags, miss table, pins and pseudo-LRU. Hits and joins to
                                           one set are looked up in consecutive cycles. A request that read the
                                           tags before an older miss of its set allocated keeps its result only
                                           as a join or as a hit outside the victim way, and is otherwise looked
                                           up again 3 cycles later.
all four ways of a set pinned              A miss waits at the lookup, with every later request behind it, until
                                           a completed read, write or fill releases a way. A write's way is
                                           released when its last beat is taken on ``s_wdata`` (2.2).
outstanding write or read lines            At either limit of 2.2 the lookup takes no new request until a line of
                                           that kind retires.
fill completing against a lookup           A lookup whose matched miss entry completes before the lookup updates
                                           the tables becomes a hit in that entry's way. No second way is
                                           allocated.
eviction, then the victim's write-back     The victim's line counts as absent from its allocation on, so the
                                           write-back misses and gets newly generated pads.
pad macro wanted by several streams        Fixed priority (write stream, fills, read prefetcher). A write takes its
                                           macro only in a cycle in which it issues a beat, so a fill waits at
                                           most one cycle for the write stream, and neither a fill nor a
                                           prefetch waits for ``s_wdata_ready``. Fills and prefetches never
                                           delay a write hit beyond the bound of 2.5.
read pad prefetch                          Strictly in read order, skipping plaintext lines and stopping at the
                                           first read whose pads are not resident. A miss followed by hits never
                                           blocks the read channel.
``n_rdata_ready`` low in mid-line          Beats wait in the read-return buffer and ``s_rdata_ready`` stays high.
write data against its request             The order between the two channels is free on both sides. The
                                           controller may wait for a write's request before it takes the
                                           write's beats (2.2).
key rotation against traffic               As in 4.5. The tag walk delays the lookup of every slot.
region or enable change against traffic    As in 4.6. A request keeps the slot and bypass decision of its lookup.
BIST request against traffic               As in 5.2.
APB transfer against core reset            As in 7.1.
=========================================  ======================================================================

A miss to a set that all pending requests pin holds the request channel until
one of its lines completes. A read completes when its last beat has left north,
a write when its last beat has been taken on ``s_wdata``, and a fill needs no
port to complete. The wait can therefore last only while the fabric withholds
the data of an accepted write or holds ``n_rdata_ready`` low, or while the
controller withholds read data or the beats of a write whose request it has
accepted. The engine itself never deadlocks, including with a controller that
waits for a write's request before taking its beats (2.2).

7 Resets
========

7.1 Core reset (``rst_n``)
--------------------------

``rst_n`` is the reset of the channel. It is asserted together with the
fabric port's and the controller's resets. It asserts asynchronously and is
released through a synchronizer in the ``clk`` domain. A core reset alone
(``rst_n`` without ``presetn``) does the following:

* As soon as ``rst_n`` falls, every ready and valid output of the channel ports
  goes low without waiting for a ``clk`` edge, so no transfer completes at an
  edge at which ``rst_n`` is low.
* Every transfer in progress on either side is abandoned, and every request,
  beat and pad job held in the engine is discarded.
* Every register takes its reset value (4.2), including every key, nonce and
  staged value.
* The APB bridge is not reset. A transfer that reaches the core during the reset
  answers ``apb_pslverr`` with no effect. A transfer that answers OKAY took
  effect exactly once, before the reset, and the reset may then clear it. No
  transfer runs twice.

After ``rst_n`` rises the tag walker writes every tag entry invalid, which takes
256 cycles. ``n_req_ready``, ``n_wdata_ready`` and ``s_rdata_ready`` stay low
until it ends, and then ``STATUS.READY`` rises. The ports open within 270
``clk`` cycles of ``rst_n`` rising. A request or beat presented in the first
cycle after the reset waits, and is accepted at the first edge at which ready is
high. The engine presents no output valid until it has accepted something.
An APB transfer started in the first ``pclk`` cycle after ``rst_n`` rises
answers either OKAY, having taken effect, or ``apb_pslverr`` with no effect.
One started in the second ``pclk`` cycle or later answers normally.

``rst_n`` must be asserted for at least 4 ``pclk`` periods (40 ns, about 58
``clk`` periods), with both clocks running. That covers the core reset
synchronizer and one whole APB handshake of up to 4 ``pclk`` periods, so that a
transfer in progress when the reset arrives is answered while the reset still
holds.

7.2 APB reset (``presetn``)
---------------------------

``presetn`` resets both halves of the APB bridge, each through its own
synchronizer, and nothing else. An APB reset alone (``presetn`` without
``rst_n``) abandons the bridge's transfer in progress and leaves every register,
the keys and the channel traffic as they were. A register write cut by the reset
has taken effect completely or not at all. While ``presetn`` is asserted,
``apb_pready`` and ``apb_pslverr`` are low.

``presetn`` must be asserted for at least 4 ``pclk`` periods (40 ns), with both
clocks running. A transfer started in the first ``pclk`` cycle after
``presetn`` rises completes normally, with up to 3 more wait states than the
bound of 4.1 while the bridge leaves reset.

7.3 Both resets
---------------

With both resets asserted the effects of 7.1 and 7.2 combine. The two may be
asserted and released in any order. Each must meet its own minimum length.

8 Test mode
===========

8.1 Entry sequence
------------------

Before any scan shift, the engine clears every register and memory that can
hold key material, pads or plaintext. The tester enters test mode with the
following sequence:

1. Hold ``rst_n`` high and ``scan_en`` low, with ``clk`` running at 100 MHz or
   slower, the rate at which the shift mode is timed.
2. Raise ``test_mode`` and keep ``scan_en`` low for at least 2,200 ``clk``
   cycles, in which the forced clear runs.
3. Raise ``scan_en`` and shift at up to 100 MHz.

The forced clear writes zero to every key, nonce, staging, round-key, state and
pad register, and overwrites every word of the 32 pad macros, four macros at a
time, and both buffer stores. The pad macros take 8 x 256 = 2,048 cycles, and
the whole clear ends 2,055 cycles after ``test_mode`` rises, within the 2,200
of step 2. At the end the clear-done flag is set, and it stays 1 for as long
as ``test_mode`` is held, which the shift timing assumes.

Test mode may be entered in mid-traffic. The clear then discards the pad jobs
waiting in the pad generator, and the lines that wait for them stay in the
engine, so ``STATUS.IDLE`` stays 0 and those lines never complete. A core
reset must follow test mode before functional use. After a scan shift every
flop holds chain data, the APB bridge's included, which only ``presetn``
resets, so both ``rst_n`` and ``presetn`` must then be asserted.

8.2 Scan
--------

The 24 chains hold at most 600 flops each. The scan enable seen by the flops and
clock gates is ``scan_en`` AND ``test_mode`` AND clear-done, so ``scan_en``
has no effect before the clear has finished or outside test mode. ``scan_out``
is held at 0 while ``test_mode`` is 0. The ``pclk`` flops form a chain of their
own. Dropping ``test_mode`` clears the clear-done flag at the next ``clk``
edge, and a new rise after that runs the clear again.

After the clear, with ``scan_en`` low, the channels work as in functional
operation, so that capture cycles between shifts see the functional logic.
Lines that waited for a discarded pad job stay blocked, as above.

In functional operation ``test_mode`` and ``scan_en`` must be 0.
