.. =============================================================================
.. release_run25.rst: release bars on the layout of run 24
.. =============================================================================

=========================================
Run 25: release bars on the run 24 build
=========================================

1 Run
=====

Run 25 is ``signoff run signoff/ime.toml --release -j 6`` in a clone of
commit 0ee9067 inside the project's parent folder, so that the lock check
compared the locked limits, with its build folder linked to the clean build
of run 24. Between ea756b8, which run 24 built, and 0ee9067 only documents,
pictures, generated tables and ``runs/`` changed, so the layout and every
sign-off input other than the record file are those of run 24. It started at
10:03 and ended at 11:20, while a trial of the CI command ran beside it.
``make signoff`` itself was not repeated at 0ee9067.

2 Verdict
=========

The release run compared the figures with ``runs/signoff.csv`` of run 24 and
ended as follows.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 87 s
   PASS  size         2 of 2 items passed, 104 s
   PASS  structure    7 of 7 items passed, 112 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  grid         7 of 7 items passed, 149 s
   PASS  crossings    9 of 9 items passed, 382 s
   PASS  equiv        6 of 6 items passed, 416 s
   PASS  lvs          7 of 7 items passed, 574 s
   PASS  coverage     3 of 3 items passed, 635 s
   PASS  rtl          6 of 6 items passed, 923 s
   PASS  parasitics   3 of 3 items passed, 1214 s
   PASS  electrical   19 of 19 items passed, 1215 s
   PASS  slack        63 of 63 items passed, 1222 s
   PASS  corners      14 of 14 items passed, 1226 s
   PASS  power        4 of 4 items passed, 1609 s
   PASS  bench        16 of 16 items passed, 1970 s
   PASS  macros       15 of 15 items passed, 2044 s
   PASS  ir           2 of 2 items passed, 2151 s
   PASS  routing      6 of 6 items passed, 2570 s
   PASS  gatesim      24 of 24 items passed, 2882 s
   PASS  exceptions   3 of 3 items passed, 3975 s
   PASS  clocks       24 of 24 items passed, 3976 s
   PASS  constrained  26 of 26 items passed, 3976 s
   PASS  sdc          30 of 30 items passed, 3977 s
   PASS  mutants      2 of 2 items passed, 4208 s
   PASS  drc          3 of 3 items passed, 4683 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release and lists no check as not run. The
record check passed 23 of 23 items against the figures of run 24.
