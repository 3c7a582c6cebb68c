.. =============================================================================
.. design_review.rst: design review findings and their coverage
.. =============================================================================

=============================================
IME Inline Memory Encryption: Design Review
=============================================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. Findings R1 to R13 come from that
review. Findings R14 to R18 come from a second reading of the plan, in which
nothing was run. Every finding was fixed in the plan and the specification
before the affected RTL was written.

1 Findings
==========

The findings are given in the following table, each with the failing case, its
severity, the fix, and the testbench run or flow run that covers it. The
testbench runs are those of the specification, section 15.1. The result
column says what has been run and what it showed. The Murphi runs are those
of the model description (``doc/models.rst``), and the synthesis counts are
those of the specification, section 3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 16 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A read misses in set S. A request to the same line one cycle later reads
       the miss table and tags before the first miss has updated them and
       allocates a second way. A request to another line of S can take the
       first miss's victim way, so a line is XORed with another line's pad.
     - high
     - A request whose set matches an older one in the lookup pipeline waits
       until that one has updated tags, miss table, pins and pseudo-LRU. The
       lookup pipeline has its own cycle-level model. The wait was later
       narrowed to the same-set rule of R20.
     - ``test=ordering``, the lookup pipeline model (``make model``)
     - ``test=ordering`` passed in the sign-off bench check of 20:29. The
       pipeline model found no error, and failed without the stall.
   * - R2
     - A miss evicts line V. V's tag stays valid until the new pads are in, so a
       write-back of V in that window hits and leaves encrypted with the new
       line's pad.
     - high
     - The victim's tag entry is written invalid when its way is allocated.
     - ``test=ordering`` (eviction followed by V's write-back and read)
     - ``test=ordering`` passed in the sign-off bench check of 20:29.
   * - R3
     - With pads read when data arrives, three beats are in flight when
       ``n_rdata_ready`` falls, and the read-return buffer's one write port
       cannot take them.
     - medium
     - Every beat is written into its reserved buffer entry, and the fast path
       is a bypass with a two-entry output skid.
     - ``test=rdata_stall``
     - ``test=rdata_stall`` passed in the sign-off bench check of 20:29.
   * - R4
     - Two misses into an idle ring give five finished blocks in five cycles,
       against one fill write every other cycle, and blocks are lost.
     - medium
     - A four-entry fill FIFO, which writes in any cycle in which the target
       macro is free.
     - ``test=workload`` (miss streams from an idle ring), ``test=random``
     - ``test=workload`` and ``test=random`` passed in the sign-off bench
       check of 20:29. The unit testbench of the pad generator held
       ``fill_ready`` low for 300 cycles with the ring full and lost no block
       (``runs/round_unit_slow.rst``).
   * - R5
     - With ``test_mode`` and ``scan_en`` rising together the first edge
       already shifts, round keys are never cleared, and ``scan_en`` alone
       moves key bits along the chains.
     - high
     - A forced clear on ``test_mode`` rising, a scan enable qualified by
       ``test_mode`` and a non-scan clear-done flag, and a stated tester entry
       sequence.
     - ``test=test_mode``, scan shift simulation (``make scan-sim``)
     - ``test=test_mode`` passed in the sign-off bench check of 20:29. The
       scan shift simulation (21:40) flushed all 24 chains with no key or
       round-key word on ``scan_out`` and every cleared register at 0, and
       failed on a copy with a broken chain.
   * - R6
     - A short ``rst_n`` pulse during an APB transfer resets half of the
       bridge's handshake, so a rotate command can run twice or answer OKAY
       with cleared data.
     - medium
     - Both bridge halves are reset by ``presetn`` only, the core half answers
       ``apb_pslverr`` during a core reset, and the minimum ``rst_n`` covers
       one whole handshake.
     - ``test=core_reset`` (reset in every ``clk`` cycle of an APB transfer),
       ``test=resets_together``
     - ``test=core_reset`` and ``test=resets_together`` passed in the sign-off
       bench check of 20:29.
   * - R7
     - A read miss of line A under slot 1 is in flight when A's region moves to
       slot 2. A write-back of A under slot 2 matches the miss table by line
       and takes slot 1's pad.
     - medium
     - The miss table matches on line and slot, and a request keeps the slot
       and bypass decision of its lookup.
     - ``test=rotate`` (remap with a read and a write of one line), the message
       model (``make model``)
     - ``test=rotate`` passed in the sign-off bench check of 20:29. The
       message model found no error.
   * - R8
     - Write data ahead of its request sits in the buffer while BIST starts, is
       overwritten by March C-, and the pattern is later written to DRAM.
       Closing the ports to reach idle deadlocks instead.
     - medium
     - BIST starts only after a drain that leaves no buffered data without its
       request and empties every buffer (refined by R15).
     - ``test=bist_entry``
     - ``test=bist_entry`` passed in the sign-off bench check of 20:29. A
       beat or request taken at the edge after a drain state change was
       still missed until the repair of F1 (section 5).
   * - R9
     - ``n_wdata_ready`` is a synchronously reset flop and stays high at the
       edge where the reset arrives, so a beat is taken by logic in reset and
       every later line shifts.
     - medium
     - Ready and valid outputs are gated by the asynchronously asserted
       synchronized reset, and ``rst_n`` is the channel reset shared with both
       neighbours.
     - ``test=core_reset``, ``test=apb_reset`` (access in the first cycle after
       each reset)
     - ``test=core_reset`` and ``test=apb_reset`` passed in the sign-off bench
       check of 20:29.
   * - R10
     - The SRAM views charge 1.345 pJ on every clock edge, 186 mW for 48
       ungated clock pins, on top of the stated SRAM power. The centre band
       reaches about 3.5 W/mm2 and exceeds the IR limit.
     - high
     - Every macro clock is gated by its access enable, the power Liberty of
       the macros drops internal power, feeds are spread over each bump, and
       the band's M8 and M9 straps are doubled.
     - sign-off power and IR, runs 15 and 18
     - Power 77.6 mW at the workload. Fed at the bump sites, VSS first read
       2.60% at the write buffer macros; with the band's M6 straps doubled as
       well, run 18 read 2.03% on VDD and 1.88% on VSS (``runs/signoff_whole2.rst``).
   * - R11
     - BIST multiplexers on every pad macro input, 32 comparators and two read
       trees put the total near 89,000 cells, so the sizing rule picks four
       units, which with entry at unit 0 only give 0.33 blocks per cycle.
     - medium
     - BIST multiplexers at the root of the broadcast write buses, entry at any
       free unit (N/10 blocks per cycle), and a corrected estimate.
     - first synthesis cell count (``runs/``), ``miss_pad_blocks_per_cycle``
       in ``test=workload``
     - The first synthesis gave 108,727 cells at 5 units and 79,301 at 2, so
       ``ROUND_UNITS`` is 2. ``test=workload`` measured 0.2 blocks per cycle
       at 2 units in the sign-off bench check of 22:30, and 0.499 at 5 units
       in that of 20:29.
   * - R12
     - Pin channel rows of 6 to 8 um get no tap cells from the stock insertion,
       which leaves about 14,000 cells beyond the tap distance.
     - medium
     - Back-to-back macros 1 um apart give 12 um channels, and the floorplan
       script places a tap in every channel row segment.
     - ``signoff run --early`` tap rule on the placed design, the floorplan
       check's tap count
     - The placement check of the early sign-off run that ended at 20:51
       passed, with taps judged. The floorplan's own tap count was not read.
   * - R13
     - With the read stream first on the pad macros, a shared macro at the
       write's edge 3 pushes the write hit to 7 cycles, about once in 32 lines.
     - medium
     - The read stream prefetches its pads, and the write stream has first
       priority on the pad macros, fills second.
     - ``test=latency`` (directed collisions), worst write hit latency in
       ``test=workload``
     - ``test=latency`` passed in the sign-off bench check of 20:29, with a
       worst write hit latency of 6 cycles.
   * - R14
     - The forced clear empties registers but not the SRAMs. After it, a tester
       can capture a pad macro's output through scan and read out all 8,192
       pad blocks, and the write-data buffer's plaintext likewise.
     - high
     - The clear overwrites every word of the 32 pad macros, four at a time,
       and of both buffer stores before clear-done is set (2,048 cycles, 2,200
       allowed).
     - ``test=test_mode`` (every pad and buffer word zero after the clear),
       scan shift simulation (``make scan-sim``)
     - ``test=test_mode`` passed in the sign-off bench check of 20:29. The
       scan shift simulation (21:40) passed, and failed on a copy whose
       entry was cut short, which left pad and buffer words set.
   * - R15
     - BIST is requested after beat 0 of a write whose request is not yet
       accepted. Its other beats are refused as data ahead of a request, and
       its request as lacking data, so the drain never ends. A read ahead of a
       fully buffered write blocks it the same way.
     - medium
     - During the drain all requests are accepted in order, reads included,
       with the remaining beats of any started line, until no buffered data
       lacks its request. Only then is the request channel closed.
     - ``test=bist_entry`` (partly sent line, read ahead of a buffered write)
     - ``test=bist_entry`` passed in the sign-off bench check of 20:29.
   * - R16
     - A lookup matches miss entry 3 while the entry's fill completes one cycle
       later. The lookup then joins a released entry, or finds neither hit nor
       match and allocates a second way for the line.
     - high
     - A lookup whose matched entry completes before the lookup updates the
       tables becomes a hit in that entry's way. The rule is in the lookup
       pipeline model.
     - ``test=ordering`` (fill against lookup), the lookup pipeline model
       (``make model``)
     - ``test=ordering`` passed in the sign-off bench check of 20:29. The
       pipeline model found no error, and failed without forwarding.
   * - R17
     - Read R0 misses and R1 and R2 hit. The prefetcher fills its two lines
       with R1 and R2, which must wait for R0, and R0's pads never find room.
       The read channel hangs.
     - high
     - Prefetch strictly in read order, stopping at the first read whose pads
       are not resident.
     - ``test=ordering`` (one miss followed by two hits), ``test=random``
     - ``test=ordering`` and ``test=random`` passed in the sign-off bench
       check of 20:29.
   * - R18
     - The limits spread four active pad macros (3.5 mW each) over all 32. An
       active macro draws about 2.5 W/mm2 for a whole BIST pass, while the
       pad rows have half the band's strap density, so a grid that fails 2.5%
       locally can pass.
     - medium
     - A static IR run for each BIST group with 3.5 mW on each of its four
       macros and none on the other pads, and the pad-row grid sized to meet
       2.5%.
     - static IR per BIST group (``make ir-bist``)
     - Every pad pass of run 17 within the limit, worst 2.21% on VDD
       (IME Inline Memory Encryption: Integration, section 5.3).

   * - R19
     - A write hit heads the write queue with its pads resident but its data
       not yet sent. It holds its pad macro, so a fill for an older read miss
       that needs the same macro waits. A fabric that sends the write data
       only after that read returns then waits for ever.
     - high
     - The write stream reserves its macro only once the beat is buffered.
     - ``test=ordering`` (write data withheld behind 4, 8 and 12 older read
       misses)
     - Passed in the sign-off bench check of 21:25. The 12-read case failed
       on the write path before the fix.
   * - R20
     - A read and a write-back to one set are accepted one cycle apart. The
       set-conflict stall lets the write-back look up only four cycles later,
       so its ciphertext leaves after 9 cycles (10 if the read misses),
       against the 6-cycle write hit.
     - medium
     - Issue stops only while an allocation is in stage 2. The request in
       stage 1 behind an allocation of its set keeps its result only as a
       join or a hit outside the victim way, and is otherwise replayed from
       issue. Stage 1 takes the pin and pseudo-LRU update of the request
       ahead.
     - ``test=latency`` (same-set read and write-back pairs), the lookup
       pipeline model (``make model``)
     - Fixed. In the sign-off bench check of 22:14 all twelve runs passed,
       and the write-back took 6 cycles whether the read hit or missed (9
       and 10 in the check of 21:25). The worst write hit latency printed
       was 6 cycles. The run reports the pairs' latency but does not fail on
       it. The pipeline model found no error (run of 21:46), and copies
       failed without the victim-way clause and without pin forwarding.
   * - R21
     - Hits to one set alternating reads and writes get one lookup every four
       cycles, 8 B/cycle in each direction against 16.
     - low
     - As R20.
     - ``test=workload`` (mixed one-set hit stream, reported only)
     - Fixed. The mixed one-set hit stream ran at 16.00 B/cycle in each
       direction in the sign-off bench check of 22:14, against 8.06 in the
       check of 21:25.
   * - R22
     - Recirculating a finished block through the ring adds a pass-through
       select to the ring's loop, and the ring had no margin by the synthesis
       estimate at five units.
     - medium
     - Show the ring path in placed timing.
     - placed timing (``runs/placement.rst``), ``test=ordering``
     - The ring met the stage with +17.5 ps at two units, placed with ideal
       clocks (run of 21:15). ``test=ordering`` holds the fill drain behind a
       write hit that waits for ``s_wdata_ready``, for 200 and 400 cycles with
       the pads of four read misses owed, so that finished blocks go round the
       ring. It fails if any read returns during the hold, checks every line's
       pads after it, and judges the miss stream that follows against the miss
       pad rate. It passed in the sign-off bench check of run 27,
       with 0.201 pad blocks a cycle after the stalls. The bench sees only the
       ports, so it does not count the recirculated blocks itself. Release
       1.1 inverts that case and covers recirculation with the pad
       generator's unit bench (E2).
   * - R23
     - A write hit accepted 2 cycles behind a read miss issues its lookup in
       the cycle of the miss's victim tag write, and one accepted about 31
       cycles behind it in the cycle of the fill's tag write. Issue stops for
       the tag port, and the write takes 7 cycles against 6.
     - medium
     - Every tag write is announced two cycles ahead (a victim's at its
       allocation, a fill's before its write), and ``n_req_ready`` is low for
       the cycle before it, so the wait falls before acceptance. Stage 1
       checks its result against the allocations of the last three cycles,
       because the victim write now lands two cycles late. One request cycle
       is lost for each tag write, two for every miss.
     - ``test=latency`` (write and read hits 1 to 40 cycles behind a read
       miss, a write miss and two back-to-back misses), the lookup pipeline
       model (``make model``)
     - Fixed at commit a8e8386, after the RTL freeze. The judged probe of
       commit 04497dd failed on the RTL before the fix (7 cycles behind one
       read miss, 9 behind two) and passed on the fix, with every probed write
       hit at 6 cycles and every read hit at 3. The pipeline model with the
       rule found no error (1,283,160 states), and copies without the
       three-cycle stale check or without the ready drop failed.

Finding R23 comes from a review of the frozen design against the write hit
target. Findings R19 to R22 come from a review of the changes made after the plan:
two round units, entry behind the S-boxes with recirculation, the rotation
walk, the same-set spacing and the early macro reservation. The review also
found consistent the refill share at two units (0.2 blocks a cycle against
0.167 needed), the 768-cycle rotation walk against every buffer, and the
fill register's extra cycle of miss latency.

2 Release 1.1
=============

Release 1.1 changes one line of the RTL: a write reserves its pad macro only
in a cycle in which it issues a beat, because ``w_reserve`` also requires a
south write credit. The interface then lets the controller wait for a
write's request before it takes that write's beats. Findings E1 to E4 come
from a review of the change's plan against the release RTL and interface.
Findings E5 and E6 come from a review of the patch against the requirements
and the specification alone, which also found the fault of E2 again. The
findings are given in the following table, in the form of section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 16 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - With a controller that takes a write's beats only after its request:
       line H resident in way w, read miss M to a fresh set of the same half
       with victim way w and its block 0 late, then 31 reads, read R, write
       hits V and X to H. R waits at the head of the south request queue for
       a read-return line with V's request behind it, V's beats use every
       credit and are refused, X reserves macro {w, 0, h} without a credit,
       M's block 0 is refused there, and since one refused fill stops every
       later fill, nothing moves again.
     - high
     - The interface lets the controller wait for a write's request (2.2),
       and ``w_reserve`` requires ``credit_ready``.
     - ``test=ordering`` (request-first controller), message model
       (``make model``)
     - The case as stated does not hang release 1.0. The lookup stops at 30
       outstanding reads, so R never waits for a read-return line in the
       south request queue, and V's request leaves (traced in the waves).
       The bench case adds a controller that takes no request while a read
       that it has taken is owed north. Release 1.0 then hangs and the
       drain deadline ends the run with BENCH FAIL; the ECO's RTL passes
       (``make eco-bench-release``, run 30).
   * - E2
     - The drain-stall case of ``test=ordering`` (R22) holds fills behind a
       write hit that waits for ``s_wdata_ready``. After the change a fill
       waits at most one cycle, so at two round units the fill FIFO never
       fills and the ring's recirculation cannot be reached from the ports.
     - high
     - Invert the case: reads must return during the hold. Cover
       recirculation with a unit bench of the pad generator that holds its
       fill port.
     - ``test=ordering``, ``make pad-gen-bench``, ``make pad-gen-bench-bad``
     - Release 1.0 returned 0 of 4 reads in each half during the hold, the
       ECO 4 of 4. The unit bench checks every block of 1,756 jobs against
       its own AES with holds of up to 301 cycles, and showed 23 blocks
       going round the ring. It failed on a copy that drops such a block.
   * - E3
     - "Read data never depends on ``s_wdata_ready``" is false after the
       change: a write pins its way until its last beat has left south, so a
       miss to a set with four pinned ways waits, and the lookup stops at 30
       outstanding write lines.
     - high
     - The interface states the rule for a read whose request has been sent
       south, and lists the request-side waits (2.2): a fully pinned set, the
       30 write lines and a key rotation of the read's slot.
     - ``test=rdata_stall`` (``s_wdata_ready`` low for 400 cycles behind
       eight write hits of one line, 20 read misses)
     - Release 1.0 returned 0 of 20 reads during the hold; the ECO returned
       17 of 20 at 0.200 pad blocks a cycle, against 15 at 0.195 required.
   * - E4
     - The patched reservation equals the write issue, so a resynthesis or a
       sweep of the old gates removes cells, which the frozen placement
       check counts.
     - low
     - Add one gate, remove nothing: the gate ANDs ``credit_ready`` into the
       one functional load of the ``beat_ready`` register, which only the
       issue and the reservation read.
     - sign-off frozen and goals
     - One cell added, none removed, resized or moved, three nets routed
       again; ports, pins, outline, placement, clock tree and M7 unchanged.
   * - E5
     - The reservation now waits for the credit, on a path into the grants
       and addresses of all 32 pad macros, against the plan of reserving
       ahead of the issue decision.
     - medium
     - ``credit_ready`` is a register, and the gate sits on the register
       side of the reservation's logic.
     - ECO stage timing, sign-off slack
     - The worst path through the gate (``credit_ready`` to the clock gate
       of pad macro 1) has +76.6 ps at SS in func, against +121.1 ps through
       that load before; the block's worst slack did not move.
   * - E6
     - The specification and the testbench describe the release 1.0
       behaviour, and no bench controller waits for a write's request.
     - low
     - Interface 2.2 and 6, specification 4, 10.3 and 15.1 rewritten; the
       bench's controller model gained the request-first mode.
     - this document set, ``test=ordering``
     - Done in release 1.1.

3 Derivative ime5
=================

The derivative ``ime5`` is release 1.1 at five round units on an outline of
its own (specification, section 16). Its plan was reviewed from the
requirements, the plan and the released RTL, bench, specification and flow,
and the review recomputed the derivative's budgets. Findings D1 to D4 are
given in the following table, in the form of section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 16 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D1
     - A miss-rate goal of at least 0.5 at five units is the ring's exact
       ceiling. The bench's window of 320 completions can end on a write
       completion two cycles behind a read, which reads 956/1914 = 0.4995,
       printed 0.499, so no run could pass.
     - high
     - The goal is 0.495, the rate to two decimals. The bench's own rate
       checks use 0.2, so ``signoff/ime5.toml`` holds the steady miss streams
       after and during the write holds to 0.495 too.
     - sign-off goals of ``ime5``, ``test=workload``, ``test=ordering``,
       ``test=rdata_stall``
     - Run 34: 0.499 in the workload, 0.498 after the write holds and 0.503
       during one.
   * - D2
     - Exit and entry of the ring both favour the lowest unit. With the fill
       port ready one cycle in five or ten, the same slot wins every time and
       a finished block can wait for the whole phase. At the top level the
       drain is at least one block every two cycles, which is coprime with
       five, but no test showed it.
     - medium
     - The locked unit bench runs at five units by an override at
       elaboration. A monitor bound into the top-level bench at five units
       fails when a finished block waits longer than 43 cycles, the bound
       that a drain of one block every two cycles gives, or when more than
       32 reads are outstanding.
     - ``make ime5-pad-gen-bench``, ``make ime5-ring-check``, each with a bad
       copy
     - Run 34: the unit bench passes at five units, with waits of up to
       2,004 cycles in its phases of one ready cycle in five or ten. The
       monitor saw a worst wait of 1 cycle and at most 32 outstanding reads
       in all twelve runs. Its bad copies (an exit every 16 cycles, a read
       limit of 33) fail.
   * - D3
     - Spreading the 8 um of extra width over the pin channels moves every
       pin channel and M7 channel. Pin channel 7 would move from 345.6 to
       352.8 um, under which release 1.1's pins would lie below a pad macro,
       and the east M7 channel would not overlap its old place.
     - medium
     - The pad row keeps release 1.1's width, so the pad macros, pin
       channels and every pin keep their x positions and the extra width
       lies at the east end. The pins are placed from release 1.1's pin
       placement, north pins moved up to the taller edge. Each M7 channel
       keeps its centre to half a track and grows from 123 to 126 tracks.
       M8 and M9 keep their pitch.
     - ``make ime5-check-dropin`` and its bad copies (a moved south pin, a
       moved M7 channel)
     - Run 36: every pin, pad macro, M7 channel and M8 and M9 strap as in
       release 1.1.
   * - D4
     - CI took 35 minutes, the release layout 13 minutes at eight threads,
       and ``ime5`` has 1.37 times the cells. A second layout and a second
       mutant draw in series would take CI far past its aim.
     - medium
     - CI runs the lock, design and bench of ``ime5`` and its layout through
       detailed routing beside the release layout, at seven threads against
       eight. Coverage and mutants of ``ime5`` run in ``make signoff``.
     - ``make ci``
     - Run 43: the test command took about 48 minutes from a fresh clone,
       with a sign-off run beside it, and rebuilt both layouts byte for byte.

4 Revision 2.1 of ime5
======================

Revision 2.1 gates the clocks of ``ime5``'s register banks and places spare
cells (specification, section 17). Its plan was reviewed from the
requirements, the plan and the released RTL, specification, records and
flow, and the review recomputed the budgets from the kit's Liberty and the
run records. Findings P1 to P4 are given in the following table, in the form
of section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 16 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - P1
     - Gating the request entries on their load enable puts
       ``n_req_valid & n_req_ready`` on a gate's enable, on release 2.0's
       worst path (+16.8 ps). The gate needs 64 to 71 ps of enable setup at
       SS and its clock pin sits about 90 ps before the entries', so the
       path ends near -35 ps. The south inputs are at risk the same way.
     - high
     - Banks loaded from a port keep their accept multiplexers and get no
       gate: the request entries, the south request register, the write
       data stages, the north read data, the tracker entries and the APB
       holding registers. Banks loaded from an SRAM's read data in the read
       cycle keep them too.
     - ``make ime5-gate-enables`` (placed and after the tree) and its bad
       copy ``ime5-gate-enables-bad``, ``make ime5-clock-gate-table``
     - Run 49: 289 gates, none with an enable from a port, placed and
       after the tree. Worst north and south input slack +1.8 and +27.7 ps
       placed, -36.3 and -17.3 ps after the tree before repair (run 41:
       +14.7 and +22.5, +14.8 and +6.0 ps), met at sign-off. The bad copy
       (a gate enabled from ``n_req_valid``) fails.
   * - P2
     - A gate per round unit cannot sit near its bank, because the five
       units are interleaved in one block. Hops between neighbouring flops
       would launch and capture on subtrees that split above the gates,
       and chains stitched by location would alternate between gated and
       free flops, so Q-to-SI hold at FF gets worse.
     - medium
     - The round units stay ungated (section 17.3). Chains are stitched by
       gate group within each strip, and the tree builder copies each
       inferred gate next to the clusters of its bank.
     - ``make ime5-ring-hops-clocked`` (after the tree and routed),
       ``make ime5-scan-hold-buffers`` against run 41
     - Run 49: ring hops +21.3 to +28.7 ps routed (+17.2 to +29.6 ps
       placed in run 39), 2,377 buffers on scan paths against 3,359 in run
       41. After the first balance pass the routed tree missed the
       register skew limit by 1.5 ps. With the second pass the skew is
       32.2 ps and the hops are unchanged (run 55).
   * - P3
     - A gate built from one load enable misses second writers: a tracker
       entry's ``resident`` bit is set by its fill as well as by its push,
       and the key slots are cleared by the core reset.
     - medium
     - The gates are inferred by synthesis, which builds each enable from
       every condition that writes a register behind it, the core reset
       included. The RTL is release 2.0's.
     - ``make ime5-eqcheck`` of the routed netlist against the RTL with the
       scan enable at 0, the bench's workload, reset and key rotation runs
       on the netlist in sign-off
     - Run 49: ``make ime5-eqcheck`` proved the routed netlist equal to
       the RTL with the scan enable at 0, once the tree's gate copies were
       merged into their originals (before that it ended undecided after
       its 30 minutes, with 1,096 registers without a partner). Sign-off
       equiv and rtl passed, and the twelve bench runs passed on the RTL
       and on both netlists.
   * - P4
     - Coverage and mutants of ``ime5`` run only in ``make signoff``, so
       new enable logic from an RTL patch would land unchecked by mutants.
     - low
     - No RTL patch: the gates are inferred by synthesis, so the RTL is
       release 2.0's and its mutants stand. Coverage and mutants stay in
       ``make signoff``.
     - a timed CI trial from a fresh clone
     - Run 51: ``.ci/run`` from a fresh clone passed in 27 min 53 s, with
       the benches beside the layouts and the two check streams side by
       side. Releases 1.0 and 1.1 and ``ime5`` came out byte for byte as
       runs 26, 30 and 49.

5 Repairs after release 2.0
===========================

Four faults were found in the RTL and the constraints of release 2.0, which
the two-unit block and ``ime5`` share. Each was mended at its cause, and both
configurations were laid out again by the flow (``runs/repairs.rst``). Each
bench run below fails on release 2.0's RTL, which ``make
bench-before-repairs`` rebuilds from git and runs, and passes on the
repaired RTL. The findings are given in the following table, in the form of
section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 16 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - F1
     - Each port ready is a flop loaded from the sequencer's previous state.
       A beat of a new line taken at the edge after RUN became BIST_DRAIN
       was missed by the close decision, which read the data-ahead count
       before it, and the drain hung with the line's request refused. A
       request taken at the edge after the request port closed started BIST
       with its line open. A read's data was then refused for 20,484 cycles,
       and a write went south later with the wrong pad or none. The drain after a key
       rotation or a tag walk met both.
     - high
     - The close decision in BIST_DRAIN and the start decision in
       BIST_CLOSED are taken only from the second cycle of each state, and
       BIST_CLOSING keeps the ports closed between them (specification,
       section 9.3). No flop is added. This also closes the partly sent line
       of R8.
     - ``test=bist_drain_data``, ``test=bist_drain_request``
     - On release 2.0's RTL the drain hangs at the fifth offset after the
       write of ``BIST_SELECT`` and BIST starts with a read open at the
       sixth, after the write and after a rotation. Both pass on the
       repaired RTL in the sign-off bench of both configurations (runs 72 and 73).
   * - F2
     - The lookup registered the range match, with each entry's EN, at
       issue, and read the entry's SLOT one cycle later. A ``REGION_ATTR``
       write that cleared EN and changed SLOT at once encrypted a line under
       a slot that neither value gives.
     - high
     - The lowest matching entry's slot and the plaintext decision are
       chosen before the issue edge and registered with the range match, so
       the enable, base, limit and slot come from one sample (specification,
       section 5.2). Five flops fewer.
     - ``test=region_attr_tear``
     - On release 2.0's RTL 7 to 12 lines of the first phase used slot 2,
       for every seed from 1 to 7. Passes on the repaired RTL (runs 72 and 73).
   * - F3
     - The synchronized resets assert through an asynchronous clear at any
       time in a cycle, and flops that the reset did not clear sampled them
       as data. With ``rst_n`` alone the bridge's core half and the register
       block's acknowledge could see it at different edges and hang the APB
       port. With ``presetn`` alone a register write could land with part of
       its word cleared.
     - high
     - Every flop takes its reset from a two-flop clocked copy that asserts
       at an edge of its own clock. The asynchronous outputs drive only the
       copies and the port gates, which also gate the incoming valid and
       ready (specification, section 8). The constraints say what the RTL
       relies on.
     - ``test=reset_skew``
     - On release 2.0's RTL a write hangs unanswered after 12 ``pclk``
       cycles and CTRL, REGION_ATTR3 and STAGE_KEY2 hold neither value
       after a cut write. On the repaired RTL no reset asserts between edges
       at those flops, and the test passes (runs 72 and 73).
   * - F4
     - Case analysis held the output of ``u_regs.bist_select`` in func and
       bist, so no path from that flop was timed at the core period, though
       the bit is written under traffic and feeds the sequencer.
     - medium
     - No case analysis holds it. Func and bist time every path from it at
       694 ps (specification, section 12.1).
     - sign-off slack in func and bist
     - Met in runs 60 and 61 at placement and after routing, and in the
       sign-off of both configurations (runs 72 and 73).

6 Budgets found consistent
==========================

The review recomputed the following and found them sound: the write hit in 6
cycles and the read hit in 3, 16 bytes per cycle each way on hits, BIST in
about 21,000 cycles, the macro area of 48,876 um2 and the stacked height of 252
um, the edge pin counts (314, 314 and 135), the M7 third (1,963 of 5,890
tracks), the scan chain lengths, and the port budgets of 363 ps north and 423 ps
south.

Two stages are tight and must be shown by placed timing at the slow corner,
recorded in ``runs/``. They are the pad read stage (about 410 ps for the read
tree and its wire with the 40 ps SRAM clock offset) and one AES round in one
stage within the SLVT share. The round met the stage by the synthesis layout
estimate with 6.5% SLVT cells, once the entry multiplexer was moved behind the
S-boxes (``runs/round_unit_slow.rst``).

The sign-off bench check of 22:30 passed all twelve testbench runs at two
round units. The figures it measured against the budgets above are given in
the following table.

==========================  ==========  ==========
Figure                      Budget      Measured
==========================  ==========  ==========
write hit throughput        16 B/cycle  16 B/cycle
read hit throughput         16 B/cycle  16 B/cycle
write hit latency           6 cycles    6 cycles
read hit latency            3 cycles    3 cycles
miss pad rate (per cycle)   0.2         0.2
``BIST_CYCLES``             21,000      20,484
==========================  ==========  ==========
