.. =============================================================================
.. repairs.rst: runs of the RTL and constraint repairs
.. =============================================================================

=====================================================
Runs 60 to 70: repairs of the RTL and the constraints
=====================================================

Four faults of release 2.0 were mended in the RTL and the constraints that
the two-unit block and ``ime5`` share (``doc/design_review.rst``, section 5):
the BIST drain missed a transfer taken in the cycle after a drain state
change, a ``REGION_ATTR`` write could be seen torn, an asynchronously
asserted reset was sampled as data by flops that it did not clear, and the
case analysis on the BIST select left every path from that flop untimed. The
repairs change the netlist, so both configurations were laid out again by
the flow rather than by an ECO. Trial layouts ran in other build folders
from the scripts of their time, at eight threads for the two-unit block and
seven for ``ime5``.

1 The constraint change alone (run 60)
======================================

Run 60 laid out both configurations from the RTL of release 2.0 with the
BIST select no longer held by case analysis. Every path from
``u_regs.bist_select`` met 694 ps at placement and after routing. The flow
ended at +6.4 ps for the two-unit block (worst path ``n_wdata_valid`` to
``u_write_path.no_data_ahead``) and +9.1 ps for ``ime5`` (a BIST comparator
of pad macro 18). In this layout of ``ime5`` the ring lay in the east half of
the band, as in revision 2.1.

2 Layouts of the repaired RTL (run 61)
======================================

Run 61 laid out the repaired RTL. The two-unit block ended at +21.7 ps
(``s_rdata[64]`` into ``u_read_path.south_data``), hold +7.6 ps at FF, and
every own check of it passed on this layout: floorplan, final, clock
(insertion 355.0 ps, SRAM offset within 15.4 ps), route gate, fast arcs, scan
inputs, scan shift against the new scan description, four-state reset, the
unit bench and equivalence (proved in 26 s).

``ime5`` ended at -25.6 ps, TNS -185.5 ps, on the read trees and the BIST
comparators of the west pad macros:

.. code-block:: text

   -25.6 func u_pad_store.g_macro[0].u_sram.u_macro -> u_pad_store.p_rsp_pad[28]
   -20.5 func u_pad_store.g_macro[4].u_sram.u_macro -> u_pad_store.g_macro[4].u_sram.bist_fail_addr[2]
   -12.2 func u_pad_store.g_macro[5].u_sram.u_macro -> u_pad_store.g_macro[5].u_sram.bist_fail_addr[6]

The ring had moved to the band's west half (cells from x = 1 to 218 um, mean
63 um), and the read trees' response registers to the east of it (mean x
254 um, against 203 um in run 60). The net from pad macro 0's first tree
buffer to the next one ran 179 um for 30 um of distance round the ring's
buses, and the buffer behind it took 125.6 ps.

3 The read trees of ime5 (runs 62 to 68)
========================================

The following placements were tried from the database of run 61, each judged
at global route or earlier.

====  ==========================================================  ======================================================
Run   Change                                                      Result
====  ==========================================================  ======================================================
62    the 256 response registers fenced in 40 x 16 um at the      527 tracks of overflow against 28, -157.8 ps after
      pad rows' centre                                            repair at global route; stopped
63    the ring fenced east of 52% of the core width               676 tracks of overflow, -191.1 ps at global route;
                                                                  stopped
64    the ring fenced east of 28%                                 5,276 tracks of overflow, -104.6 ps after the tree;
                                                                  stopped
65    routability-driven global placement                         the same placement as run 61; stopped
66    initial placement with the ring fenced in the east half,    the ring ended in the west half again; stopped
      then the main placement from there
67    global placement at 62% density, the outline's              +11.7 ps after repair at global route, overflow
      utilization, instead of 70%                                 18 tracks. After the ECO stage -11.6 ps on the
                                                                  comparator of pad macro 4 only
68    run 67 with a last repair in the ECO stage                  +7.8 ps, TNS 0, hold +6.5 ps at FF, no router
                                                                  violation
====  ==========================================================  ======================================================

At 62% the ring still lies in the west half, but the read trees route
without the detours, and the response registers of run 67 are no closer to
the centre (mean x 261 um). In run 67 the ECO stage reached -2.4 ps after its
routing, and the second clock balance on the final wires, which holds the
register skew under 40 ps, took it to -11.2 ps. The threshold-only repair
after it changed six cells. The comparator of pad macro 4 sits 65 um from its
macro, and its first gate took 149.3 ps behind the wire from the macro pin.
The ECO stage now repairs once more with every move where setup is still
negative after the balance, and routes the changed nets again: 43 nets in
run 68. The two-unit layout does not reach that step and is unchanged.

