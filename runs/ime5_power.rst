.. =============================================================================
.. ime5_power.rst: runs of ime5 revision 2.1
.. =============================================================================

=================================================
Runs 45 to 57: power recovery of ime5 (rev. 2.1)
=================================================

Revision 2.1 gates the clocks of ``ime5``'s register banks and places spare
cells (specification, section 17). Its layouts run in ``build/ime5/`` from
the committed scripts, at seven threads. Trial layouts ran in other build
folders from the same scripts at the state of their time.

1 Release 2.0's power (run 44)
==============================

``make power-table`` read the sign-off folder of run 44 (release 2.0, equal
to run 42) and wrote ``doc/tables/ime5/power_2_0.rst``. Its rows add up to
the report's 85.70 mW. The main rows are given in the following table.

===========================  ========  ==========================================
Row                          mW        Note
===========================  ========  ==========================================
registers                    20.78     13,845 flops, 2,816 behind a gate
clock network                9.22      887 tree buffers and 74 gates
combinational cells          10.19     of which 3.43 in repair buffers
SRAM macros                  45.52     39.60 fixed by the limits
total                        85.70
===========================  ========  ==========================================

2 make signoff-1.1 alone (run 45)
=================================

``make signoff-1.1 SIGNOFF_WHOLE_JOBS=8`` ran in a fresh clone of commit
b15ccb2 with an empty HOME, from 09:46 to 11:37. It ended in "make
signoff-1.1: SIGNOFF PASS and every own check passed" (``SIGNOFF PASS
ime_eco: 30 passed``). It took 1 h 51 min: 18 min for the layouts of
releases 1.0 and 1.1, 63 min of sign-off and 29 min of own checks. The
machine was shared with the layout trials below for the whole run, so the
time is an upper bound.

3 Inferred gates and the scan stitch (runs 46 and 47)
=====================================================

Run 46 synthesized the five-unit RTL with gates inferred on banks of 8 to 32
bits and every port-fed bank excluded: 341 gates on 7,049 flops. No gate
enable read a port (``make ime5-gate-enables``). A first synthesis without
the exclusions had 68 such gates, on the request entries, the tracker, the
write data stages, the north read data and the APB holding registers, and
``scripts/clock_gate_table.py`` failed on it (16 banks).

The tree of run 46 had 1,910 buffers against 863 in run 41, and 829 of them
sat behind 156 gates whose banks span up to 100 um. The chains were still
stitched by location alone, so neighbours on a chain hung on different
branches: before repair, 502 scan inputs missed hold at the fast corner
against 118 in run 41, and the tree and global-route stages added about
3,700 and 5,164 hold buffers (656 and 2,850 in run 41).

Run 47 stitched the flops of each gate together within their strip. The
scan inputs that miss hold before repair fell to 79, and the two stages
added 395 and 1,653 hold buffers. Its largest insertion at the tree was
369.2 ps. The routed layout missed setup by 34.4 ps from a pad macro's read
data to the gate of a BIST fail flag, and by 7.6 ps at the pad response
registers, whose gates need their enables before the read data settles.

=============================  ========  ========  ========
Figure                         Run 41    Run 46    Run 47
=============================  ========  ========  ========
inferred gates                 0         341       341
tree buffers                   863       1,910     1,717
hold buffers, tree stage       656       ~3,700    395
hold buffers, global route     2,850     5,164     1,653
setup at global route, SS      +16.9     +13.1     +2.6
final setup, SS (flow)         +16.5     not run   -34.4
=============================  ========  ========  ========

``signoff run signoff/ime5.toml -D layout=build/ime5h/flow --only power``
on run 47 read 72.19 mW against 85.70 mW: registers 8.99 mW (20.78), clock
network 8.08 mW (9.22) and combinational cells 9.54 mW (10.19), by unit in
``runs/power_run47.rst`` (``make power-table``). The fail
flags, their addresses and the pad responses then lost their gates
(``tools/synth_gating.tcl``), which leaves 289 gates on 6,401 flops.

4 Layout of revision 2.1 (runs 48 and 49)
=========================================

