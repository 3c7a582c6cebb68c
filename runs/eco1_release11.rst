.. =============================================================================
.. eco1_release11.rst: functional ECO 1 and release 1.1
.. =============================================================================

==============================================================
Runs 30 to 32: functional ECO 1 on the layout of release 1.0
==============================================================

Release 1.1 is commit a1c8db4, signed off by run 32 (section 6).

1 Cause
=======

In release 1.0 a write hit reserved the pad macro of its next block as soon
as the block was at the front of the write stream and its beat was buffered,
whether or not a south write credit was free. While the controller withheld
``s_wdata_ready``, every fill for that macro waited, and because the fill
register holds one refused block, every later fill waited too. Reads already
sent south therefore waited for the south write channel. The interface of
release 1.0 made this safe only by requiring the controller to take write
beats independently of write requests.

The change lets the controller wait for a write's request before it takes
the write's beats, and reserves a macro only in a cycle in which the write
issues. The RTL patch is one line of ``rtl/ime_write_path.sv``
(``eco/rtl.patch``):

.. code-block:: text

   -  assign w_reserve = front_ready & beat_ready & ~front_bypass;
   +  assign w_reserve = front_ready & beat_ready & credit_ready & ~front_bypass;

With it the reservation equals the write issue. The hang first given for
this change (a full read-return buffer holding a read in the south request
queue ahead of the write whose beats used up the credits) was traced in the
waves on release 1.0 and does not occur: the lookup stops at 30 counted
reads, at most 32 reads are outstanding, and the buffer holds 32 lines, so no
read waits for a buffer line in that queue. The message model agrees (IME
Inline Memory Encryption: Models, section 2.4). The bench's hang case
therefore uses a controller that also takes no request while a read that it
has taken is owed north.

2 ECO stage
===========

``flow/eco_function.tcl`` reads the routed database of release 1.0
(``build/flow/final.odb``, which make rebuilds from the frozen sources), finds
the ``beat_ready`` and ``credit_ready`` registers of the write path by name,
and takes the functional loads of ``beat_ready``'s output. Scan inputs, and
buffers that lead only to scan inputs, stay on the register. ``beat_ready``
is read only by the issue and the reservation terms, so an OR of the two
registers' inverted outputs in front of that load gives the patched
reservation and leaves the issue as it was. The stage log of run 30 shows the
one load, the gate and the three nets:

.. code-block:: text

   eco_function: load _6299_/B of _4612_
   eco_function: gate eco1_beat_credit OR2x2_ASAP7_75t_L at 220266 153900, load at 220266 153360
   eco_function: nets routed again 3: _4612_ _4610_ eco1_beat_credit_n

The fillers are removed, every other cell is locked while the detailed
placer legalizes the gate one row above its load, and the fillers are put
back (147,752 before, 147,753 after). Incremental global routing and detailed
routing then route the three nets, with no router violation. The stage took
30 s at 8 threads, and with synthesis of the patched RTL and the GDS the ECO
adds about 4 minutes to a build.

The picture shows the gate (the green box at the top) and the three nets
routed again (yellow): its two inputs come from the registers about 50 um to
the south, and its output goes to the load beside it. Only the cells of the
centre band are drawn (``make eco-picture``, layout of run 30).

.. image:: ../doc/eco_region.png
   :width: 160

3 Checks of the ECO
===================

Run 30 is ``signoff run signoff/ime_eco.toml`` with every check but bench,
coverage, mutants and gatesim, and ``--record``, on the ECO stage's layout of
run 26. Every check that ran passed; goals failed only on the bench figures
that the run did not measure. The frozen check compared the layout with
release 1.0's final DEF:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 617 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass layer/M7: 0 changes
   figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3
   PASS  equiv        6 of 6 items passed, 554 s
   PASS  rtl          6 of 6 items passed, 1479 s
   PASS  slack        63 of 63 items passed, 1898 s
   PASS  drc          3 of 3 items passed, 6049 s

The equivalence check compared the ECO's netlist with the resynthesized
patched RTL (79,813 cells). ``make eco-eqcheck`` proved the ECO's routed
netlist equal to the patched RTL in under two minutes, with the stages of
that synthesis as hints; with the release's stages the proof had not ended
after 13 minutes and was stopped. On the bad copy of ``make eco-eqcheck-bad``,
whose gate reads ``beat_ready`` on both inputs, the checker ended undecided
after its 30-minute budget (exit 2), so the check failed as it must; a run
against the unpatched RTL ended the same way.

