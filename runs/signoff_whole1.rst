=============================================
signoff_whole1.rst: first whole sign-off run
=============================================

1. Run
======

The whole sign-off (``signoff run signoff/ime.toml``, 4 jobs) was started at
23:22 on the routed layout and GDS of the current RTL (``make final gds``:
0 router violations). It had not finished when this record was written, at
00:15. The checks that had ended are listed in the next table; routing,
DRC, clocks, sdc, constrained, exceptions, gate-level simulation, mutants
and goals had not ended and are not recorded.

=============  =========  ===================================================
Check          Verdict    Note
=============  =========  ===================================================
lock           pass
placement      pass       4 of 4
size           pass
design         pass
structure      fail       8 unread low address bits, now listed with a reason
grid           pass       7 of 7
equiv          pass       scan_en and test_mode held at 0, scan_out not compared
crossings      fail       88 unlisted, now listed; ``--only crossings`` then
                          passed 9 of 9 (23:48)
lvs            pass       SRAMs as black boxes; no device deck for the kit
rtl            pass
coverage       pass
bench          pass       16 of 16
electrical     open       17 pins 0.9 ps over the slew limit, 30 ports without
                          a buffer (listed)
parasitics     pass
power          pass       SRAM power from the specification's figures only
slack          open       setup -2.8 ps on 2 endpoints, shift hold -65.3 ps on
                          4 scan inputs (listed)
corners        pass
ir             pass       VDD 1.66%, VSS 2.22% of the supply
macros         pass       15 of 15
=============  =========  ===================================================

2. Notes
========

The static IR drop was fed over the 19 M9 pin shapes of each rail, not at
bump sites, because the configuration gives no ``power.sources`` yet. The
figures are therefore optimistic, and the run with the bump sites of the
specification and the run for each BIST group of four pad macros remain to
be made. The SRAM power is only that of the specification's figures in
``power.macro_mw`` together with whatever the kit's views state, since the
run-time copy of the SRAM views without internal power is not built yet.
The structure and crossings failures were settings, fixed in the
configuration after this run.
