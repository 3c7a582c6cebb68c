=======================================================
signoff_whole3.rst: make signoff from a clean checkout
=======================================================

1. Run
======

Run 19 is ``make signoff`` in a fresh clone of commit 9d84541, started at
03:18 with an empty build folder and ``SIGNOFF_WHOLE_JOBS=6``. It rebuilt
synthesis and the layout to the GDS, which came out byte for byte equal to
run 17's DEF, then ran ``signoff run signoff/ime.toml`` over every check and
the project's own checks. The record file ``runs/signoff.csv`` was copied
into the clone from commit ff10f9b while the run was under way, before its
record check. It took 89 minutes in all.

2. Results
==========

The sign-off checks ended as given in the following table.

==============================================  ============  ===========================================
Checks                                          Result        Note
==============================================  ============  ===========================================
placement, size, design, structure, grid        pass
equiv, lvs, crossings, rtl                      pass          LVS with the SRAMs as black boxes
bench, coverage, mutants                        pass          mutants 29 of 30, 19 of 20 in control
parasitics, corners, macros, routing            pass
slack, electrical                               pass          setup +17.0 ps, hold +7.9 ps
clocks, sdc, exceptions                         pass
power, ir                                       pass          77.6 mW; VDD 2.03%, VSS 1.88% at the bumps
drc                                             pass          198 of 988 windows; 122,252 markers in 16
                                                              rules that stock blocks break too
goals                                           pass
gatesim                                         fail          23 of 24, see section 3
record                                          fail          4 figures missing, see section 4
constrained                                     open          as listed in ``signoff/pending``
==============================================  ============  ===========================================

The own checks all passed: ``check-floorplan``, ``check-final``,
``check-clock``, ``check-route``, ``scan-sim``, ``x-check`` and
``eqcheck``. The verdict was:

::

    SIGNOFF FAIL ime (not signed off): 25 passed; failed: gatesim, record;
      open: constrained; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    make signoff: failed: signoff-run

3. Gate-level test-mode run
===========================

::

    fail final/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL,
      after: [cycle 12370, 14168.370 ns] CHECK ERROR: APB transfer to 0x004 never completed

The test-mode run shifts all 24 chains and then pulsed ``rst_n`` alone
before the next APB transfers. On the routed netlist the shift leaves chain
data in every flop, the APB bridge's ``pclk`` half and its core-side half
included, and both are reset only by ``presetn``. The RTL has no chains, so
the RTL bench could not see this, and run 14's chain order happened to leave
the bridge in a state that answered. The interface now requires both resets
after a scan shift (IME Inline Memory Encryption: Interface, section 8.1),
and the run asserts both. ``signoff run ... --only bench,gatesim`` then
passed 16 of 16 and 24 of 24 items on run 17's netlist (commit 3375ba3).

4. Record
=========

The record written from run 17 held the figures of the bench, size,
placement, routing, power, slack and sdc checks. Its 18 compared items
matched, and four figures of the exceptions and constrained checks
(``timed_endpoints``, ``exceptions``, ``excepted_endpoints``,
``max_delays_ns``) were missing. They were added with ``signoff run ...
--only exceptions,constrained --record``.

5. Not checked
==============

The lock check was not applicable, because the clone had no lock folder
beside it. The whole run was not repeated after the test-mode fix and the
added record figures; the affected checks were run alone as given above.
