.. =============================================================================
.. release_run26.rst: release 1.0, make signoff from a clean checkout
.. =============================================================================

==========================================================
Run 26: release 1.0, make signoff from a clean checkout
==========================================================

1 Run
=====

Run 26 is ``make signoff SIGNOFF_WHOLE_JOBS=6 SIGNOFF_FLAGS=--release`` in
a fresh clone of commit 382cc35, the release commit, made inside the
project's parent folder so that the lock check compared the locked limits.
Its build folder was empty and its HOME an empty folder. It started at 11:51
and rebuilt synthesis and the layout at 8 threads in 13 minutes. The final
DEF equals that of runs 23 and 24 byte for byte. It then ran ``signoff run
signoff/ime.toml --release`` over every check, which also compared the
figures with ``runs/signoff.csv`` of run 24, and the project's own checks.
The sign-off part took 72 minutes at ``-j 6``. The run ended at 13:42, after
1 hour and 51 minutes, 26 minutes of it in the own checks.

2 Verdict
=========

The sign-off report ended as follows, with most notes left out.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 89 s
   PASS  size         2 of 2 items passed, 101 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  grid         7 of 7 items passed, 276 s
   PASS  lvs          7 of 7 items passed, 656 s
   PASS  crossings    9 of 9 items passed, 736 s
   PASS  rtl          6 of 6 items passed, 1275 s
   PASS  coverage     3 of 3 items passed, 1294 s
   PASS  bench        16 of 16 items passed, 1490 s
   PASS  parasitics   3 of 3 items passed, 1567 s
   PASS  electrical   19 of 19 items passed, 1568 s
   PASS  slack        63 of 63 items passed, 1574 s
   PASS  corners      14 of 14 items passed, 1577 s
   PASS  power        4 of 4 items passed, 1676 s
   PASS  macros       15 of 15 items passed, 2128 s
   PASS  ir           2 of 2 items passed, 2268 s
   PASS  routing      6 of 6 items passed, 2322 s
   PASS  gatesim      24 of 24 items passed, 2749 s
   PASS  exceptions   3 of 3 items passed, 3962 s
   PASS  clocks       24 of 24 items passed, 3964 s
   PASS  constrained  26 of 26 items passed, 3964 s
   PASS  sdc          30 of 30 items passed, 3965 s
   PASS  mutants      2 of 2 items passed, 4274 s
           note: survivor 2 (all): rtl/ime_clock_gate.sv:12: u_pad_store.g_macro[0].u_sram.u_clock_gate.test_enable
           stuck at 0 at pin SE of u_write_path.g_buffer[0].u_sram.u_write_clock_gate.u_icg
   PASS  drc          3 of 3 items passed, 4342 s
           note: the deck ran on 198 of the die's 988 windows; --seed draws others
           note: 116979 markers lie in 17 rules that stock blocks break too, and are not judged
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release and lists no check as not run. Its
figures equal those of run 24: setup slack +23.0 ps, hold slack +8.1 ps,
79,724 synthesized and 96,969 placed cells, 79.2 mW, lines 99.2% and
branches 98.8% covered, 29 of 30 mutants caught and 20 of 20 in control. The
worst paths of each mode and corner are those of ``signoff_run24.rst``,
section 3, and the IR check logged the same lines:

.. code-block:: text

   ir/VDD.log: Worstcase IR drop: 1.40e-02 V
   ir/VDD.log: Percentage drop  : 2.01 %
   ir/VSS.log: Worstcase IR drop: 1.26e-02 V
   ir/VSS.log: Percentage drop  : 1.80 %

3 Own checks
============

Every own check passed, and ``make signoff`` ended with its pass line. The
main lines of each are given below.

