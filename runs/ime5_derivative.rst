.. =============================================================================
.. ime5_derivative.rst: runs of the five-unit derivative ime5
.. =============================================================================

=============================================
Runs 33 to 40: the five-unit derivative ime5
=============================================

The derivative is release 1.1 with ``ROUND_UNITS`` set to 5 on a copy of the
patched sources (specification, section 16). Its layout runs the release's
stage scripts with the settings of ``flow/ime5.tcl``, at seven threads.

1 Synthesis and outline (run 33)
================================

The first synthesis of the copy gave the cell counts below
(``build/ime5/flow/reports/cells_by_unit.txt``), against the trial at five
units before freeze (108,727 cells). The pad generator doubles, and every
other unit is within 1% of release 1.1's.

====================  ========  ========  ==========
Unit                  Cells     Flops     Area (um2)
====================  ========  ========  ==========
``u_pad_gen``         61,940    2,995     5,614.4
``u_pad_store``       13,144    844       1,300.5
``u_lookup``          11,145    2,572     1,465.3
other units           23,125    7,434     3,462.0
total                 109,354   13,845    11,842.2
====================  ========  ========  ==========

The netlist has 22,477 SLVT cells (20.6%). The outline rule of the
specification (section 13.1) gives a core of 383.130 x 255.420 um (946 rows,
7,095 sites) and a die of 385.290 x 257.580 um, or 99,243.0 um2, at 62.0%.

2 Bench at five units (run 34)
==============================

``signoff run signoff/ime5.toml --only lock,design,bench`` passed all twelve
runs of the release 1.1 bench on the five-unit RTL. The figures it printed
are given in the following table.

================================================  ========
Figure                                            Run 34
================================================  ========
``write_hit_bytes_per_cycle``                     16.00
``read_hit_bytes_per_cycle``                      16.00
``miss_pad_blocks_per_cycle``                     0.499
``miss_pad_blocks_per_cycle_after_write_hold``    0.498
``miss_pad_blocks_per_cycle_during_write_hold``   0.503
``write_hit_latency_cycles``                      6
``write_hit_latency_behind_miss_cycles``          6
``read_hit_latency_cycles``                       3
``bist_cycles``                                   20,484
================================================  ========

The same session ran the pad generator's unit bench at five units (``make
ime5-pad-gen-bench``, 3,533 jobs, 14,132 blocks, no error) and the ring
monitor over the twelve runs (``make ime5-ring-check``). The monitor saw a
worst wait of one cycle between a block's tenth round and its exit, against
the bound of 43, and at most 32 reads outstanding (in ``test=latency`` and
``test=rdata_stall``). No block went round the ring again at the top level,
and the fill FIFO held at most three blocks.

3 First layouts (runs 35 and 36)
================================

Run 35 placed the first outline with eight threads and ran the clock tree to
the final stage with seven. Global placement formed the ring by itself: the
worst slack of each hop at placement, with ideal clocks, is given in the
following table (``make ime5-ring-hops``), with run 36's.

=============  ==========  ==========
Hop            Run 35      Run 36
=============  ==========  ==========
unit 0 to 1    +14.0 ps    +17.2 ps
unit 1 to 2    +17.0 ps    +19.7 ps
unit 2 to 3    +18.8 ps    +22.1 ps
unit 3 to 4    +20.5 ps    +29.6 ps
unit 4 to 0    +17.7 ps    +27.9 ps
=============  ==========  ==========

No hop is far from the others, the return from unit 4 included, so the
placer was given no guide. Run 35 placed the west pins by region alone, so
their order differed from release 1.1's, and run 36 takes every pin from
the release's pin placement. A first try of run 36 read the west pins as
north and south pins (``clk`` ended on the south edge, seen by the floorplan
check) and was stopped at the tree.

Both runs routed clean. The stage summaries are given in the following
table.

===========================  ========  ========  ========
Figure                       Run 35    Run 36    Run 39
===========================  ========  ========  ========
setup, slow (ps)             +11.5     +7.8      +17.3
hold, slow (ps)              +21.6     +20.4     +20.6
hold, fast (ps)              +7.85     +7.27     +7.22
setup, shift slow (ps)       +252.0    +150.6    +193.0
router markers               0         0         0
unrouted nets                0         0         0
SLVT share                   not read  29.5%     25.0%
longest scan chain           598       598       598
===========================  ========  ========  ========

4 SLVT share (runs 36, 37 and 39)
=================================

The final check of run 36 failed one target:

.. code-block:: text

   MISS  SLVT share 0.295 of 128762 cells (limit 0.28, 174160 taps, fillers and decaps left out)

