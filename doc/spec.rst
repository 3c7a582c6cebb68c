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
miss pad rate                        ROUND_UNITS/10 blocks per cycle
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

The units and their planned sizes are given in the following table. The cell
and flop counts are estimates from the design review until synthesis counts
them.

=============================  =====================================================  ==============  ==============
Unit                           Function                                               Cells (est.)    Flops (est.)
=============================  =====================================================  ==============  ==============
``ime_pad_gen``                job queue, counter blocks, round-unit ring, fill FIFO  58,000          1,900
``ime_lookup``                 region match, tag compare, pseudo-LRU, victim, stall   6,000           1,800
``ime_miss_ctrl``              miss table (8 lines), pad jobs, fill completion        3,000           600
``ime_pad_store``              32 pad macro wrappers, port arbitration, read trees    12,000          400
``ime_tag_store``              8 tag macro wrappers, reset and flush walker           1,200           150
``ime_write_path``             write queue, write-data buffer, XOR                    2,500           900
``ime_read_path``              read tracker, prefetch buffer, read-return buffer      4,500           1,900
``ime_regs``, bridge           key slots, region table, control, APB crossing         2,000           1,900
``ime_mbist``                  three BIST controllers                                 1,500           700
total                                                                                 about 91,000    about 10,200
=============================  =====================================================  ==============  ==============

One round unit is about 11,500 cells, and ``ROUND_UNITS`` (2 to 5) is the
sizing parameter. It is set after the first whole synthesis to the value whose
total lies nearest 80,000 cells. With the estimates above that is 4 units
(about 79,500 cells), which gives 0.4 pad blocks per cycle on misses. The refill
share of the clock is 0.24 G blocks per second, or 0.17 blocks per cycle, so
every size in the range covers it.

The counts from synthesis are recorded in the following table, with the run
that made them.

=============================  ==============  ==============  ==================
Unit                           Cells           Flops           Run
=============================  ==============  ==============  ==================
``ime_pad_gen``                not yet run     not yet run
``ime_lookup``                 not yet run     not yet run
``ime_miss_ctrl``              not yet run     not yet run
``ime_pad_store``              not yet run     not yet run
``ime_tag_store``              not yet run     not yet run
``ime_write_path``             not yet run     not yet run
``ime_read_path``              not yet run     not yet run
``ime_regs``, bridge           not yet run     not yet run
``ime_mbist``                  not yet run     not yet run
total, and ``ROUND_UNITS``     not yet run     not yet run
=============================  ==============  ==============  ==================

4 Pad generator
===============