.. code-block:: text

   check_floorplan: all targets met            (placed; SLVT 14.8%, longest chain 563)
   check_floorplan: all targets met            (final; SLVT 26.2% of 96,969 cells)
   check-clock: PASS                           (clk skew 21.5 ps, insertion 362.2 ps, SRAM offset 19.1 ps from 40)
   check_route: passed, 0 pending              (0 violations, 0 unrouted nets)
   check_fast_arcs: PASS, every slow arc of 372 cell types (97013 instances) has a fast view
   check-scan-inputs: PASS                     (24 SI pins with SE at 0 in func and bist)
   scan_check: PASS no key or round-key word on scan_out, every cleared register 0
   x_tb: PASS no unknown control output in 3493 samples over four resets
   [eqcheck] Verdict: EQUIVALENT (exit 0)
   ir_bist: PASS, every group within 2.5%      (worst 2.05% on VDD, pad macros 18 to 21)
   make signoff: SIGNOFF PASS and every own check passed

4 Views
=======

``make views`` then wrote every hand-off view from this build in 2 min 19 s.
The abstract's read-back against the routed DEF passed (16 channels, 1,968 of
5,894 M7 tracks), the scan description matched the netlist, and the bist
models equalled the func models at SS and FF. Every view, the GDS and SPEF
included, equals the one built from run 24 byte for byte. ``make
views-check-bad`` failed each of its bad inputs as intended, and ``make
handoff-tables LAYOUT_RUN=26 SIGNOFF_RUN=26`` wrote the tables of
``doc/tables/``, which changed only in the run they name.

5 Runs 27 and 28: bench cases after the release
===============================================

After the release the bench gained the drain stall that sends pad blocks
round the ring, the second read held behind a full read-return buffer and
the judged write hits behind a write miss (IME Inline Memory Encryption:
Specification, section 15.1), and the scan simulation gained the data
registers of the write and read paths. Run 27 is ``signoff run
signoff/ime.toml --only bench,coverage,mutants,gatesim -j 4`` at commit
d7cadba, with the layout and netlists of run 26, followed by ``make scan-sim
scan-check-bad`` on the same build.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 306 s
   PASS  coverage     3 of 3 items passed, 561 s
   PASS  gatesim      24 of 24 items passed, 887 s
   PASS  mutants      2 of 2 items passed, 1175 s
           note: survivor 2 (all): rtl/ime_clock_gate.sv:12: u_pad_store.g_macro[0].u_sram.u_clock_gate.test_enable
           stuck at 0 at pin SE of u_write_path.g_buffer[0].u_sram.u_write_clock_gate.u_icg
   figures: ... bench_miss_pad_blocks_per_cycle_after_stall=0.201 bench_bist_cycles=20484
   SIGNOFF PARTIAL ime (not signed off): 4 passed
   scan_check: 13028 flops unloaded, 2060 unknown, 6142 in cleared registers, 88 key and round-key words sought
   scan_check: PASS no key or round-key word on scan_out, every cleared register 0
   scan-check-bad: PASS, the key and the uncleared registers on the first unload were caught

Coverage rose from 98.8% to 99.0% of branches, with lines at 99.2%. The
other figures equal those of run 26.

Run 28 repeated the same four checks at commit b584012, after the eviction
tests of ``test=latency`` and ``test=ordering`` gained lone-write probes of
their victims. A patched RTL copy that takes the next way once a set is full
had passed the old ordering run, and failed the new one with the set and
line named.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 196 s
   PASS  coverage     3 of 3 items passed, 272 s
   PASS  gatesim      24 of 24 items passed, 574 s
   PASS  mutants      2 of 2 items passed, 770 s
   SIGNOFF PARTIAL ime (not signed off): 4 passed

Its coverage and mutant figures equal those of run 27. The whole sign-off
was not repeated after 382cc35, because only the testbench, the scan
simulation's register list and documents changed.

Runs 27 and 28 did not renew runs/signoff.csv. The drain-stall case of the
ordering run added the figure bench_miss_pad_blocks_per_cycle_after_stall,
so a whole run of the release configuration at e6b3d06 ended in SIGNOFF FAIL
on the record check alone (1 figure not in runs/signoff.csv). Run 29 renewed
the record from the bench of that configuration:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 258 s
   N/A   record       9 figures were written to runs/signoff.csv, not compared

The SIGNOFF PASS of release 1.0 belongs to run 26 at 382cc35.
