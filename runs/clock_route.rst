=================================================================
clock_route.rst: clock tree, global and detailed route, full size
=================================================================

1. Runs
=======

Each run took the placed block through the clock tree (``flow/cts.tcl``),
repair at the slow and fast corners (``flow/cts_repair.tcl``) and global
routing with repair on its wires (``flow/global_route.tcl``). Timing is that
of the func constraints, read again after the tree with propagated clocks,
with 5% OCV and 21 ps setup and 8 ps hold uncertainty, on placement
parasitics up to the tree and on global-route parasitics after it. The runs
of 21:27 and 21:35 started from the placement of 21:15. From 21:43 each run
redid the layout from macro placement on, because it changed the floorplan,
and the last one (22:15) went on through detailed routing, fillers and
extraction (``flow/detail_route.tcl``, ``flow/final.tcl``).

2. Early SRAM clocks
====================

The specification asks for the SRAM clock pins 40 ps ahead of the
registers. Each macro pin is driven by its wrapper's clock gate, behind
which the tree builder puts a buffer of its own.

The run of 21:27 built the tree with the gates as ordinary sinks and then
moved each gate from its leaf net to the input net of its leaf buffer. The
offset then spread from 5.5 to 50.6 ps at the slow corner, and the north
row's even pad macros, whose leaf nets were long, got only 5.5 to 11.4 ps.
Moving gates a second level up loaded the trunks, so every register moved
43 ps later and the gates overshot. Driving the macro pin from an upsized
gate without the builder's buffer made the macros up to 58 ps later than
the registers.

From 21:47 the tree builder reads copies of the three SRAM views in which
each clock pin carries a clock-tree insertion delay of 40 ps, written by
``scripts/sram_clock_views.py``. The builder balances every sink to its
insertion delay, so it clocks the macros 40 ps early and still balances
each gated branch against the free ones. Only the tree stage reads these
copies, and ``cts.tcl`` stops if a macro pin lies more than the skew limit
(20 ps) from the offset. The offsets of the two methods are compared in the
next table (``reports/cts_sram_offset.txt`` of each run).

=====================  ==================  ==================
Offset (ps)            21:27, gates moved  22:15, SRAM views
=====================  ==================  ==================
slow corner            5.5 to 50.6         27.8 to 42.6
fast corner            -9.8 to 30.5        9.5 to 26.9
=====================  ==================  ==================

The offset is built at the slow corner. At the fast corner the whole tree is
faster and the offset shrinks with it, so the macro inputs at the fast
corner get 10 to 27 ps, not the 33 ps that the specification's hold
estimate asks for, and hold repair covers the rest.

The macro inputs and the SRAM clock gates pay for the early clock, the
gates' enables most, because their clock runs ahead of the registers by the
offset and the gated branch. Before repair the worst path ran into the
enable of pad macro 30's gate at -239.5 ps in the run of 21:49, and into
the chip enable of pad macro 0 at -87.8 ps in the run of 22:15. A repair in
the same session as the builder's views (21:47) timed -479.7 ps in full and
was taken back by the tool, so the repair now has a session of its own with
the kit's views.

3. Global route
===============

With the platform's adjustment of 0.25 on M2 to M7 (21:35), 342 gcell edges
overflowed, 232 of them on M6 and 86 on M4, all horizontal edges where the
centre band's buses turn into the pad rows' pin channels. Each of them
still had free tracks. M5 to M7 carry no cell pins, so they now keep 0.10
in reserve and M4 0.15, while M2 and M3 keep 0.25 for pin access. That left
7 edges, and the floorplan changes in the next table were each judged at
global route. The count is that after repair and the incremental route.

=====  ==============================================================  =========
Run    Change                                                          Overflow
=====  ==============================================================  =========
21:35  layer adjustments                                               6
21:49  buffer macro pairs one channel off the pad rows                 11
21:51  the same, repair in a session of its own                        7
21:57  no north or south pin below a pad macro                         15
22:04  half density in 8 um strips along the band's edges (placement)  6
22:08  north and south pins free along their edge                      4
22:11  buffer halves 12.5 um apart                                     1
22:15  both buffer halves in R0                                        6
=====  ==============================================================  =========