Run 48 was the first layout with the final gating and the spare cells. Its
tree reached 440.1 ps of insertion at the tree stage, two levels deeper than
run 47's, and after the tree the port paths of the write stream missed setup
by 35.1 ps (``n_wdata_valid`` to ``no_data_ahead``). Its gated banks with a
tree behind their gate spanned 78 um (width plus height) on average, against
24 um for the gates that drove their flops directly. With the builder
allowed to copy the inferred gates (641 copies), the same placement gave 883
tree buffers and 396.4 ps at the tree stage, and the routed layout met setup
with +12.5 ps and hold with +8.1 ps at FF.

``make ime5-check-clock`` on that layout then missed two limits of section
12.4 of the specification:

::

    MISS   clk register skew at slow               46.5 ps (limit 40.0 ps)
    ok     clk largest insertion at slow          396.3 ps (limit 400.0 ps)
    MISS   SRAM offset from 40 ps at slow          25.4 ps (limit 20.0 ps) at u_pad_store.g_macro[15].u_sram.u_macro/clk

The tree stage's estimate spread the registers over 16 ps (380.0 to 396.4
ps). After routing every branch came out 20 ps earlier on average, with an
error of about 10 ps per branch, for the leaves behind gates and behind
buffers alike. Four fixes were tried in the ECO stage on the routed tree,
each from the same routed database.

==========================================================  ==========  ==========  ==========  ==========
ECO on the routed tree                                      Skew        Insertion   SRAM miss   Setup, SS
==========================================================  ==========  ==========  ==========  ==========
none (run 48)                                               46.5        396.3       25.4        +12.5
a buffer on 780 early leaves and 25 SRAM clocks             45.8        412.1       27.5        -31.1
threshold steps of the leaf drivers and SRAM gates          41.8        394.3       24.4        +11.9
threshold, then size steps of buffers and gates             43.2        395.7       24.1        +11.9
as above with the gates' DC sizes, and the parent's step    41.5        398.6       17.2        +1.4
where a leaf has none left, and a buffer on one early leaf
(run 49)
==========================================================  ==========  ==========  ==========  ==========

Buffers on routed leaves added more delay than the 18 ps that the pre-route
estimate gave them, and pushed registers past the latest. Steps of
threshold voltage keep the wires as routed and are timed on the extracted
wires each round, but the earliest leaves hang on copies of the pseudo-LRU
groups' gates and on the slowest cells already, and size steps change the
load of the parent, so the earliest register moved back and forth between
rounds. Run 49 keeps the last fix: the SRAM offsets hold, the largest
insertion is 398.6 ps, and the register skew misses the limit by 1.5 ps. It
is listed in ``signoff/pending`` (``ime5_clock_skew``).

5 Sign-off of revision 2.1 (run 49)
===================================

``make ime5-signoff-run SIGNOFF_FLAGS=--record`` on the layout of run 49
(commit ea47884) ran from 11:56 to 13:11 at ``-j 8`` and renewed
``runs/signoff.csv``. The machine ran the own checks, the views and a CI
trial beside it. The report ended as follows.

::

    PASS  slack        63 of 63 items passed, 1106 s
    PASS  power        4 of 4 items passed, 3034 s
    PASS  ir           2 of 2 items passed, 3522 s
    PASS  mutants      2 of 2 items passed, 4150 s
    figures: ... power_mw=76.67 ...
    SIGNOFF PASS ime5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures against release 2.0's are given in the following table.

=================================  ===============  ===============
Figure                             Run 42 (2.0)     Run 49 (2.1)
=================================  ===============  ===============
``power_mw``                       85.70            76.67
``clock_power_mw``                 9.22             11.54
``sequential_power_mw``            20.78            10.12
``combinational_power_mw``         10.19            9.46
``macro_power_mw``                 45.52            45.54
setup, SS, func and bist           +16.8 ps         +21.7 ps
setup, SS, shift                   +198.3 ps        +248.3 ps
hold, FF                           +7.2 ps          +8.1 ps
IR drop, VDD and VSS               1.40%, 1.32%     1.10%, 1.08%
synthesized cells                  109,354          104,703
placed cells                       128,767          125,924
mutants, control                   28/30, 20/20     28/30, 20/20
coverage, lines and branches       99.4%, 99.0%     99.4%, 99.0%
=================================  ===============  ===============

