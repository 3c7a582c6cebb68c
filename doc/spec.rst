.. =============================================================================
.. spec.rst: specification of the IME encryption engine
.. =============================================================================

===========================================
IME Inline Memory Encryption: Specification
===========================================

1 Overview
==========

The IME block encrypts the traffic of one x16 LPDDR5X-9600 channel. It sits
between the system fabric on its north edge and the channel controller, which
abuts it on the south edge. Every 64-byte line that passes is XORed, one
16-byte block at a time, with a pad. The pad of a block is AES-128 of a counter
block made of the block's physical address and a 64-bit nonce, under one of six
key slots. Because the pad depends on the address only, it can be computed
while DRAM is read, and a read fill leaves pads behind that a later write-back
of the same line can use without a new AES pass. This is the address-based pad
and keystream cache of the thesis on keystream caches for memory encryption
(sections 2.3 and 2.4).

Pads are kept in a 128 KB four-way pad cache. Misses are served by a ring of
AES round units. Keys, nonces and a region table that maps address ranges to key
slots are set over APB. The block is implemented flat on ASAP7 as the single
level ``ime``.

The releases of this specification are listed in the following table.

=======  ================  ============================================================================================
Release  Date              Change
=======  ================  ============================================================================================
1.0      2026-12-26        first release, at commit 382cc35
1.1      2026-12-26        a write reserves its pad macro only in a cycle in which it issues (10.3), at commit a1c8db4
2.0      2026-12-27        derivative ``ime5`` at five round units (16), at commit 523186b
2.1      2026-12-27        ``ime5`` revision 2.1, clock gating and spare cells (17), signed off with the release bars by run 59, not released
2.2      2026-12-28        repairs of the BIST drain, the region decision, the resets and the BIST select's timing (5.2, 8, 9.3, 12.1), both configurations laid out anew, signed off by runs 72 and 73 at commit f35e2f0, with the release bars by run 76
=======  ================  ============================================================================================

1.1 Context
-----------

The application processor carries four of these engines, one beside each
channel controller. The channel moves 9,600 MT/s on 16 bits, or 19.2 GB/s,
which is 1.2 G pad blocks of 16 bytes per second. The core clock adds a fifth of
that rate for refills, giving 1.44 GHz (a 694 ps period).

1.2 Main figures
----------------

The block's targets are summarized in the following table. Section 15 lists
the runs that check them.

===================================  ==================================================
Item                                 Target
===================================  ==================================================
core clock                           1.44 GHz at SS, 0.63 V, 100 C, with 5% OCV
APB clock                            100 MHz, asynchronous to the core clock
write hit latency                    6 cycles or fewer
read hit latency                     3 cycles or fewer
hit throughput                       16 bytes per cycle in each direction
miss pad rate                        ROUND_UNITS/10 blocks per cycle (0.2 at 2 units)
memory BIST                          all 44 macros, under 40,000 cycles
size                                 about 80,000 cells and 44 SRAM macros
SLVT share                           at most 28% of cells
utilization and outline              62% at start, 1.5:1 wide
static IR drop                       2.5% per rail
scan                                 24 chains of at most 600 flops
===================================  ==================================================

The ports, protocol, register map and the outcome of colliding requests are
defined in the interface document (IME Inline Memory Encryption: Interface).
They are not repeated here.

2 Block diagram
===============

The data flow is shown below. North traffic enters at the top and leaves at
the bottom, and read data returns upwards.

::

           n_req, n_wdata                                   n_rdata
                 |                                             ^
   +-------------v---------------------------------------------+----------+
   |  north input registers                    north output register      |
   |             |                                             ^          |
   |             v                                             |          |
   |  ime_lookup <-------> ime_tag_store                       |          |
   |  region match,        8 tag macros                        |          |
   |  tags, pseudo-LRU,                                        |          |
   |  pins, stall                                              |          |
   |       |     \                                             |          |
   |       |      ime_miss_ctrl ------> ime_pad_gen            |          |
   |       |      miss table            ring, fill FIFO        |          |
   |       |                                 |                 |          |
   |       |                                 v                 |          |
   |       |                           ime_pad_store           |          |
   |       |                           32 pad macros           |          |
   |       |                           write > fill > prefetch |          |
   |       v                            /             \        |          |
   |  ime_write_path <-----------------+               +--> ime_read_path |
   |  write-data buffer, XOR                           prefetch buffer,   |
   |       |                                           read-return buffer,|
   |       v                                           XOR        ^       |
   |  south output registers                    south input register      |
   +-------+---------------------------------------------------+----------+
           v                                                   |
     s_req, s_wdata                                         s_rdata

   west end: APB bridge, ime_regs, ime_mbist, ime_test_ctrl, clock and reset

3 Units and sizes
=================

The cell counts of the units are given in the following table for two
synthesis runs at the slow corner, both made with the flow's synthesis script
on all three Vt libraries and recorded in ``runs/sizing.rst``. The count at 5
units is the first synthesis of the whole design, whose netlist has 13,450
flops. The count at 2 units, with its flops, was made on a later RTL, which
registers the fill data ahead of the pad store, so some units outside the
ring differ as well (the miss controller and the north request input in
particular). The first run had three reset synchronizers where the RTL now
has five. The synthesis of the placement run of 20:51 gave the same counts at
2 units.

======================  ================================================  ============  ============  ============
Unit                    Function                                          Cells at 5    Cells at 2    Flops at 2
======================  ================================================  ============  ============  ============
``ime_pad_gen``         job queue, new-block stage, ring, fill FIFO       62,265        32,085        2,191
``ime_pad_store``       32 pad macro wrappers, arbitration, read trees    13,380        13,262        844
``ime_lookup``          region match, tags, pseudo-LRU, pins, victim      11,090        10,857        2,531
``ime_read_path``       read tracker, prefetch, read-return buffer        6,065         5,973         2,305
``ime_write_path``      write queue, write-data buffer, XOR               5,115         5,170         1,463
``ime_regs``            key slots, region table, control, status          4,945         4,947         1,866
``ime_req_out``         south request queue                               1,241         1,238         486
``ime``                 top-level glue and port gates                     1,067         1,089         0
``ime_tag_store``       8 tag macro wrappers, invalidation walker         1,052         1,014         169
``ime_miss_ctrl``       miss table, pad jobs, fill register               855           1,738         563
``ime_mbist``           three March C- controllers                        621           621           143
``ime_req_in``          north request input                               468           731           241
``ime_apb_bridge``      APB crossing                                      446           444           164
``ime_core_ctrl``       reset walk, rotation and BIST sequencer           98            107           15
``ime_test_ctrl``       forced clear and scan enable                      10            10            3
``ime_reset_sync``      reset synchronizers                               9             15            10
total                                                                     108,727       79,301        12,994
======================  ================================================  ============  ============  ============

``ROUND_UNITS`` (2 to 5) is the sizing parameter, and it is set to the value
whose total lies nearest 80,000 cells. The same script gave the totals of the
following table for each size.

===============  ==============  ==========================
``ROUND_UNITS``  Cells           Miss pad blocks per cycle
===============  ==============  ==========================
2                79,301          0.2
3                88,162          0.3
4                99,888          0.4
5                108,727         0.5
===============  ==============  ==========================

``ROUND_UNITS`` is therefore 2, and a miss gets one pad block every five
cycles. The refill share of the clock is 0.24 G blocks per second, or 0.17
blocks per cycle, which 0.2 still covers. The measured rates are given in
section 15.2.

One round unit synthesized alone is 8,592 cells (``runs/round_unit_slow.rst``),
against 11,500 in the first estimate. The plan's estimate of about 91,000
cells at five units was about 17,700 cells low.

4 Pad generator
===============