The causes were local. The write-data buffer stood against the south row's
halo, with a 2 um slit between the macros. The pad rows stand 1.1 um from
the die edge, so a pin below a pad macro ran along the edge to a channel.
With a span of the edge for each bus, the write data (about 130 pins) had
two or three channels to cross its row. The buffer halves faced each other
across 8 um. The edges that remain are one track over, in the gcells at the
pins of the pad and buffer macros, and the router reports free tracks on
every one. Adjustments of 0.20 to 0.28 on M2 and M3 and a route without
timing left 1 to 6 edges, which is the spread between runs.

4. Detailed route
=================

Detailed routing ran on 8 threads although global routing still had one
track too many on 1 to 6 edges, to learn whether those edges route. It took
under two minutes, and the count of violations stopped falling after four
and five rounds. The violations of both routed runs are listed in the next
table (``reports/route_drc.rpt``).

=====================  ===============  ===============
Item                   22:11            22:15
=====================  ===============  ===============
violations             675              818
at the buffer macros   672              813
opens (check_wiring)   1                0
=====================  ===============  ===============

All but a few lie at the M4 pins of the four ``fakeregfile_128x64`` buffer
macros (metal spacing, shorts and end-of-line rules on M4). In the run of
22:11 only the mirrored half of each pair had them. In the run of 22:15,
with both halves in R0, all four macros had them, and 408 of the 818 name
VDD or VSS. In the kit's abstract of that macro the M4 supply rails start
24 nm inside the pin edge, and 105 of its 210 signal pins lie within 36 nm
of a rail's end, so a wire into such a pin meets the rail. The pad and tag
macro pins routed clean. Routes with ``-spread_off_track`` and with vias
allowed inside the M4 and M5 pins each left the same 818. The route is not
clean, and no cure was tried for the abstract.

5. Results
==========

The figures of the run of 22:15 are given in the next table. Slack is the
worst of the clk group. Area is the standard-cell area without taps and
fillers.

==================  ==========  ==========  ==========  ==========  =========  ==========
Stage               Setup slow  Setup fast  Hold slow   Hold fast   Overflow   Area (um2)
==================  ==========  ==========  ==========  ==========  =========  ==========
placement (ideal)   -84.9       not read    +27.7       not read    n/a        10,920
tree and repair     +9.1        +152.1      +14.3       +4.6        n/a        11,177
global route        +12.7       +156.9      +19.4       +6.4        6          11,439
extracted, routed   -33.4       +87.8       +19.6       +6.4        n/a        11,439
==================  ==========  ==========  ==========  ==========  =========  ==========

The placed figure uses ideal clocks, under which the pad read path from a
macro into ``u_pad_store.w_rsp_pad`` misses by 84.9 ps, because the early
macro clock is not yet there. The tree mends it. After extraction, the two
worst paths (-33.4 and -27.0 ps, total -62.3 ps) run from pad macro 4 into
its BIST comparator and into ``u_pad_store.p_rsp_pad[8]``. The extraction
warned of at least 100 nets touching the metal of another net, at the
router's shorts. Hold repair added 872 buffers after
the tree and 3,381 on the global routes, with a margin of 4 ps.

6. Not checked
==============

Only the func mode was repaired and timed after the tree, at the slow and
fast corners. Bist and shift were timed at placement alone, with ideal
clocks (bist as func, shift +300.7 ps setup and +1.2 ps hold). Antenna
repair was not run, because the kit has no antenna rules. The SDC sets no
transition limit on clock paths, so no clock slew check was written. The
tree's largest slew at a register was 45.1 ps by the builder's estimate. No
GDS was written, and no sign-off run was made. The fast corner's
``SIMPLE_RVT`` library lacks the A to Y arcs of three XOR and XNOR cells,
which the timer therefore passes by at that corner. (A later comparison of
every slow and fast library pair by ``make check-fast-arcs``, on the layout
of run 23, found no cell without a fast arc. The installed fast
``SIMPLE_RVT`` file, a link to its 250407 release, has the A to Y and B to Y
arcs of every XOR2 and XNOR2 cell.) Two runs of the tree
stage on the same placement gave register latencies of 344 to 364 ps and of
307 to 330 ps, and later runs repeated the second.
