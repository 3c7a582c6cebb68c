=====================================================
signoff_whole2.rst: whole sign-off of the ECO layout
=====================================================

1. Run
======

Run 15 is ``signoff run signoff/ime.toml`` over every check, at ``-j 4``,
started at 01:07 on a clean clone of commit 9955cb7 with the layout of run
14 (``eco_shift_hold.rst``). It timed the func, shift and bist modes at SS,
TT and FF on its own extraction. The configuration of that commit fed the
supply over the M9 pin shapes, not yet at the bump sites, and read the
kit's SRAM views for power.

2. Results
==========

The checks ended as given in the following table.

==============================================  ============  ===========================================
Checks                                          Result        Note
==============================================  ============  ===========================================
placement, size, design, structure, grid        pass
equiv, lvs, crossings, rtl                      pass          LVS with the SRAMs as black boxes, the kit
                                                              having no LVS deck
coverage, bench, gatesim                        pass
parasitics, corners, macros, routing            pass
slack (63 items, 3 modes x 3 corners)           pass          setup and hold met in every mode
clocks, sdc, exceptions                         pass
power, ir                                       pass          VDD 1.64%, VSS 2.23%, fed over the M9 pins
electrical                                      fail          20 pins over the slew limit, see section 3
constrained                                     open          ports without a delay in some modes, as
                                                              listed in ``signoff/pending``
drc                                             pass          198 of the die's 988 windows; 110,741
                                                              markers in 16 rules that stock blocks
                                                              break too, not judged
mutants, goals                                  pass          26 of 30 and 19 of 20 caught on the
                                                              testbench of that commit
record                                          fail          no row in ``runs/signoff.csv`` yet
==============================================  ============  ===========================================

The run took 7,112 s and ended with:

::

    SIGNOFF FAIL ime (not signed off): 25 passed; failed: electrical, record;
      open: constrained; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The electrical failure read:

::

    fail slew/func/SS: 20 pins over; worst
      u_pad_store.g_macro[31].u_sram.read_expect$_DFFE_PP_/SE 0.4453 ns (at most 0.32)

3. Slew on the scan enable tree
===============================

The 20 pins lie on the qualified scan enable of the south pad wrappers: the
SE pins of their clock gates and comparator flops, behind one load buffer at
0.445 ns and ten rebuffers at 0.374 ns. ``test_mode`` and ``scan_en`` are held
constant in every mode, so the flow's timer gave these nets no slew and slew
repair passed them by, while the sign-off check reads every pin. Slew and
load repair at global route and in the ECO stage now runs with both inputs
free (``repair_design_test_inputs_free`` in ``flow/modes.tcl``). Run 16, the
layout that followed, was timed with ``--only slack,electrical``: electrical
passed 19 of 19 items and slack 63 of 63, with setup +13.2 ps and hold
+7.9 ps.

4. Record and later layouts
===========================

The record check compares the main figures with ``runs/signoff.csv``, which
did not exist yet. It was written from run 17 (``signoff run ... --only
bench,size,placement,routing,power,slack,sdc --record``). The lock check was
not applicable, because the clone of the run had no lock folder beside it.

Run 17 doubled the M6 straps over the centre band (``flow/pdn.tcl``) after
the supply was fed at the bump sites, where run 14 read 2.60% on VSS. Its
slack, electrical, power and IR groups then passed, as given in the
following table.

===============================  ===============  ===============
Figure                           Run 14 (run 15)  Run 17
===============================  ===============  ===============
setup, worst, SS                 +13.5 ps         +17.0 ps
hold, worst, FF                  +7.9 ps          +7.9 ps
slew violations                  20 pins          0
IR, VDD, at the bump sites       2.20%            2.03%
IR, VSS, at the bump sites       2.60%            1.88%
power                            77.6 mW          77.6 mW
===============================  ===============  ===============

5. Not checked
==============

DRC, LVS, equivalence, crossings, gate-level simulation and the clock checks
were run on the layout of run 14 and not again on run 17, which differs in
its M6 straps and its repair. The deck's DRC covers a fifth of the die's
windows in one run.