The pad generator takes one job per missing line and returns the line's four
pad blocks. For block b of the line at address A under slot k it builds the
counter block {N[k], 28'b0, A[39:6], b} and encrypts it with K[k].

Jobs wait in a two-entry queue. The current job issues its four counter
blocks in turn to a new-block register, which holds each block after the
initial AddRoundKey and the first SubBytes, together with its first round key
and SubWord of that key. The first round key is made once per job from the
slot key.

One round unit is one pipeline stage. It holds a 128-bit state, the 128-bit
round key, a round count and a job tag. It computes one round (SubBytes,
ShiftRows, MixColumns and AddRoundKey) on the block that it receives from the
previous unit, together with the next round key. The last unit feeds the
first, so the ring holds ``ROUND_UNITS`` blocks and a 256-bit state and key
bus closes the loop. Every unit has an entry multiplexer, a final-round path
without MixColumns and an exit tap.

The entry multiplexer sits behind the S-boxes of the unit and replaces the
substituted ring input with the new block, which arrives already through its
first SubBytes. Its select therefore settles while the S-boxes switch and
stays off the critical path. With the multiplexer in front of the S-boxes,
the select's buffer tree delayed the S-box inputs by about 110 ps, and the
ring met the clock only with 41.3% SLVT cells (``runs/round_unit_slow.rst``).
The cost is 20 S-boxes in the new-block stage.

A block enters at any unit whose incoming slot is free, and leaves after its
tenth round. At most one block enters and one leaves per cycle. A block
holds its slot for ten cycles, and a freed slot is refilled at the next unit,
so the ring completes ``ROUND_UNITS`` blocks every ten cycles at any size.
Entry and exit are decided one cycle ahead and held in flops.

Finished blocks go to a four-entry fill FIFO, because an idle ring filled by
two misses emits its blocks in consecutive cycles. A finished block leaves
the ring only in a cycle in which the FIFO has room for it. Otherwise it goes
round the ring again unchanged and keeps its slot, and a new block enters only
a slot that is empty or whose block leaves in that cycle. No block is lost,
whatever the pad store grants. Admission by credits was not used, because
four FIFO credits would hold the ring below five blocks in flight at five
units.

The FIFO hands each block to a register in the miss controller, where it
waits one cycle with its macro index before it asks for its pad macro. This
keeps the ring's output logic out of the pad store's grants. The block is
written in the first cycle in which the write stream issues no beat to the
same macro, which is at most one cycle later (section 10.3). The FIFO
therefore drains at least one block every two cycles, and up to one a cycle,
against an average inflow of at most ``ROUND_UNITS``/10 blocks a cycle.

At two units each of the two ring slots releases at most one block in ten
cycles, so no traffic at the ports can fill the FIFO, and no finished block
goes round the ring again. The recirculation path is therefore exercised by a
unit-level testbench of the pad generator (``tb/ime_pad_gen_tb.sv``, run by
``make pad-gen-bench``) rather than by the top-level testbench.

5 Pad cache
===========

5.1 Organization
----------------

The cache has 512 sets, four ways and 64-byte pad lines. Address bits 14:6 give
the set and bits 39:15 the 25-bit tag. A tag entry is {3'b0, slot[2:0], valid,
tag[24:0]}. The memories are arranged as given in the following table.

===============  ======================  =====  ========================  ===============
Store            Macro                   Count  Macro index               Macro address
===============  ======================  =====  ========================  ===============
tags             ``fakeram7_256x32``     8      {way, set[8]}             set[7:0]
pads             ``fakeram_256x128``     32     {way, block, set[8]}      set[7:0]
write data       ``fakeregfile_128x64``  2      bits 63:0 and 127:64      {line, beat}
read return      ``fakeregfile_128x64``  2      bits 63:0 and 127:64      {line, beat}
===============  ======================  =====  ========================  ===============

The pads take 32 x 256 x 16 bytes, or 128 KB, and cover 2,048 lines.
Pseudo-LRU is a 3-bit tree per set, held in 1,536 flops that are clock-gated in
groups of sets.

5.2 Lookup
----------

A lookup reads the four ways of its set. A hit needs a valid entry with an
equal tag and the slot that the region table gives at this lookup. The range
match, the choice of the lowest matching entry, its slot and the enable are
all taken from one sample of the registers before the issue edge, so a request
sees either the old or the new value of a register written at that edge. A
request keeps that slot, or its plaintext decision, until its last beat has
left. A
line can be resident under two slots in two ways of one set, and a hit and a
miss-table match both need the line and the slot.

The lookup pipeline is given edge by edge in the following table, with edges
numbered as in the write hit of section 10.1. At edge 1 the request is taken
from the north input registers, and stage n is the cycle that follows edge n.

====  ==============================================================================
Edge  Registered at this edge
====  ==============================================================================
1     request, set address in the tag macros, slot or plaintext decision and
      miss-table line matches
2     hit, miss-table match with its entry and way
3     pin, miss-table allocation or join, lookup result
4     pseudo-LRU update
5     victim invalidation in the tag macro
====  ==============================================================================

A line is pinned while an outstanding read, a queued write or a busy miss
entry refers to it. On a miss the victim is the pseudo-LRU way if it is
unpinned, and otherwise another unpinned way. The pins of a set are gathered
into a register while its request is in stage 1, together with the pin of a
hit or join that leaves stage 2 in the same cycle, so a request that must pick
a victim finds them ready in stage 2. The pin of an allocation leaving stage 2
is its victim way. Pins are gathered for stage 2 only while an allocation
waits there, so two allocations can leave in consecutive cycles.

The victim's tag entry is written invalid two cycles after its allocation
leaves stage 2, and a fill's tag is written two cycles after it is announced
(section 6). Each tag write is therefore known two cycles ahead, and
``n_req_ready`` is low for the cycle before it, so no request is accepted whose
tag read would fall in the write cycle. No issue takes place in a tag write
cycle, which only a request that already waits can meet. An allocation has
priority over a fill's announcement, so one tag write at most is announced a
cycle. Each tag write costs one request cycle at the port, two for every miss.
The hit streams need one request every two cycles, so they keep 16 bytes a
cycle in each direction.

No request waits for an older request of its set. The request in stage 1 may
have read the tags before the victim write of an allocation of its set that
left stage 2 in the same cycle or in one of the two cycles before, and the miss
table before the entry of one of the same or the last cycle was written. The
entry written in the last cycle is therefore left out of its miss-table match.
It keeps its result if it joins a miss entry, or if it hits, directly or
through fill forwarding, in a way other than the victim of each such
allocation. A miss or a hit in a victim way is discarded, and the request is
replayed from issue with every younger one (``l2_redo``), so it is looked up
again 3 cycles later. Stage 1
takes the newest pseudo-LRU state of its set from the request leaving stage 2
and from the two update registers, which the group read at issue can miss, so
the tree follows every hit exactly. Hits and joins to one set are therefore
looked up in consecutive cycles, and every lookup sees the effect of all older
requests.

5.3 Lookup rules
----------------

The following rules come from the two Murphi models (``doc/models.rst``,
section 3), which found that the pipeline needs each of them.

1. Fill completion is forwarded at every edge from the miss-table match to
   the table update, including to a lookup held in the last stage. A lookup
   whose matched entry completes in that window becomes a hit in the entry's
   way. It never joins the released entry and never allocates a second way
   for the line.
2. A lookup that cannot go on (no free miss entry, or every way pinned)
   waits in stage 2 and takes the free entry and its pins again in every
   cycle that it waits. The request in stage 1 behind it is sent back to
   issue with every younger one, and issue stops while it waits. It keeps
   its miss result, which no other request can change while it waits.
3. A request takes its pin, pseudo-LRU update and miss-table allocation or
   join at one edge, and its victim invalidation two edges later. A younger
   request that read the tags or the miss table before an older allocation
   of its set took effect keeps its result only as a join or as a hit outside
   the victim way, and is otherwise looked up again. In the RTL the pseudo-LRU write lands one
   edge later, and stage 1 takes it, like the pin of a hit or join leaving
   stage 2, from the request ahead (5.2).
4. Fill completion is one event. The tag is written valid, the miss entry is
   released and every request waiting on it is released together.
5. A way is pinned once for each outstanding request that uses it, until the
   request's data leaves (north for a read, south for a write), and while a
   busy miss entry fills it.
6. A miss with no free miss entry or no unpinned way waits at the lookup,
   and every younger request waits behind it.
7. A pad job reads the key of its slot when it starts. That is safe because
   a key swap waits for every busy miss entry of the slot, started or not.
8. A rotation stalls only the requests of its own slot, and every request
   behind them, since the engine never reorders. Its tag walk, however, holds
   the tag port (section 7), and lookups of every slot pause for it.

6 Miss controller
=================

The miss table has eight entries, each for one line under one slot. It matches
on line and slot together, so a second miss to a line under the same slot joins
the first entry, and a miss under another slot is a separate line.

On a read miss the request goes south as soon as a way is allocated, and the
pads are generated while DRAM is read. On a write miss the data waits in the
write-data buffer until the pads exist. Pad jobs go to the pad generator in
allocation order, and each job takes the key and nonce of its slot when the
generator accepts it. Once the fourth pad block has been written, the line is
announced in the first cycle in which no allocation leaves the lookup and the
tag walker is idle. Two cycles later its tag entry is written valid, the
miss-table entry is released and every request waiting on it is released, at
one edge. A walk starts only after every announced tag write is done, and it
stops new allocations and announcements from its request on.

The protocol of lookup, allocation, pinning, fill, eviction, rotation flush and
in-order data is checked by a Murphi model of its messages. A second model
follows the lookup pipeline cycle by cycle with its tables, the same-set rule
of 5.2 with its pin and pseudo-LRU forwarding, and the fill forwarding of 5.3.
Both are described, with what they leave out, in the model description
(``doc/models.rst``).

7 Registers and the APB crossing
================================

All registers live in the ``clk`` domain. The APB bridge passes each transfer
to the core with a four-phase request and acknowledge through two-flop
synchronizers. Address, data and direction are held stable from the request
until the acknowledge, and the read data from the acknowledge until the
request falls, so only the qualifiers are synchronized. The bundled data paths
are bounded by a maximum delay below the latency of the qualifier's
synchronizer.

Key slots and nonces are write-only and are loaded through the staging
registers and a rotate command. A rotation holds the slot's new requests, waits
until none is in flight, swaps key and nonce, and walks all 512 sets to
invalidate the slot's tags before it reports completion. The walk reads each
of the 256 macro addresses of the eight tag macros, waits for the data and
writes back the slot's entries, three cycles an address, so it holds the tag
port for 768 cycles. No lookup of any slot is issued and no fill completes
while it runs.

The region table has eight entries with base and limit at 4 KB granularity, a
slot and an enable. The register map and the rotation and region rules are in
the interface document, sections 4 and 5.

8 Resets
========

``rst_n`` is the reset of the channel and is asserted together with the resets
of the fabric port and the controller. It asserts asynchronously and is
released through a two-flop synchronizer. The synchronizer's output rises at
any time within a cycle and reaches its loads at different times, so it feeds
only a two-flop clocked copy (``u_core_reset_clocked``), which asserts and
releases at a ``clk`` edge and is the synchronous core reset of every other
flop. The logic is in reset from the third ``clk`` edge after ``rst_n`` falls
(the fourth if the first edge falls within the synchronizer's setup window)
and leaves it two edges after the synchronizer releases. Two more copies of
the synchronizer drive the gates of the north and south ports, which keeps the
fanout of each small. Only the synchronizers use an asynchronous reset,
because the kit's scan flops have none. Every ready and valid output of the
channel ports, and the valid and ready that enter from each port, are gated by
the synchronizer output after the last flop, so the ports close at once when
``rst_n`` falls and the logic takes no transfer in the edges before the clocked
copy lands. The handshake flops behind these gates are the only ones that see
an asynchronous reset on their data pins, and the clocked copy clears all of
them. The port gates release two edges before the clocked copy, while every
gated ready and valid is still a flop held at 0. After the release the tag
walker writes every tag entry invalid in 256 cycles before the ports open.

``presetn`` is synchronized into both domains and resets both halves of the APB
bridge, never the core registers. Each half takes it from a clocked copy of its
own domain (``u_apb_reset_clocked``, ``u_bridge_reset_clocked``), so every flop
of a half sees it at the same edge and a register write cut by the reset either
reaches the register block whole or not at all. ``apb_pready`` and
``apb_pslverr`` are gated by the ``pclk`` synchronizer's output and fall at once.
The core half answers every transfer with ``apb_pslverr`` and no effect while
the core is in reset, deciding from the same clocked copy of the core reset
that clears the register block's acknowledge.

Each reset's minimum length is derived in the following table. The behaviour
of each reset alone is given in the interface document, section 7.

===========  ================================================================  ==========
Reset        Must cover                                                        Minimum
===========  ================================================================  ==========
``rst_n``    core synchronizer (2 clk) and one APB handshake (4 pclk)          40 ns
``presetn``  pclk synchronizer (2 pclk), clk synchronizer and handshake        40 ns
===========  ================================================================  ==========

9 Test
======

9.1 Scan
--------

The block has full scan in 24 chains of at most 600 flops. Scan flops are
swapped in after the floorplan, and the chains are stitched by location after
global placement. Chain 0 holds the ``pclk`` flops, so no chain mixes clocks,
and the ``clk`` flops are shared evenly among the other 23. The chain lengths
of two placement runs are given in the following table.

=====================  ===============  ==============  ==============
Run                    ``ROUND_UNITS``  Scan flops      Longest chain
=====================  ===============  ==============  ==============
placement, 20:30       5                13,755          595
placement, 20:51       2                12,981          561
=====================  ===============  ==============  ==============

The stitching inserts an AND cell on every chain end, so ``scan_out`` is
gated by ``test_mode`` and is 0 in functional mode. The SE pins of the scan
flops are driven from the ``scan_enable`` net through a buffer tree.

9.2 Forced clear
----------------

Key material, pads and plaintext must never leave on a chain. When
``test_mode`` rises, the forced clear zeroes every key, nonce, staging,
round-key, state and pad register, and overwrites every word of the 32 pad
macros and of both buffer stores. The macros are written four pad macros at a
time, as in a BIST pass, so the pads take 8 x 256 = 2,048 cycles and the
buffers fit into the first pass. The whole clear took 2,055 cycles in the
unit testbench, within the 2,200 cycles of the tester's entry sequence. The
tag macros hold only addresses and are not cleared. The tester's sequence is
given in the interface document, section 8.

``test_mode`` is static, so it enters the test control without a
synchronizer. On its rise only bit 0 of the clear counter can change, and a
late edge only delays the clear by one cycle. The scan enable seen by flops
and clock gates is ``scan_en`` AND ``test_mode`` AND a clear-done flag that
the clear sets at its end. In shift mode the tester's entry sequence holds
clear-done at 1, and the shift constraints assume it.

The non-scan flops are listed in the following table. The kit has no scan flop
with an asynchronous reset, and the clear flops must not be disturbed by a
shift.

=================================  ======  ===================================
Flops                              Count   Reason
=================================  ======  ===================================
``clear_done``, test control       1       a shift must not drop scan enable
``clear_count``, test control      2       a shift must not end the clear
reset synchronizers (5)            10      asynchronous reset
=================================  ======  ===================================

The five reset synchronizers are the core reset, its two copies for the port
gates, and ``presetn`` into the ``pclk`` and ``clk`` halves of the APB bridge.

A test-mode entry in mid-traffic empties the pad generator's job queue, and
the miss-table entries that wait on those jobs stay busy until a core reset.
Test mode is entered only to test, and a core reset follows it before
functional use.

9.3 Memory BIST
---------------

Memory BIST runs March C- (10 operations per word) under APB control, over all
44 macros. Each wrapper holds the BIST multiplexers on its macro's address and
control pins and a local comparator that checks the read data of the previous
cycle against a solid background. The write-data buses are broadcast to all
macros of a store, so their BIST multiplexer sits once at the bus root, and the
BIST bus carries only address, background and control bits.

The BIST run time is derived in the following table.

=========  ===============  ======  ===============  ===============
Group      Macros per pass  Words   Cycles per pass  Passes
=========  ===============  ======  ===============  ===============
pads       4                256     2,560            8
tags       8                256     2,560            with pad pass 0
buffers    4                128     1,280            with pad pass 0
total                               20,480
=========  ===============  ======  ===============  ===============

Pad pass p (0 to 7) is {way, set[8]} and covers the four blocks of that way
and half, so it tests macros m = {p[2:1], block, p[0]}. The testbench run
``test=bist`` measured 20,484 cycles in ``BIST_CYCLES``.

``BIST_CTRL.BIST_SELECT`` is the register ``u_regs.bist_select``. The core
raises ``bist_start`` at the end of the drain and holds it as a level until
``BIST_SELECT`` falls, and BIST starts on its rising edge. The select of the
wrappers' multiplexers is a separate register, ``u_mbist.bist_mode``, which is
set at the start of a run or of the forced clear and cleared at its end.

The Liberty views of the register files give no polarity for their enables
and write mask. The wrappers take the enables as active high and mask bit 1 as
a write.

BIST entry first drains the traffic, by the rule in the interface document
(section 5.2), and BIST starts only when every buffer and table is empty. The
sequencer passes BIST_DRAIN, BIST_CLOSING and BIST_CLOSED. Each port ready is a
flop loaded from the previous state, so a port can still take one transfer at
the edge after the state that closes it. The close decision in BIST_DRAIN
(no write data ahead of its request) and the start decision in BIST_CLOSED
(the registered idle flag) are therefore taken only from the second cycle of
each state (``drain_settled``), when that transfer shows in the registered
status, and BIST_CLOSING holds the ports closed for the one cycle between
them.
BIST leaves pad and tag contents undefined, so the tag walker invalidates every
entry on the return to function.

10 Pipelines
============

10.1 Write hit
--------------

The write hit path is given edge by edge in the following table. Edge 0 is the
request handshake, the first write beat is presented with the request, and the
controller is ready.

====  ==============================================================================
Edge  Registered at this edge
====  ==============================================================================
0     request and write beat 0 in the north input registers
1     set address in the tag macros, beat 0 in the write-data buffer, region and
      miss-table matches
2     hit, way and slot
3     pad block 0 address in its pad macro, write-data buffer read address
4     pad block 0 and write beat 0
5     ciphertext beat 0 in the south output register
6     beat 0 taken by the controller
====  ==============================================================================

10.2 Read hit
-------------

The read path with a resident pad is given in the following table. Edge 0 is
the handshake of a beat on ``s_rdata``.

====  ==============================================================================
Edge  Registered at this edge
====  ==============================================================================
0     beat in the south input register, and in its read-return buffer entry at
      edge 1
1     beat XOR prefetched pad, registered in the centre band
2     plaintext beat in the north output register
3     beat taken by the fabric
====  ==============================================================================

Pads are not read from the macros when data arrives. A prefetcher reads the
pad blocks of outstanding reads into eight pad slots (two lines) in flops. It
works strictly in read order, skips plaintext lines, and stops at the first
read whose pads are not yet resident. Prefetching a younger read first could
fill the slots with lines that must wait for the older one, which then could
never get its pads.

Every arriving beat is written into the read-return buffer entry that its read
reserved, so ``s_rdata_ready`` stays high. The path in the table above is the
fast path, taken when no buffered beat waits. Otherwise beats leave from the
buffer in order. The buffer is read one cycle ahead for the next beat to
issue, so a beat from either source reaches the north output register two
edges after its issue. The north stage has an output register and two skid
entries, and a beat issues only when its pad is in a slot (or the line is
plaintext) and the output register, the skid and the XOR register hold at most
two beats together. Issue is decided from flop counts only, so
``n_rdata_ready`` reaches only the load of the output register.

The line-done pulse to the lookup (``rd_line_done``), which retires the read
and releases its pin, is registered one cycle after the last beat of the line
leaves north. The eight pad slots
and the two skid entries each have their own clock gate, because each loads
at most once per block or beat. The read path comes to about 6,100 cells and
2,300 flops.

10.3 Pad macro arbitration
--------------------------

The pad macros have three ports with fixed priority: the write stream, then
fills, then the prefetcher. The write stream reserves the macro of its next
block (``w_reserve``) only in a cycle in which that block issues, which needs
the line's pads resident, the beat in the write-data buffer and a free south
write credit (at most four beats are issued ahead of ``s_wdata``). A write
that waits for its beat or for a credit holds no macro, so neither a fill nor
the prefetcher waits for ``s_wdata_ready``. The issue decision is taken from
flops only (the front line's state, the buffered-beat flag and the credit
flag). Fills and prefetches never delay the write stream.

The write stream issues the four blocks of a line in order and starts the next
line at block 0, so two issues in consecutive cycles always use different
macros. A refused fill stays in its register and asks for the same macro in
the next cycle, so it waits at most one cycle behind the write stream. The
prefetcher waits behind both. At two round units the fill FIFO then never
fills (section 4).

In release 1.0 a write that waited only for a credit kept its macro reserved,
and a fill for that macro waited with it. Because a refused fill stops every
later fill, reads already sent south then waited for ``s_wdata_ready``. The
interface of release 1.0 allowed this, because it required the controller to
take write beats independently of write requests. The block alone does not
hang with a controller that takes a write's beats only after its request: the
lookup stops at 30 outstanding reads, so no read waits for the read-return
buffer in the south request queue, and the write's request always leaves. A
controller that also holds back requests until its reads have returned closes
the loop, and release 1.0 then hangs (``test=ordering``, section 15.1).

11 Timing budget
================

The slow corner is SS, 0.63 V and 100 C, with a 5% OCV derate on cells and
nets early and late, and 10% on the SRAM timing views, which are typical only.
The logic budget of a register-to-register stage is derived in the following
table. The flop figures are those of the LVT ``DFFHQNx1`` at moderate slew and
load in the SS library.

=========================================  ==========
Item                                       ps
=========================================  ==========
period                                     694
setup uncertainty                          -21
clock to output, launching flop            -65
setup, capturing flop                      -30
OCV on the unshared clock path (est.)      -10
data path with 5% late derate              568 / 1.05
logic and wire budget                      about 540
=========================================  ==========

The stages that bind are listed in the following table.

===========================  ==============================================  ===========
Stage                        Content                                         Budget (ps)
===========================  ==============================================  ===========
ring                         S-box, entry mux, MixColumns, AddRoundKey,      540
                             key step
pad read                     macro access, then pad tree and wire            240 + 410
north input or output        wire from the pin and one register stage        363
south input or output        wire from the pin and one register stage        423
===========================  ==============================================  ===========

The pad read stage launches from the macro clock, which runs 40 ps early
(section 12.3), and the macro access takes the place of a launching flop. The
access is 218 ps in the typical view and 240 ps with the derate, so 694 + 40 -
21 - 30 - 10 - 240 = 433 ps remain, or about 410 ps for the read tree and its
wire after the 5% derate. The port
budgets are the period less the outside delay and the setup uncertainty, 694 -
310 - 21 = 363 ps on the north side and 694 - 250 - 21 = 423 ps on the south
side. Both pad rows lie between the port registers in the centre band and the
pins, so those wires cross a macro row.

One round unit was synthesized alone at the slow corner before the whole
design (``runs/round_unit_slow.rst``). With the entry multiplexer behind the
S-boxes it met the stage by the synthesis layout estimate with 6.5% SLVT
cells, and the whole pad generator at five units with 20.0%. The worst ring
path by that estimate arrives at 647 ps against 645.6 ps required, so the ring
has no margin until placed timing shows one. SLVT cells are used only where
slack needs them. Placed timing of each mode is recorded in ``runs/``.

12 Clocking
===========

12.1 Clocks and modes
---------------------

The block has two clocks, ``clk`` and ``pclk``, asynchronous to each other.
Each timing mode has its own constraint set, as given in the following table.

=========  ===========  ===========  ==================================================
Mode       ``clk``      ``pclk``     Case analysis
=========  ===========  ===========  ==================================================
``func``   0.694 ns     10 ns        ``test_mode`` 0, ``scan_en`` 0
``shift``  10 ns        10 ns        ``test_mode`` 1, ``scan_en`` 1, clear-done 1
``bist``   0.694 ns     10 ns        ``test_mode`` 0, ``scan_en`` 0
=========  ===========  ===========  ==================================================

The BIST select is the ``BIST_CTRL.BIST_SELECT`` register bit
(``u_regs.bist_select``). It is written over APB while traffic runs and the
sequencer reads it, so no case analysis holds it, and every path from it is
timed at 0.694 ns in the ``func`` and ``bist`` modes. The select of the
wrappers' multiplexers (``u_mbist.bist_mode``) is not set by case analysis
either, so both sides of those multiplexers are timed in both modes, and the
two modes time the same paths. Clear-done is set through the output pin of
``u_test_ctrl.clear_done``. The ``clk`` to ``pclk``
crossings are bounded by maximum delays and exempt from hold, each with its
reason in the constraints. Uncertainty is 21 ps for setup and 8 ps for hold on
both clocks. Hold is checked at the FF corner (0.77 V, 0 C) as well.

12.2 Clock gates
----------------

Clock gates are ASAP7 integrated clock gate cells behind a wrapper. Each SRAM
wrapper gates its macro's clock with the macro's access enable, because the
macro views charge 1.345 pJ on every clock edge. Ungated, the 48 macro clock
pins would draw 186 mW. The pseudo-LRU flops are gated in groups of sets.
Every gate's test enable is the qualified scan enable of 9.2.

12.3 SRAM clock offset
----------------------

The SRAM clock pins are clocked 40 ps earlier than the registers that feed
them. The macro views ask for 50 ps of hold on every input (55 ps with the
derate), and with the 8 ps hold uncertainty a launching flop at the FF corner
(about 30 ps from clock to output) would be some 33 ps short. The early clock
covers that without long delay chains on the 4,416 pad macro inputs. The same
offset gives 40 ps more to the pad read stage, and the macro input paths, which
are short, give it up.

Each macro clock pin is driven by its wrapper's clock gate. The clock tree is
built on run-time copies of the three SRAM views in which every macro clock
pin carries a clock-tree insertion delay of 40 ps, written by
``scripts/sram_clock_views.py``. The tree builder balances every sink to its
insertion delay, so it clocks the macros 40 ps early and still balances each
gated branch against the free ones. Only the tree stage reads the copies, and
it stops if a macro clock pin lies more than the skew limit (20 ps) from the
offset. Timing and repair read the kit's views. The offsets measured on the
routed layout of run 14, with extracted wires, are given in the following
table (``make check-clock``).

=============  ===============  =================================
Corner         Offset (ps)      Register skew (ps)
=============  ===============  =================================
SS, 100 C      26.0 to 39.1     29.3
FF, 0 C        11.6 to 21.8     22.2
=============  ===============  =================================

The offset is built at the slow corner and shrinks with the whole tree at the
fast corner, where the macro inputs get 12 to 22 ps instead of the 33 ps
estimated above. Hold repair at the fast corner covers the rest.

12.4 Clock tree limits
----------------------

The block holds its trees to the limits in the following table at the SS
corner on the routed layout. They are design limits of the block. The skew
limit is twice the 20 ps that the tree builder aims at, and the insertion
limit leaves about 15% above the trees built so far, so that the integrator
can plan the top's balance against it. ``make check-clock`` reads them and
fails when one is missed.

=================================  ============  ====================
Figure                             Limit         Run 14
=================================  ============  ====================
SRAM clock offset                  40 ± 20 ps    26.0 to 39.1 ps
``clk`` register skew              40 ps         29.3 ps
``clk`` insertion delay, largest   400 ps        344.7 ps
``pclk`` register skew             40 ps         2.3 ps
``pclk`` insertion delay, largest  400 ps        125.7 ps
=================================  ============  ====================

13 Floorplan
============

13.1 Outline
------------

The core was sized from the synthesized cell area at each run until RTL
freeze, and is fixed since. The cell area A(cells) and the macro area
A(macros) of the netlist give

  A(core) = (A(cells) + A(macros)) / 0.62

  H = sqrt(A(core) / 1.5), rounded to whole 0.270 um rows

  W = 1.5 H, rounded to whole 0.054 um sites

The die adds 1.08 um on every side for the pins and the edge of the grid. The
macro areas are given in the following table, from the kit's abstracts.

======================  ==============  =====  ===============
Macro                   Size (um)       Count  Area (um2)
======================  ==============  =====  ===============
``fakeram_256x128``     16.72 x 84.0    32     44,944
``fakeram7_256x32``     8.36 x 42.0     8      2,809
``fakeregfile_128x64``  8.36 x 33.6     4      1,124
total                                          48,876
======================  ==============  =====  ===============

The frozen netlist has 9,219.8 um2 of cells, which gives the outline in the
following table. The floorplan script sets it as fixed numbers and reports
the utilization that the netlist gives in it (62.0% at freeze). The
lookup change of commit a8e8386, made after freeze for the write hit bound,
kept the outline, and its netlist of 9,191.0 um2 gives 61.9% in it.

=====================  ========================  ============
Outline                Width x height (um)       Area (um2)
=====================  ========================  ============
core                   375.030 x 250.020         93,765.0
die                    377.190 x 252.180         95,119.8
=====================  ========================  ============

The outlines of the two placement runs before freeze are given in the
following table.

=====================  ===============  =================  ===========
Run                    ``ROUND_UNITS``  Core (um)          Pin channel
=====================  ===============  =================  ===========
placement, 20:30       5                383.1 x 255.4      13.5 um
placement, 20:51       2                374.7 x 249.8      12.5 um
=====================  ===============  =================  ===========

13.2 Macro rows
---------------

The floorplan is sketched below.

::

    north edge: n_* pins, in the pin channels only
   +------------------------------------------------------------+
   | pad row N: 16 pad macros, 8 face-to-face pairs             |
   |   [P|ch|P] [P|ch|P] ... pin channels 12.5 to 13.5 um wide  |
   +------------------------------------------------------------+
   | 8 um strip at half density                                 |
   |   tags (4 pairs)                  read-return buffer [B B] |
   | centre band (74 to 79 um): north I/O registers, lookup,    |
   | miss controller, ring, XORs, south I/O registers           |
   | west end: APB bridge, registers, BIST, clock, reset entry  |
   |                         write-data buffer [B B]            |
   | 8 um strip at half density                                 |
   +------------------------------------------------------------+
   | pad row S: 16 pad macros, 8 face-to-face pairs             |
   +------------------------------------------------------------+
    south edge: s_* pins, in the pin channels only

Pad macro m = {way, block, set[8]} is placed in the north row for set[8] = 0
and in the south row for set[8] = 1, with {way, block} running from west to
east. Each pad row is 16 x 16.72 = 267.5 um of macros, 7 gaps of 1 um between
back-to-back macros and 8 pin channels, which take the rest of the core width.
A pin channel is therefore (W - 267.5 - 7) / 8, rounded down to whole sites.
The two rows take 2 x (84 + 4) = 176 um of height, which leaves about 74 to 79
um for the centre band. The west macro of each pair is mirrored (MY), so both
macros of a pair have their pins on the shared channel.

Each pair faces a shared pin channel, which holds the wrappers' clock gates,
BIST multiplexers and comparators and the first level of both pad read trees.
Back-to-back macros of neighbouring pairs sit 1 um apart with overlapping
halos. The channel rows are shorter than the 14 um that the stock tap insertion
serves, so the floorplan script places a tap cell in every channel row segment.

The eight tag macros stand on the band's north edge from 0.22 of the core
width eastwards, as four face-to-face pairs of one way each. The two halves of
the read-return buffer stand near the north edge at 0.66 of the core width,
and those of the write-data buffer near the south edge at 0.54, each on the
way from its source to its outputs. The buffer macros are placed as follows,
with the global-route overflow that each rule removed (``runs/clock_route.rst``,
section 3):

* The two halves of a buffer stand 12.5 um apart, the width of a pad pin
  channel. At 8 um the gcells between their facing pins overflowed.
* Each buffer pair stands 12.5 um off its pad row's halo. A 2 um slit
  between the write-data buffer and the south row's halo overflowed at its
  corner.
* Both halves stand in R0, not face to face. In the run of 22:11 the mirrored
  half of each pair had all but a few of the 675 detailed-route violations
  at its M4 pins.

The R0 placement did not cure those violations. In the run of 22:15 all four
buffer macros had them (818 in all), because half the signal pins of the
``fakeregfile_128x64`` abstract lie within 36 nm of the end of an M4 supply
rail. The detailed route of the block is therefore not clean.

The band's buses turn into the pin channels along both edges of the band,
where global routing overflowed on M2 and M4. Global placement therefore holds
cells to half density in an 8 um strip above the south row and below the north
row. The strips are removed after global placement, because the tap cells
under them would fail the legality check.

The placement runs give the ring no region of its own and leave its units to
the global placer. At two units the loop has only two hops.

13.3 Pins
---------

The pin sides are given in the following table.

======  ==============================================  =====
Edge    Ports                                           Pins
======  ==============================================  =====
north   ``n_*``                                         314
south   ``s_*``                                         314
west    ``clk``, ``pclk``, resets, ``apb_*``, test      135
======  ==============================================  =====

A channel side has 54 request pins and 130 pins for each data channel. The
pad rows stand 1.1 um from the north and south edges, so no pin is placed
below a pad macro, where its wire would have to run along the edge to the
next pin channel. The north and south pins therefore stand only where the
pin channels (and the 1 um gaps between back-to-back macros) meet the edge,
and the pins of each edge may take any of them in any order. With 8 channels
of 12.5 um and 7 gaps of 1 um, 314 pins have 107 um, or one pin per 0.34 um,
about seven M5 tracks at the 48 nm pitch. North and south I/O wires cross the
pad rows on M5 and M7.

Both rules come from global-route overflow (``runs/clock_route.rst``, section
3). The jogs of pins placed below a pad macro overflowed the gcells along the
edge. An earlier placement with a span of the edge for each bus gave the
write data (about 130 pins) only two or three channels to cross its pad row,
and those channels overflowed.

13.4 M7 reservation
-------------------

One third of the M7 tracks is left to the channel's PHY buses that the top
runs over the block. M7 is vertical at a 64 nm pitch. The power grid script
divides the tracks across the die width by 3 and by the 16 pad macro columns,
rounds up, and reserves that many tracks as one full-height channel centred
over each column. In the placement run of 20:51 (2 units, die 376.8 um wide)
that gave 16 channels of 123 tracks (7.87 um), and in the run of 20:30 (5
units) the channels took 33.5% of the width. The block draws nothing on M7
inside them, power grid included, and the script stops if a grid shape enters
one. The abstract obstructs M7 everywhere else.

14 Power and layers
===================

Signal routing uses M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, M7
straps outside the reserved channels, and M8 and M9 straps that stand for the
top's grid. Sign-off feeds the grid at bump sites on M9, one VDD and one VSS
bump every 50 um, with the source points spread over each bump's footprint.

The SRAM power used for IR is the specification's, as given in the following
table. The macros' Liberty for power is a run-time copy of the kit's view
without its internal power tables, made by a committed script, so the SRAM
power is counted once.

======================  =================  ======  ========
Macro                   Figure             Active  mW
======================  =================  ======  ========
``fakeram_256x128``     3.5 mW per macro   4       14.0
``fakeram7_256x32``     1.2 mW per macro   8       9.6
``fakeregfile_128x64``  2 mW per port      8       16.0
total                                              39.6
======================  =================  ======  ========

Logic is estimated at 50 mW at full traffic, most of it in the ring. The centre
band then carries about 70 mW on 377 x 76 um (0.029 mm2), or 2.4 W/mm2. M8
runs horizontally, so a second set of M8 straps between the pad rows halves
the M8 pitch over the band. M9 stays at one 20 um pitch everywhere, because a
vertical strap crosses both pad rows and cannot be made denser over the band
alone. The M6 straps are doubled over the band as well, because the band's
lateral current runs mostly on M6. Sign-off power of run 17 read 77.6 mW at
the workload, of which 45.4 mW in the SRAMs, and a static drop of 2.03% on
VDD and 1.88% on VSS, fed at the bump sites (IME Inline Memory Encryption:
Integration, section 5).

An active pad macro draws 3.5 mW on 1,404 um2, or 2.5 W/mm2, which is as dense
as the band. BIST and the forced clear keep the same four macros active for a
pass of 2,560 cycles (1.8 us), so the load is steady and local. The sign-off
limits spread the pad power over all 32 macros, which would hide that drop, so
the pad-row grid is sized by a static IR run for each BIST group with 3.5 mW on
each of its four macros and the other pads at their Liberty power
(``make ir-bist``), together with the four pad macros that give the worst drop
on each rail, which functional traffic can make active. On the layout of run
23 every group stayed within the limit. The worst BIST pass read 2.04% on VDD
(pass 4), and the worst group of any four pad macros 2.05% on VDD and 1.86%
on VSS (IME Inline Memory Encryption: Integration, section 5.3).

15 Verification
===============

15.1 Testbench runs
-------------------

The testbench is self-checking and is written from the interface document,
independently of the RTL, with an AES model of its own. It compares the
ports with a reference model and runs in the sign-off bench check. Its runs are
listed in the following table.

============================  ============================================================================
Run                           Content
============================  ============================================================================
``test=workload``             sustained hit streams in both directions, a mixed hit stream to one set,
                              then miss streams from an idle ring. Prints ``write_hit_bytes_per_cycle``,
                              ``read_hit_bytes_per_cycle`` and ``miss_pad_blocks_per_cycle``, and gives
                              the activity for power.
``test=latency``              directed write and read hits, a read and a write-back of one set one cycle
                              apart with the read hitting and missing, collisions of the streams on
                              one pad macro, and write hits in every way of sets in both halves of the
                              set range after their fills. In 64 sets whose four lines were filled and
                              one of them read again, a fifth line must evict the line that the
                              pseudo-LRU tree points at. Lone writes then find the three other lines
                              resident (within the write hit bound) and the victim missing (its first
                              beat more than 10 cycles after the request, the ring time of one pad
                              block). Prints ``write_hit_latency_cycles`` (worst)
                              and ``read_hit_latency_cycles``. Then judges write and read hits accepted
                              1 to 40 cycles behind a read miss, and 1 to 60 behind two back-to-back
                              read misses of other sets, and prints the worst write hit among them as
                              ``write_hit_latency_behind_miss_cycles``. Behind a write miss the read
                              hits are judged for latency. A write hit there waits for the miss's
                              beats (interface, section 2.4) and has no latency bound, so its data
                              and the order of the eight beats on ``s_wdata`` are judged instead.
``test=ordering``             back-to-back requests to one line and one set in both orders, eviction
                              followed by the victim's write-back and read, all ways pinned, a fill
                              completing against a lookup, one miss followed by two hits, a read miss
                              held in every position of the south request queue while older fills
                              complete, and the models' counterexamples: a second read of a line 1
                              to 8 cycles behind its miss, and a write or read of an evicted line 1
                              to 8 cycles behind the read that evicts it. Lone writes, judged as in
                              ``test=latency``, show that the fifth line of a fresh set evicts the
                              first (in a set of its own with the same history), and that after each
                              such case the evicted line, on its return, has evicted the second line
                              and the other three lines are resident. Then ``s_wdata_ready`` is
                              held low for 200 and 400 cycles behind a write hit, with four read
                              misses sent, and all four must return north during the hold (10.3).
                              A miss stream follows, judged against the miss pad rate and printed as
                              ``miss_pad_blocks_per_cycle_after_write_hold``. Last, a controller
                              that takes a write's beats only after its request, and takes no
                              request while a read that it has taken is still owed north, meets a
                              read miss whose victim way holds a line with two write hits behind
                              the miss. Release 1.0 hangs there.
``test=rdata_stall``          ``n_rdata_ready`` dropped in every beat position, with pads resident and
                              not, and held low while 32 reads fill the read-return buffer, with a
                              second read of a missing line waiting behind them and released after
                              holds that span the first read's fill (``doc/models.rst``, section
                              4.1). Then ``s_wdata_ready`` is held low for 400 cycles behind eight
                              write hits of one line, with 20 read misses sent 20 cycles in. At
                              least 15 must return during the hold, at 0.195 pad blocks a cycle or
                              more, printed as ``miss_pad_blocks_per_cycle_during_write_hold``.
``test=rotate``               key rotation under traffic, a region remap with a read and then a write of
                              one line, and an enable change under traffic, then the cases of
                              ``test=region_attr_tear``
``test=core_reset``           ``rst_n`` alone in mid-traffic at its minimum length, in every ``clk``
                              cycle of an APB write and read, and an access in the first cycle after
``test=apb_reset``            ``presetn`` alone in mid-transfer at its minimum length, and an access in
                              the first cycle after
``test=bist``                 BIST over all 44 macros with injected macro faults, checking each result.
                              Prints ``bist_cycles``.
``test=bist_entry``           BIST requested with a line waiting for its request, with a line partly
                              sent, and with a read ahead of a buffered write, then the cases of
                              ``test=bist_drain_data``
``test=test_mode``            test-mode entry in mid-traffic with a known key, checking that every key,
                              round-key and pad register and every pad and buffer macro word is cleared,
                              then traffic in test mode with ``scan_en`` low after the clear
``test=random``               random traffic, regions and key changes against the reference model, then
                              the cases of ``test=bist_drain_request``
``test=resets_together``      both resets at their minimum lengths from a random start state, in each
                              cycle of a transfer between the clocks
``test=bist_drain_data``      the four beats of a new write line offered ahead of its request at each
                              edge around the start of the drain, after a write of ``BIST_SELECT`` and
                              after a key rotation during which it was written. The drain must end
                              with the line sent south, then BIST runs.
``test=bist_drain_request``   one read or write request, hit or miss, with its beats with or after it,
                              offered at each edge around the close of the request port. It must
                              complete before BIST starts, with ``s_rdata_ready`` high while its read
                              beats are owed and ``STATUS.IDLE`` 1 at the start.
``test=region_attr_tear``     ``REGION_ATTR0`` rewritten between values that differ in EN and SLOT under
                              reads and writes of its pages, then ``CTRL.ENABLE``, ``REGION_BASE0``
                              and ``REGION_LIMIT0`` in turn. Each line must use the old or the new
                              value, judged from the pad seen at the ports.
============================  ============================================================================

The sign-off bench takes at most 12 runs and 400,000 cycles a run, so the
last three cases run inside the runs named above, and each can also be run
alone by its name. A bench of its own, ``tb/ime_reset_skew_tb.sv`` (``make
reset-skew-bench``), drives each reset alone across every ``clk`` cycle of an
APB transfer and models a reset that asserts between edges reaching the
bridge's flops and the register block at different edges. Every transfer
must complete within 8 ``pclk`` cycles, and a cut register write must land
whole or not at all. It reaches inside the design, so it runs on the RTL only
and outside the sign-off bench. ``make bench-before-repairs`` runs the three
cases and that bench on the RTL of release 2.0, where each fails with the
check line of its rule.

15.2 Results
------------

The sign-off bench check of run 26 (``make signoff`` of release 1.0 from a
clean checkout) passed all twelve testbench runs on the RTL, and the
gate-level check passed them on both netlists (24 of 24). After the release
the ordering, latency and rdata_stall runs gained the drain stall, the write
hits behind a write miss and the full read-return buffer of 15.1. Run 27
(bench, coverage, gate-level and mutant checks at that bench, on the netlists
of run 26) passed them, again 24 of 24 at gate level, and run 28 passed the
victim checks of the eviction tests that followed. The figures printed are
given in the following table, from run 26 unless marked.

====================================  ==========  ============
Figure                                Measured    Target
====================================  ==========  ============
write hit throughput                  16 B/cycle  16 B/cycle
read hit throughput                   16 B/cycle  16 B/cycle
write hit latency (worst)             6 cycles    6 or fewer
write hit latency behind misses       6 cycles    6 or fewer
read hit latency                      3 cycles    3 or fewer
miss pad rate                         0.201       0.2 at 2 units
miss pad rate after drain stalls      0.201 (27)  0.2 at 2 units
``BIST_CYCLES``                       20,484      under 40,000
====================================  ==========  ============

The bench of release 1.1 (the patched copy of 15.1) passed all twelve runs
on the patched RTL in run 31, and on both netlists at gate level (24 of 24),
with the figures above unchanged. It printed 0.200 pad blocks a cycle
during the 400-cycle write hold of ``test=rdata_stall`` and 0.202 after the
write holds of ``test=ordering``. On the RTL of release 1.0 those two runs
fail (``make eco-bench-release``). Coverage and mutants of release 1.1 are
those of run 26: 99.2% of lines and 98.8% of branches, 29 of 30 mutants and
20 of 20 in control, with the same survivor. The branch of a round unit that
keeps a finished block in the ring is no longer reached from the ports; the
unit bench of the pad generator (``make pad-gen-bench``) reaches it, with 23
blocks seen to go round the ring in 7,024 checked blocks, and fails on a copy
that drops such a block (``make pad-gen-bench-bad``).

The check of 20:29 on 2026-12-25, at five units, passed the same runs with a
miss pad rate of 0.499 against 0.5.

The mutant checks of runs 26 and 27 each caught 29 of 30 mutants over all
modules and 20 of 20 in the control logic, both above the check's limits. The survivor
holds the test enable of the write clock gate of write-data buffer macro 0
at 0. That gate's enable is the macro's write enable, so the mutant only
removes clock edges at which the write enable is low, which the macro
ignores, and no flop is clocked by that gate. No port or register can
differ, and the scan and four-state simulations do not see it either. An
earlier draw also left a mutant that held the write-stream select of pad
macro 4 at 1. It adds reads of that macro that no register takes, since the
macro's output is taken only in the cycle after a real selection.

A write hit accepted 1 to 40 cycles behind a read miss took 7 cycles up to
commit 8fcfdf8, at the distances where its lookup fell on the miss's victim
tag write or its fill's tag write. Tag writes are now announced ahead and
refuse the request port instead (5.2), and the probe is judged against the
6-cycle bound.

The coverage check of run 26 passed, with 99.2% of lines and 98.8% of
branches covered, and that of run 27 with 99.2% and 99.0%.

The bench of release 2.2, the bench copy with the cases of the repairs, passed
its twelve runs on the repaired RTL in run 72, and on both netlists at gate
level (24 of 24), with the figures of the table above unchanged. Coverage was
99.2% of lines and 98.8% of branches. The mutant check caught 28 of 30
mutants and 19 of 20 in control. Besides the clock gate's test enable above,
one survivor holds the first flop of the south port gates' reset synchronizer
at 1. The gates then release one edge earlier after ``rst_n``, while every
ready and valid behind them is still a flop held at 0 by the clocked core
reset, so no port differs. The other holds the write-stream select of pad
macro 4 at 1, the mutant of the earlier draw above.

15.3 Other checks
-----------------

The other checks are listed in the following table, with their state at the
time of writing.

=================================================  ==============================================
Check                                              State
=================================================  ==============================================
Murphi models (``make model``)                     run, no error (``doc/models.rst``)
Python reference model against FIPS-197 vectors    run, 27 of 27 pass (``doc/models.rst``)
four-state simulation, no unknown control output   run, passed (``make x-check``, in CI)
scan shift simulation through every chain          run, passed (``make scan-sim``, in CI)
equivalence of the routed netlist to the RTL       run, passed (``make eqcheck``, in CI)
placed timing, all three modes                     run, recorded in ``runs/``
route gate, func and shift                         run 26, no marker, all slack met
clock tree limits (section 12.4)                   run 26, passed (``make check-clock``)
floorplan and scan targets on the final layout     run 26, passed (``make check-final``)
whole sign-off with ``signoff``, all three modes   run 26, SIGNOFF PASS with the release bars (``make signoff``)
sign-off timing, electrical, power and static IR   run 26, passed, fed at the bump sites
static IR per pad macro group (section 14)         run 26, passed, worst 2.05% (``make ir-bist``)
cells with a fast arc for every slow arc           run 26, passed (``make check-fast-arcs``)
scan inputs reach only disabled SI pins            run 26, passed (``make check-scan-inputs``)
release 1.1: frozen layout, own checks             run 32, passed (``make signoff``)
release 1.1: equivalence to the patched RTL        run 32, passed (``make eco-eqcheck``, in CI)
pad generator unit bench and its bad copy          run 32, passed (``make pad-gen-bench``, in CI)
=================================================  ==============================================

The scan shift simulation flushes all 24 chains of the placed netlist (13,028
flops in 1,254 shift cycles), checks them against the committed scan description, finds no key or round-key word on ``scan_out``
and every cleared register at 0. It failed on a copy with one
broken chain and a cut-short entry (``make scan-sim-bad``). The four-state
check found no unknown control output in 3,493 samples over four resets, and
failed on a copy with an unknown ready output (``make x-check-bad``).

The final netlist contains RVT XOR2 and XNOR2 cells (672 in run 26), and
``make check-fast-arcs`` found that the fast view of every cell type in it
has each arc of its slow view, so hold at FF is timed on every arc. It
failed on a copy of the fast RVT library without the A to Y arcs of
``XOR2xp5_ASAP7_75t_R`` (``make check-fast-arcs-bad``).

The project writes no check of its own for what ``signoff`` covers. Results
are recorded in ``runs/``.

16 Derivative with five round units
===================================

16.1 Sources
------------

Release 1.1 runs the ring at two round units, because two units bring the
synthesized total nearest the planned 80,000 cells, and a miss then gets 0.2
pad blocks a cycle. The derivative ``ime5`` is the same block at the planned
five units, which gives one pad block every two cycles. Its ports, pin
sides, clocks, modes, memories, port budgets and targets are those of
release 1.1. Its RTL is a copy of ``rtl/``, repairs included, in which the
default of ``ROUND_UNITS`` in ``rtl/ime.sv`` is 5 (``make ime5-sources``).
It is tested with the two-unit block's bench, the copy of ``tb/`` with both
of its patches (``eco/tb.patch`` and ``tb/repairs.patch``).

16.2 Size and outline
---------------------

The first synthesis of the copy (run 33) gave 109,354 cells, of which 61,940
are in the pad generator, 13,845 flops and 11,842.2 um2 of cells. By the rule
of 13.1 this gives the outline in the following table.

=====================  ========================  ============
Outline                Width x height (um)       Area (um2)
=====================  ========================  ============
core                   383.130 x 255.420         97,859.1
die                    385.290 x 257.580         99,243.0
=====================  ========================  ============

The floorplan script reports 62.0% for the netlist in it. The settings file
``flow/ime5.tcl`` holds the outline and the other settings of the
derivative, and the release's stage scripts take them in place of their own.

16.3 Floorplan and pins
-----------------------

The derivative replaces release 1.1 beside the same controller and under the
same PHY buses of the top, so its pins and M7 channels stay where release
1.1 has them. The pad row keeps release 1.1's width of 375.030 um, so the 32
pad macros, the 8 pin channels of 12.528 um and the gaps between
back-to-back macros keep their x positions, and the extra 8.1 um of core
width lies east of the row. The tag and buffer macros keep their positions
in the same frame. The centre band grows by the 5.4 um of extra height, from
77.8 to 83.2 um (87.080 to 170.260 um).

Every pin takes its layer, size and position from release 1.1's pin
placement. North pins move up with the taller edge, and the west pins keep
their heights, which lie in the band of both outlines. The M7 channels stay
centred over the pad macro columns, so each keeps its centre to half a track
and grows from 123 to 126 tracks (8.064 um). They then hold 2,016 of the
die's 6,020 M7 tracks (33.5%). The M8 and M9 straps keep release 1.1's
pitch and positions, because they stand for the top's grid.

``make ime5-check-dropin`` compares the final layout with release 1.1's:
every pin, pad macro, M7 channel and M8 and M9 strap. It failed on copies
with one south pin and one M7 channel moved by one track.

16.4 Ring
---------

At five units the ring takes 57% of the cells. The placer is given no region
for it, and it places the five units interleaved, bit slice by bit slice, in
one block of about 115 by 80 um at the west end of the band, next to the key
registers (``doc/ime5_ring.png``, ``make doc/ime5_ring.png``). Every hop, the
return from unit 4 to unit 0 included, then runs between neighbouring slices.
The worst slack of each hop at placement is given in the following table
(``make ime5-ring-hops``, run 39, ideal clocks).

=============  =========
Hop            Slack
=============  =========
unit 0 to 1    +17.2 ps
unit 1 to 2    +19.7 ps
unit 2 to 3    +22.1 ps
unit 3 to 4    +29.6 ps
unit 4 to 0    +27.9 ps
=============  =========

No hop is much slower than the others, so the placer is not guided.

16.5 Power grid and threshold voltages
--------------------------------------

The logic of the band draws more current at five units, so the grid gets a
second set of M5 and M7 straps midway between the first. Both layers run
north to south, so the sets cross the pad rows too, where the macros leave
M5 and M7 free. The M7 straps stay out of the reserved channels. M8 and M9
are those of release 1.1.

The repairs after the clock tree took SLVT cells on paths with ample slack,
and the first layouts ended at 29.5% SLVT cells against the limit of 28%.
The global-route stage of the derivative therefore swaps SLVT cells back to
LVT, most setup slack first and none under 60 ps, until 25% of the cells
are SLVT (``runs/ime5_derivative.rst``, section 4). The ECO stage's repair
may take back a few.

16.6 Results
------------

The bench of release 1.1 passed all twelve runs on the five-unit RTL (run
34), with the figures of the release but for the miss pad rates, which are
0.499 in the workload, 0.498 after the write holds and 0.503 during one,
against 0.5 to two decimals. The unit bench of the pad generator passes at
five units (``make ime5-pad-gen-bench``). With the fill port ready one cycle
in five or ten it showed finished blocks waiting up to 2,004 cycles, which
no top-level traffic can cause, because the write stream never holds the
fill port two cycles running. The ring monitor of ``make ime5-ring-check``
saw a worst wait of one cycle against its bound of 43, and at most 32
outstanding reads, in all twelve runs. Coverage was 99.4% of lines and
99.0% of branches, and the mutant check caught 28 of 30 and 20 of 20 in
control (run 38). The new survivor takes one fill completion for another in
one south queue entry. At five units the held read of ``test=ordering``
leaves on the edge of its own completion, where the head check marks it
correctly, so ``make ime5-extra-bench`` sweeps a held read through all eight
queue entries and catches it.

The first whole sign-off (run 40) passed every check but one electrical
item, an input port without a buffer, which the ECO stage now mends (run
41). The sign-off of release 2.0 (run 44) rebuilt that layout from a clean
checkout and passed with the release bars, beside release 1.1. Its main
figures are given in the README and in ``runs/ime5_derivative.rst``.

17 Revision 2.1 of ime5: clock gating and spare cells
======================================================

Revision 2.1 lays ``ime5``'s base layers anew at lower power and places
spare cells, so that a later fix can be made in metal alone. Its RTL,
ports, pins, outline, pad macro and M7 channel positions, modes, workload
and targets are those of release 2.0. The changes lie in synthesis, the
scan stitch, the clock tree, the ECO stage and the scan swap stage.

17.1 Power of release 2.0
-------------------------

Release 2.0 drew 85.70 mW at the sustained workload (run 44, equal to run
42). Its power by component and by unit is given in the following tables,
which ``make power-table`` writes from the sign-off folder.

.. include:: tables/ime5/power_2_0.rst

The SRAM macros take 45.52 mW, of which the limits fix 39.60 mW and the
kit's leakage and output switching add 5.92 mW, so the standard cells' 40.19
mW are what the design can change. Registers draw 20.78 mW, nearly all of it
internal power at their clock pins, because only 2,816 of the 13,845 flops
sit behind a clock gate (the pseudo-LRU groups and the read skid entries)
and the others are clocked in every cycle and hold their value through a
multiplexer. The clock tree draws another 9.22 mW. The goal of revision 2.1
is a tenth less for the standard cells at the same workload, corner,
activity and macro figures: 36.17 mW, or ``power_mw`` of at most 81.6 mW
(``signoff/ime5.toml``).

17.2 Clock gating
-----------------

The gates are inferred by synthesis on the kit's ``ICGx2_ASAP7_75t_L``
(``tools/synth_gating.tcl``). Synthesis builds each gate's enable from every
condition that writes a register behind it, so second writers, the core
reset, the key clear, the forced clear and the BIST passes open the gate by
construction, and the RTL stays that of release 2.0. A bank of fewer than 8
bits keeps its multiplexer, and one gate drives at most 32 flops, the load
of a leaf buffer of the tree. The banks in the following table keep their
multiplexers too.

===========================================  ==========================================
Banks without a gate                         Reason
===========================================  ==========================================
request entries, south request register,     loaded from a port. The gate's enable
write data stages, north read data, tracker  setup (64 to 71 ps at SS) and its earlier
entries, APB holding registers               clock cost more than the multiplexer
                                             gives back on the port paths.
BIST fail flags and addresses of every SRAM  loaded from the SRAM's read data in the
wrapper, pad response registers              cycle of the read (run 47: -34.4 ps at a
                                             fail flag's gate enable)
round unit state and key                     no enable (17.3)
===========================================  ==========================================

Synthesis inferred 289 gates on 6,401 flops (run 49), so with the RTL's own
gates 9,217 of the 13,845 flops (66.6%) are gated. The banks behind the
inferred gates are listed with the registers their enables come from in the
following table (``make ime5-clock-gate-table``).

.. include:: tables/ime5/clock_gates.rst

The gates leave synthesis with their test enable tied low. The scan stitch
joins it to the RTL's qualified scan enable, so every gate is open during
shift, and the forced clear of 9.2 reaches every gated register. Within each
strip the stitch keeps the flops behind one gate together, at the mean
height of the group, so that neighbours on a chain share a branch of the
tree. That took the scan inputs that miss hold before repair at the fast
corner from 502 (stitched by location alone, run 46) to 79 (run 47).

17.3 Round units
----------------

The round units' state and key registers load in every cycle: a unit that
holds no block loads zero, so that a unit that has emptied holds no key
material. Their registers have no enable for synthesis to infer, and a gate
would need an RTL change whose terms the ports cannot observe, since a stale
state in an empty unit never reaches an output. The units stay ungated in
revision 2.1. They draw 7.83 mW, of which 3.09 mW are their registers (run
47), and each unit holds a block about 30% of the cycles of the workload.

17.4 Clock tree
---------------

A bank behind an inferred gate can span 100 um, and the tree builder then
builds a tree behind the gate and balances the rest of the tree against it.
In run 48 that gave 1,579 tree buffers and a largest insertion of 440.1 ps
at the tree stage. The builder now copies each inferred gate next to the
clusters of its bank (641 copies), which gives 883 buffers against release
2.0's 863 and an insertion of 396.4 ps at the tree stage. The copies share
their original's enable and test enable.

After routing, the register clocks of the gated tree spread over 46.5 ps at
the slow corner where the tree stage's estimate showed 16 ps, with an
error of about 10 ps per branch, and three SRAM clocks strayed up to 25.4
ps from their 40 ps offset. The ECO stage therefore balances the routed
tree: a leaf whose registers come too early gets a slower threshold voltage
or a smaller cell, one that comes too late a faster one, and the step passes
to the leaf's parent where the leaf has none left. The wires stay as routed
where the footprint stays, and each round is timed again on the extracted
wires. The gates of the SRAMs get the same steps against the offset.

The repair and the routes that follow the balance move the register clocks
again, and after that first pass alone they spread over 41.5 ps (run 49).
The ECO stage therefore balances once more on the final routes, with
threshold steps only, and then repairs setup by threshold swaps only, so
that neither changes a footprint or a wire. A cell to which the repair gave
another drive strength of the same width gets its old strength back, since
that strength's pins lie elsewhere under the routed wires. With both passes
the register skew is 32.2 ps, the largest insertion 391.6 ps and the SRAM
offsets within 16.3 ps of 40 ps (run 58). The largest insertion is reported at every tree
run, and ``make ime5-check-clock`` judges the final layout against 12.4.

17.5 Spare cells
----------------

Spare cells are placed in clusters of 18 cells on a grid over the core, by
the scan swap stage after the swap, so that their flops stay plain flops on
no scan chain (``flow/spare_cells.tcl``, settings in ``flow/ime5.tcl``). A
cluster holds the cells in the following table.

==========================================  =====
Cells of a cluster (LVT)                    Count
==========================================  =====
INVx2, INVx4                                2
NAND2x1, NAND2x2, NOR2x1, NOR2x2            4
AOI21x1, AOI22x1, OAI21x1, OAI22x1          4
XOR2x1, AO22x1 (the kit has no 2:1 mux)     2
BUFx2, BUFx4                                2
DFFHQNx1                                    2
TIEHIx1, TIELOx1                            2
==========================================  =====

The first input of each gate is tied low and the others to the level that
passes it, so each spare is an inverter or a buffer of its first input until
a fix rewires it. The flops' clock and data inputs are tied low, and every
output is open. The cells are placed fixed, are marked so that no repair
touches them, and are on no clock tree. On a 40 um grid only 25 of the 60
points lie outside the macros and their halos, which gives 0.36% of the
cells, so the grid pitch is 22.5 by 23.2 um: 77 clusters and 1,386 cells,
1.1% of the cells, over the band, the pin channels and the east end. A grid
point in a macro or its halo gets no cluster. The generated table
``doc/tables/ime5/spare_cells.txt`` lists each cell with its type and
location (``make ime5-spare-cell-table``).

17.6 Results
------------

The layout of run 58, built from a clean checkout, and its whole sign-off
with the release bars in run 59 ended in SIGNOFF PASS (29 checks passed,
goals 11 of 11), and its power by component and by unit is given in the
following tables.

.. include:: tables/ime5/power_2_1.rst

The standard cells draw 31.21 mW against 40.19 mW, 22.3% less, so the total
is 76.75 mW against the goal of 81.6 mW. The registers account for most of
the gain (20.78 to 10.12 mW). The clock network draws 2.40 mW more than in
release 2.0, because the tree now reaches 641 gate copies across the banks
and the balance steps of 17.4 added delay cells, so gating the banks at
their leaves pays for the tree as well. The round units, which stay
ungated, are now the largest single row (7.64 mW). The figures of release
2.0 and revision 2.1 are set side by side in the following table.

===================================  ====================  =====================
Figure                               Release 2.0 (run 42)  Revision 2.1 (run 59)
===================================  ====================  =====================
power at the workload, TT            85.70 mW              76.75 mW
of which standard cells              40.19 mW              31.21 mW
synthesized cells                    109,354               104,703
placed cells                         128,767               125,924
flops behind a clock gate            2,816                 9,217
setup slack, SS, func and bist       +16.8 ps              +16.7 ps
setup slack, SS, shift               +198.3 ps             +247.5 ps
hold slack, FF                       +7.2 ps               +8.0 ps
static IR drop, VDD and VSS          1.40%, 1.32%          1.10%, 1.08%
SLVT share                           25.0%                 24.8%
largest clk insertion, SS            394.9 ps              391.6 ps
clk register skew, SS (limit 40 ps)  20.7 ps               32.2 ps
SRAM offset, furthest from 40 ps     11.7 ps               16.3 ps
buffers on scan paths                3,359                 2,377
ring hops, routed                    not run               +21.3 to +28.7 ps
===================================  ====================  =====================

Every target of release 2.0 holds. The setup slack in func and bist is 0.1
ps below release 2.0's, on a pad store path that launches from a late leaf
of the balanced tree. The power figures rest on the SRAM views and the fixed
SRAM figures, as in release 2.0, and are estimates.
