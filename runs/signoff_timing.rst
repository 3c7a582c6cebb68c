=====================================================
signoff_timing.rst: first sign-off timing after route
=====================================================

1. Run
======

The routed layout of 22:31 (``make final``: 0 router violations, setup
+0.85 ps and hold +6.2 ps in func by the flow's own extraction) was given
to the sign-off timing group alone (``signoff run signoff/ime.toml --only
timing``), which extracts the parasitics afresh and times the func, shift
and bist modes at the SS, TT and FF corners. No GDS, power, IR, DRC or LVS
was run, and no whole sign-off.

2. Results
==========

The parasitics and corners checks passed. The misses are listed in the
next table, as the report gives them.

=================  =====================================================  =============
Item               Worst path                                             Worst, count
=================  =====================================================  =============
setup/func/SS      ``n_wdata_valid`` to ``u_write_path.staged_data[60]``  -2.8 ps, 2
setup/bist/SS      the same                                               -2.8 ps, 2
hold/shift/SS      ``scan_in[1]`` to the SI pin of the first flop         -65.3 ps, 4
hold/shift/TT      the same                                               -53.9 ps, 4
hold/shift/FF      the same                                               -50.4 ps, 4
slew, every mode   ``load_slew20077/A``, 17 pins                          0.3209 ns
                                                                          (limit 0.32)
port buffers       30 ports meet logic with no buffer between             30 ports
=================  =====================================================  =============

3. Causes and next steps
========================

The shift hold misses are the scan inputs of four chains, which reach their
first flop's SI pin with no cell between. The flow repairs hold in func
only, where the scan inputs are held off, so nothing was put on them. Hold
repair must also run with the shift constraints, or each scan input gets a
buffer at the port, which also serves the port buffer item. The 30 ports
without a buffer are inputs and outputs whose first or last cell is logic;
the flow buffers the other ports. The setup miss of 2.8 ps on the north
write-data valid lies within the spread between the flow's extraction and
the sign-off's. The slew misses are 0.9 ps over the library limit, at
buffers that repair inserted for slew. Each of these goes to a scripted ECO
stage on the routed database.

4. Not checked
==============

Paths through the SRAM macros use their typical-only views with a 10%
derate and are estimates. The clocks, sdc, constrained and exceptions
checks of this run are not recorded here.