The SLVT count rose from 22,864 at placement to 37,995 at the end, in the
repairs after the tree (79,197 threshold changes in the tree stage and 13,025
at global route). A histogram of the worst setup slack at each SLVT cell on
run 36's global-route database showed most of them far from critical: 28,700
of 38,004 had more than 80 ps and only 799 had less than 40 ps. The
repair's power recovery changed nothing there, because the placement
estimate left four endpoints failing.

The global-route stage now swaps SLVT cells back to LVT where a settings file
gives a limit, most slack first and none under 60 ps, until the share meets
the limit. Run 37 swapped none, because cells without a constrained path
ended the loop, and was stopped at detailed routing. Run 39, from global
route with that fixed and a limit of 25%, swapped 5,844 cells and reported a
worst slack of +16.9 ps after the swaps. The final layout has 25.0% SLVT
cells, and the setup slack at the end rose to +17.3 ps, because the swaps
moved the repairs that follow them.

5 Coverage and mutants (run 38)
===============================

``signoff run signoff/ime5.toml --only coverage,mutants`` passed in 15
minutes. The bench covered 99.4% of the lines and 99.0% of the branches, and
caught 28 of 30 mutants and 20 of 20 in control. Besides the release's
survivor (the test enable of a buffer macro's clock gate held at 0), a
mutant in ``rtl/ime_req_out.sv`` survived, which compares the queue entry's
miss entry with bit 1 held at 0 when a fill completes.

6 Whole sign-off and the port buffer (runs 40 to 42)
====================================================

Run 40 was ``make ime5-signoff-run SIGNOFF_FLAGS=--record`` on the layout of
run 39, at four jobs. It took 2 h 19 min, most of it in the DRC windows, and
ended in SIGNOFF FAIL with one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 2561 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: n_req_valid

Every other check passed: slack (63 items), clocks, constrained, sdc,
exceptions, crossings, equivalence, structure, rtl, bench (12 runs), gatesim
(24 of 24), coverage, mutants, power, ir, grid, routing, placement, macros,
drc, lvs and the goals. The figures that bind are given in the following
table.

====================================  =============================
Figure                                Run 40
====================================  =============================
setup, SS, func and bist              +24.6 ps
worst check, SS, shift                +202.6 ps (recovery of ``rst_n``)
hold, FF and SS                       +7.2 ps, +19.9 ps
port register skew, SS                7.8 ps (limit 34.7 ps)
clock slew, TT                        35.6 ps (limit 60 ps)
static IR drop, VDD and VSS           1.40%, 1.32%
power at the workload                 85.7 mW (45.5 mW in the SRAMs)
DRC                                   no class beyond a stock block's, 203 windows
====================================  =============================

The input buffer that the placement stage put on ``n_req_valid`` was taken
into an AND2 by the setup repair at placement, which rebuilds cones of logic,
and the later repairs rebuilt that cone again (``remap30805`` in the final
DEF). The ECO stage now gives every switching input that meets logic first a
buffer again, and repairs setup and hold once more without rebuilding logic
or removing buffers. In run 41 it found ``n_req_valid`` alone, rerouted 914
nets in all, and ended at +16.5 ps of setup and +7.2 ps of hold at FF, with
no router marker. The release's ports all meet a buffer, so its layout is
unchanged.

Run 42 was the same command on the layout of run 41, at eight jobs, and took
1 h 7 min. It ended in SIGNOFF PASS, with every check passing and the record
written to ``runs/signoff.csv`` (23 figures, not compared). The figures that
moved are given in the following table.

====================================  ==========  ==========
Figure                                Run 40      Run 42
====================================  ==========  ==========
setup, SS, func and bist              +24.6 ps    +16.8 ps
hold, FF                              +7.2 ps     +7.2 ps
port buffers                          1 missing   0 missing
placed cells                          128,751     128,767
static IR drop, VDD and VSS           1.40, 1.32  1.40, 1.32 %
====================================  ==========  ==========

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1765 s
   PASS  slack        63 of 63 items passed, 1773 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS ime5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The setup slack fell by 8 ps. The worst path of run 42 starts at
``n_req_valid`` and runs through its new buffer to ``u_req_in.entries``, so
the buffer costs that port path what the repair after it did not win back.
On run 42, ``make ime5-ir-bist`` passed, with every pad BIST pass and the
worst four pad macros at most 1.45% on VDD and 1.35% on VSS. The other own
checks of ``make signoff-ime5`` passed on run 41's layout: floorplan, final,
clock, route gate, fast arcs, scan inputs, scan shift, four-state reset,
equivalence, drop-in, unit bench, ring monitor and fill-order bench. ``make
signoff-ime5`` was not run as one command.

The ECO stage of run 41 rewrote the final DEF and GDS while run 40 was still
running its later checks. The DRC windows had been cut from run 39's GDS at
the start, but the routing and IR checks may have read the files of either
run, so run 40 is the record of run 39 only where its checks had ended by
01:38.

7 CI trial (run 43)
===================

``bash .ci/run`` with an empty HOME in a fresh clone of commit 38a7189 ran
the whole test command up to ``make ime5-scan-sim`` in 40 minutes, with the
sign-off run 40 beside it, and stopped there because the scan description
of ``ime5`` had not been committed. The release's layout came out byte for
byte as run 32's, and the derivative's as run 41's. After commit 3026b2d
added the description, the remaining steps (``make ime5-scan-sim``,
``ime5-early`` and ``ime5-eqcheck``) passed in the same clone in 7 min 46 s,
so the test command takes about 48 minutes. The whole command has not been
run again from a fresh clone since.

8 Release 2.0 (run 44)
======================

Run 44 is ``make signoff SIGNOFF_WHOLE_JOBS=8 SIGNOFF_FLAGS=--release`` in a
fresh clone of commit 523186b inside the project's parent folder, with an
empty build folder and an empty HOME. It started at 04:49 and ended at
08:28 (3 h 39 min), and its steps took the times in the following table.

==========================================================  ===============  ==========
Step                                                        Threads or jobs  Time
==========================================================  ===============  ==========
synthesis and layouts of release 1.0 and ``ime5``, the      8 and 7          13 min
ECO stage of release 1.1 and both GDS, side by side
sign-off of ``signoff/ime_eco.toml``                        ``-j 8``         65 min
own checks of release 1.1                                   up to 8          32 min
sign-off of ``signoff/ime5.toml``                           ``-j 8``         69 min
own checks of ``ime5``                                      up to 8          36 min
==========================================================  ===============  ==========

The final DEFs of release 1.0, release 1.1 and ``ime5`` equal those of runs
26, 30 and 41 byte for byte, and the GDS of ``ime5`` equals run 41's. Both
sign-off runs compared their figures with ``runs/signoff.csv`` and ended as
follows, with the notes left out:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  placement    4 of 4 items passed, 116 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  structure    7 of 7 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  bench        16 of 16 items passed, 311 s
   PASS  grid         7 of 7 items passed, 317 s
   PASS  coverage     3 of 3 items passed, 376 s
   PASS  crossings    9 of 9 items passed, 475 s
   PASS  lvs          7 of 7 items passed, 931 s
   PASS  rtl          6 of 6 items passed, 1231 s
   PASS  parasitics   3 of 3 items passed, 1507 s
   PASS  electrical   19 of 19 items passed, 1507 s
   PASS  slack        63 of 63 items passed, 1515 s
   PASS  corners      14 of 14 items passed, 1523 s
   PASS  power        4 of 4 items passed, 1933 s
   PASS  macros       15 of 15 items passed, 1960 s
   PASS  gatesim      24 of 24 items passed, 2283 s
   PASS  ir           2 of 2 items passed, 2400 s
   PASS  exceptions   3 of 3 items passed, 3168 s
   PASS  clocks       24 of 24 items passed, 3169 s
   PASS  constrained  26 of 26 items passed, 3169 s
   PASS  sdc          30 of 30 items passed, 3171 s
   PASS  routing      6 of 6 items passed, 3380 s
   PASS  mutants      2 of 2 items passed, 3923 s
   PASS  drc          3 of 3 items passed, 4131 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ime5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   SIGNOFF PASS ime_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of ``ime5``'s report equals run 42's but the simulator's run
time. The worst setup check of the shift mode is the recovery of ``rst_n``
at +198.3 ps, which the records of runs 40 and 42 had first given as the
worst data setup (+446.8 ps). The mutant check again left the two survivors
of run 38, the clock gate's test enable and the fill completion of
``rtl/ime_req_out.sv``, line 87. The second is caught by ``make
ime5-extra-bench``, which sign-off does not count. Every own check of both
configurations passed: for release 1.1 the floorplan, final layout, clock,
route gate, fast arcs, scan inputs, scan shift, four-state reset,
equivalence, IR per pad macro group and the unit bench of the pad
generator, and for ``ime5`` the same checks with the drop-in comparison, the
unit bench at five units, the ring monitor and the fill-order bench.