4 CI trials (runs 69 and 70)
============================

Run 69 was ``.ci/run`` in a fresh clone of commit da1bc3e with an empty
HOME. It failed in the sign-off's design check of both configurations:

.. code-block:: text

   fail bench/runs: 16 runs (at most 12)
   fail bench/inside: 42 places where the bench reaches inside the design:
        build/src/tb/ime_tb.sv:4628 dut.u_apb_bridge, ...

The reset skew case forced and deposited the bridge's flops from the bench,
which a gate-level netlist does not have, and each new case had a run of its
own. The reset skew case moved to a bench of its own
(``tb/ime_reset_skew_tb.sv``, ``make reset-skew-bench``), and the three
portable cases joined the runs ``bist_entry``, ``random`` and ``rotate`` within
the bench's 400,000 cycles a run.

Run 70 was ``.ci/run`` in a fresh clone of commit f35e2f0. It passed in
21 min 35 s. Both layouts came out byte for byte as runs 61 and 68. Mutants
passed with three survivors, each of which changes nothing at the ports:

.. code-block:: text

   survivor 2 (all): rtl/ime_clock_gate.sv:12: ...u_clock_gate.test_enable stuck at 0 at pin SE
   survivor 24 (all): rtl/ime_reset_sync.sv:18: u_south_reset_sync.meta stuck at 1
   survivor 111 (control): rtl/ime_pad_store.sv:83: 'w_index == 5'(m)' stuck at 1, in the logic
                           of u_pad_store.g_macro[4].w_select

Survivor 2 removes only clock edges at which the buffer macro's write enable
is low. Survivor 24 releases the south port gates one edge earlier, while the
flops behind them are still held at 0 by the clocked core reset. Survivor 111
enables pad macro 4 for a read in every cycle in which the write stream
issues to any macro. The read goes to the address of the fill or prefetch
that wants the macro, whose grants do not change, so only the macro's power
differs.

5 Release run and the record (runs 71 to 73, 76)
================================================

Run 71 was ``make signoff SIGNOFF_FLAGS='--release --record'`` in a fresh
clone of commit f35e2f0 with an empty HOME. Both layouts came out byte for
byte as runs 61 and 68, in 8 min. Both sign-off runs stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Every own check of both configurations that does not read the sign-off
passed on these layouts: floorplan, final, clock, route gate, fast arcs,
scan inputs, scan shift, four-state reset, equivalence (proved), the unit
bench, the reset skew bench, and for ``ime5`` the drop-in check, the ring
monitor and the fill-order bench. The IR check per pad macro group failed for
want of the sign-off's power table. The run took 13 min 41 s. The own checks'
figures are given in the following table.

==========================  ================  ================
Check                       ``ime``           ``ime5``
==========================  ================  ================
SLVT share                  21.6%             25.0%
longest chain               563               598
``clk`` register skew       26.3 ps           31.3 ps
``clk`` largest insertion   355.0 ps          392.5 ps
SRAM offset from 40 ps      within 15.4 ps    within 17.9 ps
==========================  ================  ================

The record was then written by runs of their own in the same clone, which
rebuilt nothing: run 72, ``make signoff-run SIGNOFF_FLAGS=--record`` (41 min),
and run 73, ``make ime5-signoff-run SIGNOFF_FLAGS=--record`` (49 min). Both
ended in SIGNOFF PASS with 28 checks passed, the lock compared, and the
record written:

.. code-block:: text

   SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ime5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The IR check per pad macro group then passed for both (every group within
2.5%). The main figures are given in the following table, against the
record that they replaced.

======================  ===================  ===================  ===================  ===================
Figure                  ``ime``, run 72      ``ime``, record      ``ime5``, run 73     ``ime5``, record
======================  ===================  ===================  ===================  ===================
setup, func and bist    +27.6 ps             +23.0 ps             +20.0 ps             +21.7 ps
hold at FF              +7.4 ps              +8.1 ps              +6.4 ps              +8.0 ps
power                   77.38 mW             79.24 mW             76.66 mW             76.67 mW
cell area               11,438 um2           11,685 um2           14,491 um2           14,354 um2
synthesized cells       79,568               79,724               104,556              104,703
exceptions              10                   11                   10                   11
======================  ===================  ===================  ===================  ===================

