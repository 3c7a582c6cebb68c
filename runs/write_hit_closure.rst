.. =============================================================================
.. write_hit_closure.rst: announced tag writes, layout runs 20 to 22
.. =============================================================================

=====================================================
Runs 20 to 22: write hit bound and the new layout
=====================================================

1 Cause
=======

A write hit accepted 2 cycles behind a read miss issued its tag read in the
cycle of the miss's victim tag write, and one accepted about 31 cycles behind
it in the cycle of the fill's tag write. Issue stopped for the tag port, so
the write took 7 cycles against the specification's 6. The bench of commit
04497dd, run on the RTL of f75f64d, shows it:

.. code-block:: text

   CHECK ERROR: write hit 0x0000404b00, 2 cycles behind a read miss, took 7 cycles, limit 6
   CHECK ERROR: write hit 0x0000103280, 31 cycles behind a read miss, took 7 cycles, limit 6
   CHECK ERROR: write hit 0x0000103200, 2 cycles behind two read misses, took 9 cycles, limit 6
   FIGURE write_hit_latency_behind_miss_cycles 9

2 Fix
=====

Commit a8e8386 announces every tag write two cycles ahead and lowers
``n_req_ready`` for the cycle before it (specification, section 5.2). The
victim write moves two cycles after its allocation, so stage 1 checks its
result against the allocations of its own cycle and the two before. Pins are
gathered for stage 1 behind an allocation, so two misses no longer hold each
other for a cycle. With the same bench every probed write hit took 6 cycles
and every read hit 3, and the lookup pipeline model with the new rule ran
clean (``doc/models.rst``).

3 Layout
========

The new netlist has 79,724 cells (79,301 before). Run 20 used the repair
margins of run 17 and ended at +4.8 ps of setup in the flow's extraction. Its
worst path ran from a tag macro through the BIST comparator to a failing
address flop, behind three hold buffers. Detailed routing had moved the
worst slack from +4.5 ps at global route to +4.8, where run 17 gained 11 ps.
The setup margin of repair was raised to 15 ps at global route and 12 ps in
the ECO (commit 9f399b2), and run 21 ended as given below.

=====================  =========  =========
Figure (flow)          Run 20     Run 21
=====================  =========  =========
setup after global rt  +4.5 ps    +17.7 ps
setup, SS, func        +4.8 ps    +21.7 ps
hold, FF               +7.8 ps    +8.1 ps
shift setup, SS        +164.1 ps  +283.2 ps
router violations      0          0
=====================  =========  =========

Run 22 is the sign-off slack and electrical groups on run 21, with the port
budgets of every mode in the constraints. Both passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1280 s
   PASS  slack        63 of 63 items passed, 1284 s

Its worst setup path at SS runs from ``s_wdata_ready`` to the write path's
skid count at +23.0 ps in func and bist, and hold is +8.1 ps at FF in every
mode.

Run 23 rebuilt the layout from synthesis with the port budgets of every mode
(commit 1e3581d), because the synthesis inputs now include the port
constraints. It ended with the figures of run 21 to the last digit of the
summary (setup +21.678 ps, hold at FF +8.073 ps, shift setup +283.195 ps),
since the new budgets only add shift-mode port delays and scan input delays
that the repair did not need to act on. The scan description, pin table and
BIST macro table were written from it, and ``make scan-sim`` passed against
the new description.