The own checks on the same layout gave the results in the following table.
Two of them failed first and passed once their cause was mended.

=====================================  ======================================================
Check                                  Result
=====================================  ======================================================
floorplan, final, route, fast arcs,    pass (utilization 61.6% at the floorplan, SLVT 24.7%,
scan inputs, drop-in                   longest chain 598)
scan-sim                               failed on release 2.0's committed scan description;
                                       pass once ``make ime5-scan-description LAYOUT_RUN=49``
                                       wrote the new chains
eqcheck                                undecided after 1,551 s (1,096 registers without a
                                       partner: the tree's gate copies and the spare flops);
                                       proved in 114 s once the copies were merged into their
                                       originals and the spare cells left out of the netlist
x-check                                pass
gate enables, and its bad copy         pass: 289 gates, none fed from a port; the copy with a
                                       gate enabled from ``n_req_valid`` fails
ring hops after the tree and routed    routed +21.3 to +28.7 ps
scan-path buffers                      2,377 (3,359 in run 41)
views                                  pass (4 min 14 s)
clock                                  **fail**: register skew 41.5 ps (``signoff/pending``)
ir-bist                                pass: every pad BIST group and the worst four pad
                                       macros within 1.16% (32 min)
unit bench, ring monitor, fill order   pass; they run on the RTL, which is release 2.0's
=====================================  ======================================================

6 CI trials (runs 50 and 51)
============================

``make ci`` was rearranged so that the benches run beside the layouts and
the checks of the releases beside those of ``ime5``, because the serial
order of run 43 kept the machine about a quarter busy (183 CPU minutes in 48
minutes on 15 cores). Run 50, ``.ci/run`` in a fresh clone of commit
9618fd8 with an empty HOME, failed after 34.6 minutes, with the sign-off of
run 49 and the views beside it:

::

    ime5-check-dropin: FAIL, no release DEF build/eco/flow/final.def

The drop-in check reads release 1.1's layout, which the release stream had
not yet built. The ECO layout of release 1.1 now closes the layout stream.
Run 51, the same trial of commit e470525, passed in 1,673 s (27 min 53 s)
with only an IR check of 2 threads beside it. Its final DEFs of releases 1.0
and 1.1 are byte-identical to those of runs 26 and 30, and that of ``ime5``
to run 49's.

CI still leaves out the whole sign-off of both configurations, the coverage
and mutants of ``ime5`` (its RTL is release 2.0's, since the gates are
inferred), the clock tree check of ``ime5`` and the IR checks per pad macro
group. ``make signoff`` runs them.

7 A second balance pass (run 52)
================================

Run 52 took the routed database of run 49's ECO stage, whose repair and
routing had moved the register clocks again, and ran the balance rounds of
the ECO stage once more with threshold steps alone, so that no footprint and
no wire changed, then the final stage and ``make ime5-check-clock``'s script
on the result, in a scratch folder outside the flow. The rounds went from
357.0 to 398.6 ps down to 360.3 to 391.5 ps.

::

    ok     clk register skew at slow               31.2 ps (limit 40.0 ps)
    ok     clk largest insertion at slow          391.6 ps (limit 400.0 ps)
    ok     SRAM offset from 40 ps at slow          15.7 ps (limit 20.0 ps) at u_pad_store.g_macro[15].u_sram.u_macro/clk

The final stage then read -9.7 ps of setup slack at SS on one endpoint and
+5.9 ps of hold at FF, because no timing repair followed the pass. The pass
is not in the flow, and run 49 stays the layout of revision 2.1. A second
pass after the ECO's routing, followed by a repair that keeps the wires, is
the next step for the skew miss.

8 Second balance pass in the flow (runs 53 to 56)
=================================================

The ECO stage now runs the balance rounds a second time after its detailed
route and extraction, with threshold steps only, and then repairs setup with
threshold swaps only (``repair_timing -sequence vt_swap`` without its last
steps). No footprint or wire changes, which the stage checks before it
writes the database. Run 53 (commit c6337f5) rebuilt the ECO stage, the
final stage and the GDS of ``ime5`` from run 49's detailed route. The first
pass gave the same database as in run 49, and the second pass went as
follows.

::

    eco: routed balance round 1, clk registers 357.0 to 398.5 ps, SRAM offsets 22.8 to 52.6 ps
    eco: routed balance round 1, 108 clock cells made slower, 5 faster
    eco: routed balance round 3, clk registers 359.3 to 391.5 ps, SRAM offsets 24.0 to 51.5 ps
    eco: routed balance round 5, 0 clock cells made slower, 0 faster
    [INFO RSZ-0051] Resized 9 instances: 0 up, 0 up match, 0 down, 9 VT

``make ime5-check-clock`` then passed:

::

    ok     clk register skew at slow               32.2 ps (limit 40.0 ps)
    ok     clk largest insertion at slow          391.6 ps (limit 400.0 ps)
    ok     SRAM offset from 40 ps at slow          16.3 ps (limit 20.0 ps) at u_pad_store.g_macro[15].u_sram.u_macro/clk

Run 54 ran the slack, clocks and electrical groups of sign-off on that
layout with an ``--out`` of their own. Slack and electrical passed, but the
worst setup path in func and bist kept +16.5 ps, under release 2.0's +16.8
ps. It runs from ``u_pad_store.w_pending_index[0]`` to
``u_pad_store.w_rsp_pad[54]`` and launches from an RVT leaf buffer
(``clkbuf_leaf_337_clk``, BUFx8) at 391 ps, near the latest register
arrival, while it captures on an SLVT leaf. The repair had
aimed at 12 ps as the first one does, which the flow's extraction read as
+12.2 ps. The run was stopped before its clocks group ended, because the
layout was replaced.

Run 55 (commit 07f0aa3) set the second repair's aim to 20 ps, which took 36
threshold swaps instead of 9 and left the tree's figures as in run 53. Run
56, ``signoff run signoff/ime5.toml --only slack --record`` on run 55,
passed 63 of 63 slack items in 981 s and renewed the setup and hold figures
of ``runs/signoff.csv``. The figures of the three layouts are compared in
the following table.

=================================  ==========  ==========  ==========
Figure                             Run 49      Run 53      Run 55
=================================  ==========  ==========  ==========
clk register skew, SS              41.5 ps     32.2 ps     32.2 ps
largest clk insertion, SS          398.6 ps    391.6 ps    391.6 ps
SRAM offset, furthest from 40 ps   17.2 ps     16.3 ps     16.3 ps
setup, SS, flow's extraction       +1.4 ps     +12.2 ps    +20.3 ps
setup, SS, sign-off                +21.7 ps    +16.5 ps    +21.7 ps
hold, FF, sign-off                 +8.1 ps     +8.0 ps     +8.0 ps
SLVT share                         24.7%       24.8%       24.8%
=================================  ==========  ==========  ==========

Every own check of ``ime5`` that needs no whole sign-off passed on runs 53
and 55: final (longest chain 598), route, fast arcs, drop-in, eqcheck,
scan-sim, x-check, scan inputs, gate enables, ring hops (routed +21.3 to
+28.7 ps) and scan-path buffers (2,377). The ``ime5_clock_skew`` row was
removed from ``signoff/pending``. The release 1.0 layout's ECO stage
gave the same database as before, since it has no inferred gates. Power,
IR and the IR check per pad macro group were not run on runs 53 to 56.

9 Release runs (runs 57 and 58)
===============================

Run 57 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 473ab1b with an empty HOME, from 16:05. The layouts of releases 1.0
and 1.1 came out byte for byte as runs 26 and 30, and that of ``ime5`` byte
for byte as run 55, at 16:20. The sign-off of ``signoff/ime_eco.toml`` ended
at 17:20 in SIGNOFF PASS with the release bars (30 passed; not applicable:
antenna, rebuilt, levels, faults), and every own check of release 1.1
passed by 17:43: floorplan, final, clock, route, fast arcs, scan inputs,
scan-sim, x-check, eqcheck, ir-bist and the pad generator's unit bench.

The sign-off of ``signoff/ime5.toml`` then failed two checks on one net:

::

    FAIL  lvs          6 of 7 items passed, 912 s
            fail opens: 1 of 129709 nets open: _0313_ (u_pad_store.g_macro[11].u_sram._417_/B2 on M1 at 121.095 78.718 um does not reach u_regs._1491_/A2)
    FAIL  parasitics   0 of 3 items passed, 1464 s
            fail SS: 1 of 129695 loaded nets have no or partial parasitics (unrouted or open?): _0313_

The threshold repair after the second balance pass had changed
``u_pad_store.g_macro[11].u_sram._417_`` from OAI22xp33 LVT to OAI22xp5
SLVT. Both cells have the same width, so the footprint test of the stage
passed, but their B2 pins lie apart, and the routed wire ended beside the
new pin. The router's own checks do not compare a wire with a pin that
moved under it, so the route gate of the flow passed. The run was stopped at
18:15, once the cause was known. Its figures before the stop (slack 63 of
63, electrical 19 of 19, macros 15 of 15) were not recorded.

The ECO stage now gives every cell whose drive strength the repair changed
its old strength at the new threshold voltage, and stops if any cell
changed more than its threshold voltage (commit 2ce1142). It restored 6 of
the 36 cells that the repair had swapped, and the flow's setup slack became
+16.5 ps at SS. The tree figures did not change. ``make signoff-ime5`` from
a clean checkout would also have failed the drop-in check, which reads
release 1.1's layout, so that target now builds both layouts side by side
first, as ``make signoff`` does (commit 5267330).

Run 58 was ``make signoff-ime5 SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 5267330 with an empty HOME, from 18:20. The layouts of releases
1.0 and 1.1 came out byte for byte as runs 26 and 30 again, and that of
``ime5`` byte for byte as the layout built in the working folder from the
same commit, on which ``signoff run --only lvs,parasitics`` passed LVS (7
of 7). At 18:41 the disk ran full, because earlier trial folders filled it,
and the sign-off stopped with an error in its bench compile (``No space
left on device``), as did the parasitics group of that partial run. The trial folders were removed. Run 59 ran the same
command again in the same clone from 18:51, which rebuilt nothing, so its
sign-off and own checks read the layouts that run 58 had built from the
clean checkout. Its sign-off took 74 minutes at ``-j 8`` and ended as
follows.

::

    PASS  lvs          7 of 7 items passed, 1247 s
    PASS  power        4 of 4 items passed, 1692 s
    PASS  parasitics   3 of 3 items passed, 1886 s
    PASS  slack        63 of 63 items passed, 1894 s
    PASS  ir           2 of 2 items passed, 2101 s
    PASS  clocks       24 of 24 items passed, 3534 s
    PASS  mutants      2 of 2 items passed, 4088 s
    PASS  drc          3 of 3 items passed, 4416 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS ime5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures against run 49's are given in the following table.

=================================  ===============  ===============
Figure                             Run 49           Run 59
=================================  ===============  ===============
``power_mw``                       76.67            76.75
``clock_power_mw``                 11.54            11.62
setup, SS, func and bist           +21.7 ps         +16.7 ps
setup, SS, shift                   +248.3 ps        +247.5 ps
hold, FF                           +8.1 ps          +8.0 ps
IR drop, VDD and VSS               1.10%, 1.08%     1.10%, 1.08%
mutants, control                   28/30, 20/20     28/30, 20/20
coverage, lines and branches       99.4%, 99.0%     99.4%, 99.0%
=================================  ===============  ===============

The worst setup path is the one of run 54, 0.1 ps short of release 2.0's
+16.8 ps. Restoring the six drive strengths took back 5 ps of what the
repair at 20 ps had gained. The own checks of ``ime5`` then passed in the
same run: floorplan, final (SLVT 24.8%, longest chain 598), clock (skew 32.2
ps, insertion 391.6 ps, SRAM offset within 16.3 ps), route, fast arcs, scan
inputs, scan-sim, x-check, eqcheck, ir-bist (every pad BIST group and the
worst four pad macros within 1.17%), drop-in, the unit bench at five
units, the ring monitor and the fill-order bench. ``make ime5-views`` on
the same layout passed in 2 min 51 s beside them, and ``make
ime5-timing-model-table`` and ``make power-table`` wrote the tables of
revision 2.1 from runs 58 and 59.