Run 31 is ``signoff run signoff/ime_eco.toml --only
lock,design,bench,coverage,mutants --record`` and ``--only gatesim`` on the
patched sources:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 558 s
   PASS  coverage     3 of 3 items passed, 561 s
   PASS  mutants      2 of 2 items passed, 1160 s
           note: survivor 2 (all): .../rtl/ime_clock_gate.sv:12: u_pad_store.g_macro[0].u_sram.u_clock_gate.test_enable
           stuck at 0 at pin SE of u_write_path.g_buffer[0].u_sram.u_write_clock_gate.u_icg
   PASS  gatesim      24 of 24 items passed, 958 s

Lines are 99.2% and branches 98.8% covered, as in run 26. The branch that
run 27 had gained, a round unit keeping a finished block in the ring
(``ime_aes_round.sv``, line 201), is no longer reached from the ports, as
expected; the pad generator's unit bench reaches it. The mutant draw caught
29 of 30 and 20 of 20 in control, with the survivor of release 1.0, and no
mutant of the ring survived.

The own checks of the release, given the ECO's files, passed on the layout of
run 30: ``check-floorplan``, ``eco-check-final``, ``eco-check-clock``,
``eco-check-fast-arcs``, ``eco-check-scan-inputs``, ``eco-x-check`` and
``eco-scan-sim`` (on the routed ECO netlist, with the release's chains).

4 Bench cases
=============

``make eco-bench-release`` runs the patched bench's ordering and
rdata_stall runs on the release RTL. Both fail, with these lines (run 30):

.. code-block:: text

   CHECK ERROR: 0 of 4 read misses returned north in half 0 while s_wdata_ready was held low, so a waiting write held back their fills
   CHECK ERROR: 0 of 4 read misses returned north in half 1 while s_wdata_ready was held low, so a waiting write held back their fills
   CHECK ERROR: drain: 0 requests queued, 2 south requests expected, 2 writes and 1 reads open, 8 beats buffered
   CHECK ERROR: 0 read misses returned north during a write hold of 400 cycles at 0.000 pad blocks per cycle, expected 15 at 0.20

The first two are the inverted drain stall, the third is the hang with the
request-first controller, ended by the case's drain deadline, and the last
is the write hold of ``test=rdata_stall``. On the ECO's RTL all twelve runs
pass (run 31), with 4 of 4 reads returned in each half of the inverted
stall, 17 of 20 reads returned during the 400-cycle write hold at 0.200 pad
blocks a cycle (``miss_pad_blocks_per_cycle_during_write_hold``), and 0.202
after the hold (``miss_pad_blocks_per_cycle_after_write_hold``).

``make pad-gen-bench`` checked 7,024 blocks of 1,756 jobs against the bench's
own AES at two round units, with fill-port holds of up to 301 cycles; 23
blocks were seen to go round the ring. ``make pad-gen-bench-bad`` failed on a
copy that drops such a block (5 blocks never left, 38,885 errors).

5 Before and after
==================

The following table compares the sign-off figures of release 1.0 (run 26)
with those of the ECO's layout (run 30). Slack is the worst of each mode
and corner.

==============================  ===============  ===============
Figure                          Run 26           Run 30
==============================  ===============  ===============
setup, func and bist, SS        +22.958 ps       +22.958 ps
setup, func and bist, TT        +117.839 ps      +117.834 ps
setup, func and bist, FF        +153.179 ps      +153.179 ps
setup, shift, SS / TT / FF      +285.4 / +418.2  +285.4 / +418.2
                                / +488.1 ps      / +488.1 ps
hold, every mode, SS            +22.125 ps       +22.125 ps
hold, every mode, TT            +12.989 ps       +13.003 ps
hold, every mode, FF            +8.118 ps        +8.118 ps
power at the workload           79.244 mW        79.244 mW
static IR drop, VDD / VSS       2.01% / 1.80%    2.01% / 1.80%
wire length                     1,291,547 um     1,291,550 um
vias                            1,128,893        1,128,904
placed cells                    96,969           96,970
cell area                       11,684.95 um2    11,685.04 um2
==============================  ===============  ===============

Wire on M2, M3 and M4 grew by 1.3, 7.9 and 0.2 um and on M5 fell by 6.9 um,
and M6 and M7 are unchanged. In the stage's own timing the worst path
through the gate, from ``credit_ready`` to the clock gate of pad macro 1,
has +76.6 ps at SS in func, where the worst path through that load had
+121.1 ps before.

6 Run 32: release 1.1
=====================

Run 32 is ``make signoff SIGNOFF_WHOLE_JOBS=6 SIGNOFF_FLAGS=--release`` in
a fresh clone of commit a1c8db4 inside the project's parent folder, with an
empty build folder and an empty HOME. Two earlier tries stopped on faults of
the new make targets, which the runs above had not used: the ECO's sign-off
run named its files before ``mk/eco.mk`` defined the ECO's build folder
(fixed at b7c3c5a), and it did not make the SRAM power views that its
configuration reads (fixed at a1c8db4). Every other step of those tries
passed.

The third try started at 20:05. It rebuilt synthesis and the layout of
release 1.0, whose final DEF and GDS equal run 26's byte for byte, then the
patched copy, its synthesis, the ECO stage and the GDS; the ECO's DEF, GDS
and netlist equal those of run 30. The sign-off run compared the figures with
``runs/signoff.csv`` of runs 30 and 31 and ended as follows, with the notes
left out:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  size         2 of 2 items passed, 108 s
   PASS  structure    7 of 7 items passed, 124 s
   PASS  design       14 of 14 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 365 s
   PASS  grid         7 of 7 items passed, 484 s
   PASS  frozen       7 of 7 items passed, 491 s
   PASS  crossings    9 of 9 items passed, 551 s
   PASS  parasitics   3 of 3 items passed, 718 s
   PASS  electrical   19 of 19 items passed, 719 s
   PASS  slack        63 of 63 items passed, 723 s
   PASS  corners      14 of 14 items passed, 725 s
   PASS  lvs          7 of 7 items passed, 782 s
   PASS  rtl          6 of 6 items passed, 1140 s
   PASS  coverage     3 of 3 items passed, 1142 s
   PASS  bench        16 of 16 items passed, 1410 s
   PASS  macros       15 of 15 items passed, 1781 s
   PASS  power        4 of 4 items passed, 1975 s
   PASS  routing      6 of 6 items passed, 2431 s
   PASS  ir           2 of 2 items passed, 2431 s
   PASS  gatesim      24 of 24 items passed, 2666 s
   PASS  exceptions   3 of 3 items passed, 3850 s
   PASS  constrained  26 of 26 items passed, 3851 s
   PASS  clocks       24 of 24 items passed, 3851 s
   PASS  sdc          30 of 30 items passed, 3853 s
   PASS  mutants      2 of 2 items passed, 4296 s
   PASS  drc          3 of 3 items passed, 4837 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ime_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report marks the run as a release and lists no check as not run. Its
figures equal those of runs 30 and 31: setup +23.0 ps, hold +8.1 ps, 79.2 mW,
IR 2.01% on VDD, lines 99.2% and branches 98.8% covered, 29 of 30 mutants and
20 of 20 in control, one cell added, none removed and three nets routed
again. The sign-off part ran from 20:23 to 21:44 at ``-j 6``.

Every own check then passed on the ECO's layout, and ``make signoff`` ended
at 22:15 with its pass line, after 2 hours and 10 minutes in all: 14 minutes
of synthesis and layout of release 1.0, 3 minutes of the ECO, 81 minutes of
sign-off and 31 minutes of own checks. The main lines are given below.

.. code-block:: text

   check_floorplan: all targets met            (placed; SLVT 14.8%, longest chain 563)
   check_floorplan: all targets met            (final; SLVT 26.2% of 96,970 cells)
   check-clock: PASS                           (clk skew 21.5 ps, insertion 362.2 ps, SRAM offset 19.1 ps from 40)
   check_route: passed, 0 pending              (0 violations, 0 unrouted nets)
   check_fast_arcs: PASS, every slow arc of 372 cell types (97014 instances) has a fast view
   check-scan-inputs: PASS                     (24 SI pins with SE at 0 in func and bist)
   scan_check: PASS no key or round-key word on scan_out, every cleared register 0
   x_tb: PASS no unknown control output in 3493 samples over four resets
   [eqcheck] Verdict: EQUIVALENT (exit 0)      (routed ECO netlist against the patched RTL)
   ir_bist: PASS, every group within 2.5%      (worst 2.05% on VDD, pad macros 18 to 21)
   pad_gen_tb: PASS                            (7,024 blocks, 23 seen to go round the ring)
   make signoff: SIGNOFF PASS and every own check passed

7 Views
=======

``make eco-views`` wrote the views of both layouts in 5 min 19 s, on the
build of runs 26 and 30, whose layout files equal run 32's byte for byte.
The abstract LEF of release 1.1 equals release 1.0's byte for byte, so its
pins and obstructions are the same, and the abstract's read-back against the
routed DEF passed (16 channels, 1,968 of 5,894 M7 tracks). The scan
description matched the netlist, and the bist models equalled the func
models at SS and FF. The timing models differ from release 1.0's by at most
0.02 ps in any arc at SS and 0.01 ps at FF, and in area by the gate's
0.088 um2. The netlist differs by the gate and its net, while the SDC of
each mode and the scan description are unchanged. ``make handoff-tables
LAYOUT_RUN=30 SIGNOFF_RUN=30`` on the ECO's views changed only the run that
the tables of ``doc/tables/`` name. ``make views-check-bad`` was not run
again.