The one exception fewer is the case analysis on the BIST select. Mutants
caught 28 of 30 and 19 of 20 in control for ``ime``, 27 of 30 and 19 of 20 for
``ime5``, whose fourth survivor is the fill completion of
``rtl/ime_req_out.sv`` that ``make ime5-extra-bench`` catches.

Run 76 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 4bc3a44, whose code is that of f35e2f0, with an empty HOME. It rebuilt
both layouts and compared both sign-off runs with the record of runs 72 and
73. Every figure equalled the record, and the make target ended as follows:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ime5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff: SIGNOFF PASS and every own check passed

The IR check per pad macro group passed for both (every group within 2.5%).
The run took 2 h 40 min, sharing the host with the layout trials of runs 77
and 78.

6 Release 1.1's pins (runs 74 and 75)
=====================================

The pin stage of the two-unit block places pins by the netlist. Runs 60 and
61 moved 719 of the 763 pins against release 1.1, on the same edges and
layers, and ``ime5`` takes its pins from the two-unit block. Run 74 placed
every pin as release 1.1's pin list (``doc/tables/pins.rst`` of run 30) gives
it. The pin placement gave that list back byte for byte, and the flow ended
at +12.9 ps for the two-unit block and +5.9 ps for ``ime5``. Run 75, a fresh
clone of commit 23f4d86, rebuilt both layouts byte for byte, and two own
checks failed on them:

.. code-block:: text

   MISS  every scan flop on a chain (12670 of 13029)
   MISS   clk largest insertion at slow          431.0 ps (limit 400.0 ps)

The first is the routed-layout check, whose tracer stops at a CKINVDCx20
that repair put on the output of ``u_pad_gen.take[0]``, the chain's 204th
flop. The second is real: the tree of ``ime5`` reached its registers from
398.7 to 437.1 ps before the ECO stage, whose balance passes speed up late
leaves but do not shorten the tree. The change was taken back, and the pins
stay open.

7 Release 1.1's pins with a stronger clock trunk (runs 77 to 79)
================================================================

Run 77 read the tree of ``ime5`` built on the placement with release 1.1's
pins. Every register arrived about 45 ps later than in run 68, evenly over
the die. A clock gate of the lookup (``u_lookup.clockgate$_38``), whose
bank was spread from y = 6 um to y = 148 um, was not copied and kept a
subtree of two more levels below it, and the builder balanced the whole tree
to that branch. The trunk used BUFx8 where run 68's had BUFx16f and BUFx12.
The tree stage alone was run again on the same placement with three buffer
lists, at four threads:

==============================================  =================  ===========
Buffer list (root)                              Largest insertion  Gate copies
==============================================  =================  ===========
BUFx4, BUFx8, BUFx12 (BUFx16f), as released     447.4 ps           604
BUFx4, BUFx8, BUFx12, BUFx16f (BUFx16f)         362.8 ps           866
BUFx8, BUFx12, BUFx16f, BUFx24 (BUFx24)         359.3 ps           887
==============================================  =================  ===========

Run 78 laid out both configurations with the pins from release 1.1's pin
list and BUFx16f in the buffer list. The pin table written from its routed
DEF equals release 1.1's in every row. Every layout check passed: floorplan,
final (with the scan tracer passing CKINV cells), clock, route gate and the
drop-in check. The figures are given in the following table.

==========================  ================  ================
Figure                      ``ime``           ``ime5``
==========================  ================  ================
``clk`` largest insertion   325.8 ps          375.5 ps
flow setup, func, SS        +28.3 ps          +2.5 ps
flow hold, FF               +7.8 ps           +7.0 ps
router violations           0                 0
==========================  ================  ================

The sign-off's slack group on ``ime5`` failed in func and bist:

.. code-block:: text

   fail setup/func/SS: -0.004586 ns (at least 0), n_req_valid to u_write_path.no_data_ahead$_SDFF_PP1_/D; 6 of 33948 endpoints miss, by 0.009989 ns in all

The capture flop's clock arrives 48 ps before the mean register arrival that
the port budgets refer to, and a hold buffer of 56 ps sits on the path. The
flow read +2.5 ps on the same layout, so its last repair, which runs only
below 0 ps, did not run.

Run 79 ran that last repair below a margin of 10 ps, with a setup margin of
12 ps. It routed 229 nets again and ended the flow at +2.6 ps, 0.1 ps better,
so repair of the data path cannot close the 48 ps of early clock. The tree
must keep the registers behind the ports near the mean arrival, which is the
next step. Sign-off was not run on run 79. None of these changes is in
release 2.2, whose layouts keep the pins of run 71.

