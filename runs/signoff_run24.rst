.. =============================================================================
.. signoff_run24.rst: make signoff from a clean checkout, run 24
.. =============================================================================

=======================================================
Run 24: make signoff from a clean checkout
=======================================================

1 Run
=====

Run 24 is ``make signoff SIGNOFF_WHOLE_JOBS=6 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit ea756b8, started at 08:17 with an empty build folder
and an empty HOME. It rebuilt synthesis and the layout at 8 threads, and its
final DEF equals that of run 23 byte for byte. It then ran ``signoff run
signoff/ime.toml --record`` over every check, which also wrote
``runs/signoff.csv``, and the project's own checks. It ended at 10:20, after 2 hours and 3
minutes: 14 minutes of synthesis and layout, 79 minutes of sign-off at
``-j 6`` and 30 minutes of own checks, most of them the IR check per pad macro
group.

2 Verdict
=========

The sign-off report ended as follows, with most notes left out. The lock
check had nothing to compare, because the clone lay outside the project's
folder, so the copy of the locked limits was not compared in this run. The
record check only wrote the figures, since the run renewed them.

.. code-block:: text

   PASS  design       14 of 14 items passed, 122 s
   PASS  placement    4 of 4 items passed, 142 s
   PASS  size         2 of 2 items passed, 142 s
   PASS  structure    7 of 7 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 350 s
   PASS  grid         7 of 7 items passed, 448 s
   PASS  crossings    9 of 9 items passed, 543 s
   PASS  lvs          7 of 7 items passed, 818 s
   PASS  bench        16 of 16 items passed, 836 s
   PASS  electrical   19 of 19 items passed, 1252 s
   PASS  parasitics   3 of 3 items passed, 1256 s
   PASS  slack        63 of 63 items passed, 1264 s
   PASS  corners      14 of 14 items passed, 1270 s
   PASS  coverage     3 of 3 items passed, 1270 s
   PASS  rtl          6 of 6 items passed, 1362 s
   PASS  power        4 of 4 items passed, 1624 s
   PASS  ir           2 of 2 items passed, 1966 s
   PASS  macros       15 of 15 items passed, 2108 s
   PASS  gatesim      24 of 24 items passed, 2812 s
   PASS  routing      6 of 6 items passed, 3072 s
   PASS  exceptions   3 of 3 items passed, 3943 s
   PASS  constrained  26 of 26 items passed, 3944 s
   PASS  clocks       24 of 24 items passed, 3944 s
   PASS  sdc          30 of 30 items passed, 3945 s
   PASS  mutants      2 of 2 items passed, 4513 s
           note: survivor 2 (all): rtl/ime_clock_gate.sv:12: u_pad_store.g_macro[0].u_sram.u_clock_gate.test_enable
           stuck at 0 at pin SE of u_write_path.g_buffer[0].u_sram.u_write_clock_gate.u_icg
   PASS  drc          3 of 3 items passed, 4760 s
           note: the deck ran on 198 of the die's 988 windows; --seed draws others
           note: 116979 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ime: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

3 Worst paths
=============

The worst setup and hold path of each mode at SS and FF is given in the
following table, from the sign-off timing reports (5% OCV, 21 ps setup and 8
ps hold uncertainty, extracted parasitics). In shift the registers run at 10
ns, so the worst setup path there is the core reset's recovery, bounded at
694 ps by the constraints.

=====  ======  =====  ==========  ======================================  ====================================================
Mode   Corner  Check  Slack (ps)  Start                                   End
=====  ======  =====  ==========  ======================================  ====================================================
func   SS      setup  +23.0       ``s_wdata_ready`` (input)               ``u_write_path.skid_count[1]``
func   SS      hold   +22.1       ``u_mbist.u_pads.op_addr[0]``           ``u_write_path.g_buffer[1].u_sram.read_addr[4]``
func   FF      setup  +153.2      ``u_pad_store.g_macro[6]`` macro        ``u_pad_store.g_macro[6].u_sram.bist_fail_addr[3]``
func   FF      hold   +8.1        ``u_lookup.l2_way[0]``                  ``u_miss_ctrl.done_now``
shift  SS      setup  +285.4      ``rst_n`` (input)                       ``u_north_reset_sync.released``
shift  SS      hold   +22.1       ``u_mbist.u_pads.op_addr[0]``           ``u_write_path.g_buffer[1].u_sram.read_addr[4]``
shift  FF      setup  +488.1      ``rst_n`` (input)                       ``u_north_reset_sync.released``
shift  FF      hold   +8.1        ``u_lookup.l2_way[0]``                  ``u_miss_ctrl.done_now``
bist   SS      setup  +23.0       ``s_wdata_ready`` (input)               ``u_write_path.skid_count[1]``
bist   SS      hold   +22.1       ``u_mbist.u_pads.op_addr[0]``           ``u_write_path.g_buffer[1].u_sram.read_addr[4]``
bist   FF      setup  +153.2      ``u_pad_store.g_macro[6]`` macro        ``u_pad_store.g_macro[6].u_sram.bist_fail_addr[3]``
bist   FF      hold   +8.1        ``u_lookup.l2_way[0]``                  ``u_miss_ctrl.done_now``
=====  ======  =====  ==========  ======================================  ====================================================

Paths that touch an SRAM pin rest on the macros' typical-only views and are
estimates.

4 Power and IR
==============

The power check gave 79.2 mW at the typical corner in the sustained
workload, of which 45.4 mW in the SRAMs (39.6 mW at the specification's
figures). The IR check, fed at the 400 VDD and 350 VSS points of
``signoff/ime_power.toml``, logged these lines:

.. code-block:: text

   ir/VDD.log: Worstcase IR drop: 1.40e-02 V
   ir/VDD.log: Percentage drop  : 2.01 %
   ir/VSS.log: Worstcase IR drop: 1.26e-02 V
   ir/VSS.log: Percentage drop  : 1.80 %

5 Own checks
============

Every own check passed, and ``make signoff`` ended with its pass line. The
main lines of each are given below.

.. code-block:: text

   check_floorplan: all targets met            (placed; SLVT 14.8%, longest chain 563)
   check_floorplan: all targets met            (final; SLVT 26.2% of 96,969 cells)
   check-clock: PASS                           (clk skew 21.5 ps at SS, pclk 2.5 ps)
   check_route: passed, 0 pending
   check_fast_arcs: PASS, every slow arc of 372 cell types (97013 instances) has a fast view
   check-scan-inputs: PASS
   scan_prepare: 24 chains, 13028 flops, longest 563, 1254 shift cycles
   scan-sim: PASS
   x-check: PASS
   [eqcheck] Verdict: EQUIVALENT (exit 0)
   ir_bist: PASS, every group within 2.5%
   make signoff: SIGNOFF PASS and every own check passed

The IR check per pad macro group read the worst drop of 2.05% on VDD for pad
macros 18 to 21 and 1.86% on VSS for pass 5. On the all-macros case it read
13.83 mV on VDD and 12.60 mV on VSS, against sign-off's 14.04 and 12.60 mV.

``make views`` then wrote every hand-off view from this build in 130 s, and
its read-back of the abstract against the routed DEF, its check of the scan
description and its comparison of the bist and func timing models passed.