The pad generator takes one job per missing line and returns the line's four
pad blocks. For block b of the line at address A under slot k it builds the
counter block {N[k], 28'b0, A[39:6], b} and encrypts it with K[k].

One round unit is one pipeline stage. It holds a 128-bit state, the 128-bit
round key, a round count and a job tag, and computes SubBytes, ShiftRows,
MixColumns and AddRoundKey together with the next round key. The last unit
feeds the first, so the ring holds ``ROUND_UNITS`` blocks and a 256-bit state
and key bus closes the loop. Every unit has an entry multiplexer, a final-round
path without MixColumns and an exit tap.

A block enters, with the initial AddRoundKey applied, at any unit whose
incoming slot is free, and leaves after its tenth round. At most one block
enters and one leaves per cycle. A block holds its slot for exactly ten cycles,
and a freed slot is refilled at the next unit, so the ring completes
``ROUND_UNITS`` blocks every ten cycles at any size. The entry multiplexer
selects between two registered values and adds one gate level to the loop.

Finished blocks go to a four-entry fill FIFO, because an idle ring filled by
two misses emits its blocks in consecutive cycles. The FIFO writes a block into
its pad macro in any cycle in which that macro is free, so it drains at up to
one block per cycle against an average inflow of at most 0.5.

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
equal tag and the slot that the region table gives at this lookup. A request
keeps that slot, or its plaintext decision, until its last beat has left.

A line is pinned while an outstanding read, a queued write or a pending fill
refers to it. On a miss the victim is the pseudo-LRU choice among the unpinned
ways, and the miss waits at the lookup while all four ways are pinned. The
victim's tag entry is written invalid when its way is allocated, so no lookup
can hit the old line while the new pads are written.

A request whose set equals that of an older request still in the lookup
pipeline waits until the older one has updated the tags, the miss table, the
pins and the pseudo-LRU. Every lookup therefore sees the effect of all older
requests.

A fill can also complete while a lookup is in the pipeline. A lookup that has
matched a miss-table entry, and whose entry completes before the lookup updates
the tables, becomes a hit in that entry's way. It neither joins the released
entry nor allocates a second way for the line. This rule is part of the
lookup pipeline model.

6 Miss controller
=================

The miss table has eight entries, each for one line under one slot. It matches
on line and slot together, so a second miss to a line under the same slot joins
the first entry, and a miss under another slot is a separate line.

On a read miss the request goes south as soon as a way is allocated, and the
pads are generated while DRAM is read. On a write miss the data waits in the
write-data buffer until the pads exist. The tag entry is written valid after
the fourth pad block has been written, and the miss-table entry is released at
the same time.

The protocol of lookup, allocation, pinning, fill, eviction, rotation flush and
in-order data is checked by a Murphi model of its messages. A second model
follows the lookup pipeline cycle by cycle with its tables, the set-conflict
stall and the fill forwarding of 5.2. Both are described, with what they leave
out, in the model description (``doc/models.rst``).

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
invalidate the slot's tags before it reports completion. The region table has
eight entries with base and limit at 4 KB granularity, a slot and an enable.
The register map and the rotation and region rules are in the interface
document, sections 4 and 5.

8 Resets
========

``rst_n`` is the reset of the channel and is asserted together with the resets
of the fabric port and the controller. It asserts asynchronously and is
released through a two-flop synchronizer, whose output is the synchronous core
reset of every other flop. Only the synchronizers use an asynchronous reset,
because the kit's scan flops have none. Every ready and valid output of the
channel ports is gated by the synchronizer output after the last flop, so the
ports close at once when ``rst_n`` falls. After the release the tag walker
writes every tag entry invalid in 256 cycles before the ports open.

``presetn`` is synchronized into both domains and resets both halves of the APB
bridge, never the core registers. The core half answers every transfer with
``apb_pslverr`` and no effect while the core is in reset.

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

The block has full scan in 24 chains of at most 600 flops. With about 10,200
flops a chain holds about 425, which leaves room for the flops that timing
repair and the ring may add. Scan flops are swapped in after the floorplan, and
the chains are stitched by location after global placement. The ``pclk`` flops
form a chain of their own, so no chain mixes clocks. ``scan_out`` is gated by
``test_mode`` and is constant in functional mode.

9.2 Forced clear
----------------

Key material, pads and plaintext must never leave on a chain. When
``test_mode`` rises, the forced clear zeroes every key, nonce, staging,
round-key, state and pad register, and overwrites every word of the 32 pad
macros and of both buffer stores. The macros are written four pad macros at a
time, as in a BIST pass, so the pads take 8 x 256 = 2,048 cycles and the
buffers fit into the first pass. The tester allows 2,200 cycles. The scan
enable seen by flops and clock gates is ``scan_en`` AND ``test_mode`` AND a
clear-done flag that the clear sets at its end. That flag and its counter are
the only non-scan flops besides the two reset synchronizers, whose
asynchronous-reset flops have no scan version in the kit. The tag macros hold
only addresses and are not cleared. The tester's sequence is given in the
interface document, section 8.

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
tags       8                256     2,560            with pad pass 1
buffers    4                128     1,280            with pad pass 1
total                               about 21,000
=========  ===============  ======  ===============  ===============

BIST entry first drains the traffic, by the rule in the interface document
(section 5.2), and BIST starts only when every buffer and table is empty.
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

Pads are not read from the macros when data arrives. A prefetcher reads the pad
blocks of outstanding reads into an eight-block prefetch buffer (two lines) in
flops. It works strictly in read order and stops at the first read whose pads
are not yet resident. Prefetching a younger read first could fill the buffer
with lines that must wait for the older one, which then could never get its
pads.

Every arriving beat is written into the read-return buffer entry that its read
reserved, so ``s_rdata_ready`` stays high. The path above is a bypass of that
buffer, taken when the beat's pad is in the prefetch buffer, no older beat
waits and the two-entry output skid has room. Otherwise beats leave from the
buffer in order.

10.3 Pad macro arbitration
--------------------------

The pad macros have three ports with fixed priority: the write stream, then
fills, then the prefetcher. A line's four blocks lie in four different macros
and the write stream uses one macro per cycle, so fills and the prefetcher find
a free macro among their candidates. The write stream is never delayed, and the
write hit latency holds under any traffic.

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
ring                         entry mux, S-box, MixColumns, AddRoundKey,      540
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

One round unit is synthesized alone at the slow corner before the whole design,
to show that a round fits the stage within the SLVT share. SLVT cells are used
only where slack needs them.

12 Clocking
===========

12.1 Clocks and modes
---------------------

The block has two clocks, ``clk`` and ``pclk``, asynchronous to each other.
Each timing mode has its own constraint set, as given in the following table.

=========  ===========  ===========  ==================================================
Mode       ``clk``      ``pclk``     Case analysis
=========  ===========  ===========  ==================================================
``func``   0.694 ns     10 ns        ``test_mode`` 0, ``scan_en`` 0, BIST select 0
``shift``  10 ns        10 ns        ``test_mode`` 1, ``scan_en`` 1
``bist``   0.694 ns     10 ns        ``test_mode`` 0, ``scan_en`` 0, BIST select 1
=========  ===========  ===========  ==================================================

The BIST select is the ``BIST_CTRL.BIST_SELECT`` register bit, so the case
analysis names the output pin of that register. The ``clk`` to ``pclk``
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

13 Floorplan
============

13.1 Outline
------------

The core outline is (synthesized cell area + macro area) / 0.62, at 1.5:1, and
is fixed at RTL freeze. The macro areas are given in the following table, from
the kit's abstracts.

======================  ==============  =====  ===============
Macro                   Size (um)       Count  Area (um2)
======================  ==============  =====  ===============
``fakeram_256x128``     16.72 x 84.0    32     44,944
``fakeram7_256x32``     8.36 x 42.0     8      2,809
``fakeregfile_128x64``  8.36 x 33.6     4      1,124
total                                          48,876
======================  ==============  =====  ===============

The planned outline is 377 x 252 um (95,000 um2). At 62% it holds 58,900 um2,
of which 10,000 um2 remain for cells, about 0.125 um2 per cell at 80,000 cells.
These are estimates until the frozen netlist gives the cell area.

13.2 Macro rows
---------------

The first floorplan is sketched below.

::

    north edge: n_* pins
   +------------------------------------------------------------+
   | pad row N: 16 pad macros, 8 face-to-face pairs             |
   |   [P|ch|P] [P|ch|P] ... pin channels about 12 um wide      |
   +------------------------------------------------------------+
   | centre band (about 76 um): north I/O registers, tags,      |
   | lookup, miss controller, ring (folded U), buffers, XORs,   |
   | south I/O registers                                        |
   | west end: APB bridge, registers, BIST, clock, reset entry  |
   +------------------------------------------------------------+
   | pad row S: 16 pad macros, 8 face-to-face pairs             |
   +------------------------------------------------------------+
    south edge: s_* pins

Each pad row is 16 x 16.72 = 267.5 um of macros, 8 pin channels of 12 um and 7
gaps of 1 um between back-to-back macros, 370.5 um in all, which fits the 377
um width with the 2 um halos at both ends. The two rows take 2 x (84 + 4) = 176
um of height, which leaves about 76 um for the centre band. Macros keep their N
or FN orientation.

Each pair faces a shared pin channel, which holds the wrappers' clock gates,
BIST multiplexers and comparators and the first level of both pad read trees.
Back-to-back macros of neighbouring pairs sit 1 um apart with overlapping
halos. The channel rows are shorter than the 14 um that the stock tap insertion
serves, so the floorplan script places a tap cell in every channel row segment.

The ring is folded into a U, units 0, 1 and 2 on the north side of the band and
4 and 3 on the south side, so no hop, the return included, crosses more than
one unit. Fill data runs over the macros on M6.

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

A channel side has 54 request pins and 130 pins for each data channel. On 377
um that is one pin per 1.2 um, far wider than the track pitch of the vertical
layers (48 nm on M5). North and south I/O wires cross the pad rows on M5 and
M7.

13.4 M7 reservation
-------------------

One third of the M7 tracks is left to the channel's PHY buses that the top
runs over the block. M7 is vertical at a 64 nm pitch, so 377 um holds 5,890
tracks, and 1,963 of them (125.6 um) are reserved. They form 16 full-height
channels of 123 tracks (7.87 um), one over the body of each pad macro column,
1,968 tracks in all. The block draws nothing on M7 inside them, power grid
included, and its abstract obstructs M7 everywhere else.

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
band then carries about 70 mW on 377 x 76 um (0.029 mm2), or 2.4 W/mm2, so its
M8 and M9 straps are twice as dense as over the pad rows.

An active pad macro draws 3.5 mW on 1,404 um2, or 2.5 W/mm2, which is as dense
as the band. BIST and the forced clear keep the same four macros active for a
pass of 2,560 cycles (1.8 us), so the load is steady and local. The sign-off
limits spread the pad power over all 32 macros, which would hide that drop, so
the pad-row grid is sized by a static IR run for each BIST group with 3.5 mW on
each of its four macros and none on the other pads, and for the worst
functional group. These runs are planned and have not been run.

15 Verification
===============

15.1 Testbench runs
-------------------

The testbench is self-checking and is written from the interface document,
independently of the RTL, with an AES model of its own. It compares the
ports with a reference model and runs in the sign-off bench check. Its runs are
listed in the following table.

========================  ============================================================================
Run                       Content
========================  ============================================================================
``test=workload``         sustained hit streams in both directions, then miss streams from an idle
                          ring. Prints ``write_hit_bytes_per_cycle``, ``read_hit_bytes_per_cycle``
                          and ``miss_pad_blocks_per_cycle``, and gives the activity for power.
``test=latency``          directed write and read hits, and collisions of the streams on one pad
                          macro. Prints ``write_hit_latency_cycles`` (worst) and
                          ``read_hit_latency_cycles``.
``test=ordering``         back-to-back requests to one line and one set in both orders, eviction
                          followed by the victim's write-back and read, all ways pinned, a fill
                          completing against a lookup, one miss followed by two hits, and the
                          models' counterexamples
``test=rdata_stall``      ``n_rdata_ready`` dropped in every beat position, with pads resident and not
``test=rotate``           key rotation under traffic, a region remap with a read and then a write of
                          one line, and an enable change under traffic
``test=core_reset``       ``rst_n`` alone in mid-traffic at its minimum length, in every ``clk``
                          cycle of an APB write and read, and an access in the first cycle after
``test=apb_reset``        ``presetn`` alone in mid-transfer at its minimum length, and an access in
                          the first cycle after
``test=bist``             BIST over all 44 macros with injected macro faults, checking each result.
                          Prints ``bist_cycles``.
``test=bist_entry``       BIST requested with a line waiting for its request, with a line partly
                          sent, and with a read ahead of a buffered write
``test=test_mode``        test-mode entry in mid-traffic with a known key, checking that every key,
                          round-key and pad register and every pad and buffer macro word is cleared
``test=random``           random traffic, regions and key changes against the reference model
``test=resets_together``  both resets at their minimum lengths from a random start state, in each
                          cycle of a transfer between the clocks
========================  ============================================================================

15.2 Other checks
-----------------

The other checks are listed in the following table, with their state at the
time of writing.

=================================================  ==========================================
Check                                              State
=================================================  ==========================================
Murphi models (``make model``)                     see the model description
Python reference model against FIPS-197 vectors    see the model description
four-state simulation, no unknown control output   planned
scan shift simulation through every chain          not yet written
equivalence of each flow netlist to the RTL        planned, in CI after the flow
sign-off with ``signoff``, all three modes         not yet run
sign-off power and static IR                       not yet run
static IR per BIST group (section 14)              planned, not run
=================================================  ==========================================

The project writes no check of its own for what ``signoff`` covers. Results
are recorded in ``runs/``.
