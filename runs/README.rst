=========================
Runs of the ime block
=========================

Each run that decided something is listed below with the furthest stage it
reached. Slacks are the worst setup (WNS) and its total (TNS) at the slow
corner with 5% OCV and 21 ps uncertainty, and hold at the slow corner with
ideal clocks unless the row says otherwise. Overflow and DRC counts apply
from global and detailed routing on. Area is the standard-cell area of the
netlist at that stage.

The runs so far are listed in the next table.

====  ==================  ===========  ====  =================  ============  =========  ========  ===  ==========  ==================================
Run   Date (UTC)          Stage        RU    WNS (ps)           TNS (ps)      Hold (ps)  Overflow  DRC  Area (um2)  Record
====  ==================  ===========  ====  =================  ============  =========  ========  ===  ==========  ==================================
1     2026-12-25 19:20    synthesis    n/a   +2.5 (estimate)    n/a           n/a        n/a       n/a  908.8       ``round_unit_slow.rst`` (one round)
2     2026-12-25 19:35    synthesis    5     n/a                n/a           n/a        n/a       n/a  11,710      ``sizing.rst``
3     2026-12-25 20:30    placement    5     func +8.8,         not read      not read   n/a       n/a  not read    ``placement.rst``
                                             bist -39.2
4     2026-12-25 20:45    synthesis    2..4  n/a                n/a           n/a        n/a       n/a  9,178 (2)   ``sizing.rst``
5     2026-12-25 20:51    placement    2     func +13.4,        -207.5        +3.1       n/a       n/a  not read    ``placement.rst``
                                             bist -110.5
6     2026-12-25 21:15    placement    2     func +17.5,        0             +5.0       n/a       n/a  not read    ``placement.rst``
                                             bist +17.5,
                                             shift +380.5
7     2026-12-25 22:20    placement    2     func -1.7,         -1.7 (func)   +2.9       n/a       n/a  not read    ``placement.rst``
                                             bist -99.7
8     2026-12-25 22:15    tree         2     func +9.1          0             +4.6 (FF)  n/a       n/a  11,177      ``clock_route.rst``
9     2026-12-25 22:15    global rt.   2     func +12.7         0             +6.4 (FF)  6 edges   n/a  11,439      ``clock_route.rst``
10    2026-12-25 22:15    detail rt.   2     func -33.4         -62.3         +6.4 (FF)  n/a       818  11,439      ``clock_route.rst``
11    2026-12-25 22:31    detail rt.   2     func +0.9          0             +6.2 (FF)  2 edges   0    not read    ``signoff_timing.rst`` (flow)
12    2026-12-25 23:00    sign-off     2     func -2.8,         -3.9 (func)   shift      n/a       n/a  n/a         ``signoff_timing.rst``
      (timing only)                          bist -2.8                        -65.3
13    2026-12-25 23:22    sign-off     2     as run 12          as run 12     as run 12  n/a       n/a  n/a         ``signoff_whole1.rst`` (unfinished)
14    2026-12-26 01:01    ECO, GDS     2     func +15.9         0             +7.8 (FF)  2 edges   0    11,595      ``eco_shift_hold.rst`` (flow; shift hold +7.8)
15    2026-12-26 01:07    sign-off     2     all modes met      0             all met    n/a       n/a  n/a         ``signoff_whole2.rst`` (run 14)
                          (whole)
16    2026-12-26 01:57    ECO, GDS     2     func +17.5         0             +7.8 (FF)  2 edges   0    not read    ``signoff_whole2.rst``, section 3
17    2026-12-26 02:26    ECO, GDS     2     func +21.1         0             +8.1 (FF)  1 edge    0    not read    ``signoff_whole2.rst``, section 4
18    2026-12-26 02:47    sign-off     2     all modes +17.0    0             +7.9       n/a       n/a  n/a         ``signoff_whole2.rst``, section 4
                          (groups)
19    2026-12-26 03:18    make         2     all modes +17.0    0             +7.9       1 edge    0    11,574      ``signoff_whole3.rst`` (clean checkout)
                          signoff
20    2026-12-26 06:12    ECO, final   2     func +4.8          0             +7.8 (FF)  n/a       0    not read    ``write_hit_closure.rst`` (flow; new RTL)
21    2026-12-26 06:30    ECO, final   2     func +21.7         0             +8.1 (FF)  10 edges  0    11,685      ``write_hit_closure.rst`` (flow; margins 15/12)
22    2026-12-26 07:03    sign-off     2     func, bist +23.0,  0             +8.1       n/a       n/a  n/a         ``write_hit_closure.rst`` (run 21)
      (slack, elec.)                         shift +285.4
23    2026-12-26 08:00    ECO, final   2     func +21.7         0             +8.1 (FF)  10 edges  0    11,685      ``write_hit_closure.rst`` (flow; port budgets in every mode)
24    2026-12-26 08:17    make         2     func, bist +23.0,  0             +8.1 (FF)  10 edges  0    11,685      ``signoff_run24.rst`` (clean checkout, SIGNOFF PASS)
                          signoff                shift +285.4
25    2026-12-26 10:03    sign-off     2     as run 24          0             +8.1       n/a       n/a  n/a         ``release_run25.rst`` (release bars, SIGNOFF PASS)
                          (release)
26    2026-12-26 11:51    make         2     func, bist +23.0,  0             +8.1 (FF)  10 edges  0    11,685      ``release_run26.rst`` (release 1.0, SIGNOFF PASS)
                          signoff                shift +285.4
27    2026-12-26 13:23    sign-off     2     n/a                n/a           n/a        n/a       n/a  n/a         ``release_run26.rst``, section 5 (bench cases)
                          (bench)
28    2026-12-26 14:27    sign-off     2     n/a                n/a           n/a        n/a       n/a  n/a         ``release_run26.rst``, section 5 (victim checks)
                          (bench)
29    2026-12-26 17:25    sign-off     2     n/a                n/a           n/a        n/a       n/a  n/a         ``release_run26.rst``, section 5 (record renewed)
                          (bench)
30    2026-12-26 17:27    ECO, GDS,    2     func, bist +23.0,  0             +8.1 (FF)  n/a       0    11,685      ``eco1_release11.rst`` (ECO stage on run 26,
                          sign-off               shift +285.4                                                       every check but the bench's)
31    2026-12-26 17:45    sign-off     2     n/a                n/a           n/a        n/a       n/a  n/a         ``eco1_release11.rst``, sections 3 and 4 (ECO
                          (bench)                                                                                   bench, coverage, mutants, gatesim)
32    2026-12-26 20:05    make         2     func, bist +23.0,  0             +8.1 (FF)  n/a       0    11,685      ``eco1_release11.rst``, section 6 (release 1.1,
                          signoff                shift +285.4                                                       SIGNOFF PASS with the release bars)
33    2026-12-26 23:35    synthesis    5     n/a                n/a           n/a        n/a       n/a  11,842      ``ime5_derivative.rst`` (ime5, 109,354 cells)
34    2026-12-26 23:34    sign-off     5     n/a                n/a           n/a        n/a       n/a  n/a         ``ime5_derivative.rst``, section 2 (ime5 bench)
                          (bench)
35    2026-12-26 23:54    ECO, final   5     func +11.5         0             +7.8 (FF)  10 edges  0    not read    ``ime5_derivative.rst``, section 3
36    2026-12-27 00:10    ECO, final   5     func +7.8          0             +7.3 (FF)  10 edges  0    not read    ``ime5_derivative.rst``, section 3 (SLVT 29.5%)
37    2026-12-27 00:26    global rt.   5     func +26.9         0             not read   n/a       n/a  not read    ``ime5_derivative.rst``, section 4 (stopped)
38    2026-12-27 00:30    sign-off     5     n/a                n/a           n/a        n/a       n/a  n/a         ``ime5_derivative.rst``, section 5 (coverage, mutants)
39    2026-12-27 00:33    ECO, final   5     func +17.3         0             +7.2 (FF)  not read  0    14,580      ``ime5_derivative.rst``, section 4
40    2026-12-27 00:36    sign-off     5     func, bist +24.6,  0             +7.2       n/a       n/a  n/a         ``ime5_derivative.rst``, section 6
                          (whole)                shift +202.6
41    2026-12-27 01:38    ECO, final   5     func +16.5         0             +7.2 (FF)  not read  0    not read    ``ime5_derivative.rst``, section 6 (port buffer)
42    2026-12-27 02:56    sign-off     5     func, bist +16.8,  0             +7.2       n/a       n/a  n/a         ``ime5_derivative.rst``, section 6 (SIGNOFF PASS)
                          (whole)                shift +198.3
43    2026-12-27 01:39    CI trial     2, 5  as runs 26 and 41  0             as 26, 41  n/a       0    n/a         ``ime5_derivative.rst``, section 7
44    2026-12-27 04:49    make         2, 5  as runs 32 and 42  0             as 32, 42  n/a       0    11,685,     ``ime5_derivative.rst``, section 8 (release 2.0,
                          signoff                                                                       14,581      SIGNOFF PASS with the release bars)
45    2026-12-27 09:46    make         2     as run 32          0             as run 32  n/a       0    11,685      ``ime5_power.rst``, section 2 (signoff-1.1 alone,
                          signoff-1.1                                                                               1 h 51 min)
46    2026-12-27 09:50    global rt.   5     func +13.1         0             +7.8 (FF)  not read  n/a  not read    ``ime5_power.rst``, section 3 (gates, stitch
                                                                                                                    by location)
47    2026-12-27 10:17    ECO, final   5     func -34.4         -45.0         +8.0 (FF)  not read  0    not read    ``ime5_power.rst``, section 3 (stitch by gate;
                                                                                                                    power 72.19 mW)
48    2026-12-27 10:49    ECO, final   5     func +12.5         0             +8.1 (FF)  not read  0    not read    ``ime5_power.rst``, section 4 (gate copies;
                                                                                                                    skew 46.5 ps)
49    2026-12-27 11:56    sign-off     5     func, bist +21.7,  0             +8.1       n/a       0    14,354      ``ime5_power.rst``, sections 4, 5 (SIGNOFF
                                             shift +248.3                                                           PASS, 76.67 mW, skew 41.5 ps)
50    2026-12-27 12:34    CI trial     2, 5  n/a                n/a           n/a        n/a       n/a  n/a         ``ime5_power.rst``, section 6 (failed: order)
51    2026-12-27 13:09    CI trial     2, 5  as runs 26 and 49  0             as 26, 49  n/a       0    n/a         ``ime5_power.rst``, section 6
52    2026-12-27 13:58    final        5     func -9.7          -9.7          +5.9 (FF)  n/a       0    not read    ``ime5_power.rst``, section 7 (second balance,
                                                                                                                    skew 31.2 ps, scratch)
53    2026-12-27 14:54    final        5     func +12.2         0             +8.1 (FF)  n/a       0    not read    ``ime5_power.rst``, section 8 (second balance
                                                                                                                    in the flow, skew 32.2 ps)
54    2026-12-27 15:13    sign-off     5     func, bist +16.5   0             +8.0 (FF)  n/a       n/a  n/a         ``ime5_power.rst``, section 8 (slack, clocks,
                          (part)                                                                                    electrical on run 53; stopped)
55    2026-12-27 15:45    final        5     func +20.3         0             +8.1 (FF)  n/a       0    not read    ``ime5_power.rst``, section 8 (repair aim 20
                                                                                                                    ps, skew 32.2 ps)
56    2026-12-27 15:47    sign-off     5     func, bist +21.7,  0             +8.0 (FF)  n/a       n/a  n/a         ``ime5_power.rst``, section 8 (slack with
                          (part)             shift +247.5                                                           --record on run 55)
57    2026-12-27 16:05    make         2, 5  as runs 32 and 55  0             as 32, 55  n/a       0    11,685,     ``ime5_power.rst``, section 9 (release bars:
                          signoff                                                                       14,354      1.1 PASS, ime5 open net, stopped)
58    2026-12-27 18:20    layouts      2, 5  flow func +16.5    0             +8.1 (FF)  n/a       0    n/a         ``ime5_power.rst``, section 9 (signoff-ime5,
                                                                                                                    clean clone; disk full)
59    2026-12-27 18:51    sign-off     5     func, bist +16.7,  0             +8.0       n/a       0    14,354      ``ime5_power.rst``, section 9 (SIGNOFF PASS
                                             shift +247.5                                                           with the release bars, 76.75 mW)
60    2026-12-28 03:29    final        2, 5  flow func +6.4,    0             +8.5,      32, 15    0    not read    ``repairs.rst``, section 1 (release 2.0's
                                             +9.1                             +8.0 (FF)                             RTL, BIST select timed)
61    2026-12-28 03:38    final        2, 5  flow func +21.7,   0, -185.5     +7.6,      6, 28     0    not read    ``repairs.rst``, section 2 (repaired RTL;
                                             -25.6                            +7.3 (FF)                             two-unit checks pass, eqcheck proved)
62    2026-12-28 03:54    global       5     -157.8             -3,079.7      n/a        527       n/a  not read    ``repairs.rst``, section 3 (response
                          route                                                                                     registers fenced; stopped)
63    2026-12-28 03:59    global       5     -191.1             -35,512.7     n/a        676       n/a  not read    ``repairs.rst``, section 3 (ring fenced
                          route                                                                                     east of 52%; stopped)
64    2026-12-28 04:07    tree         5     -104.6             -86,691.3     n/a        5,276     n/a  not read    ``repairs.rst``, section 3 (ring fenced
                                                                                                                    east of 28%; stopped)
65    2026-12-28 04:13    tree         5     as run 61          as run 61     n/a        n/a       n/a  not read    ``repairs.rst``, section 3 (routability-
                                                                                                                    driven placement; stopped)
66    2026-12-28 04:17    placement    5     n/a                n/a           n/a        n/a       n/a  not read    ``repairs.rst``, section 3 (ring started
                                                                                                                    east; stopped)
67    2026-12-28 04:21    final        5     flow func -11.6    -67.4         +6.5 (FF)  18        0    not read    ``repairs.rst``, section 3 (62% density)
68    2026-12-28 04:31    final        5     flow func +7.8     0             +6.5 (FF)  18        0    not read    ``repairs.rst``, section 3 (last repair)
69    2026-12-28 04:34    CI trial     2, 5  n/a                n/a           n/a        n/a       n/a  n/a         ``repairs.rst``, section 4 (failed:
                                                                                                                    design check of the bench)
70    2026-12-28 04:53    CI trial     2, 5  as runs 61 and 68  0             as 61, 68  n/a       0    n/a         ``repairs.rst``, section 4 (passed,
                                                                                                                    21 min 35 s)
71    2026-12-28 05:20    make         2, 5  as runs 61 and 68  0             as 61, 68  n/a       0    n/a         ``repairs.rst``, section 5 (sign-off
                          signoff                                                                                   refused --release with --record)
72    2026-12-28 05:33    sign-off     2     func, bist +27.6,  0             +7.4 (FF)  n/a       0    11,438      ``repairs.rst``, section 5 (SIGNOFF PASS,
                                             shift +201.8                                                           record)
73    2026-12-28 06:13    sign-off     5     func, bist +20.0,  0             +6.4 (FF)  n/a       0    14,491      ``repairs.rst``, section 5 (SIGNOFF PASS,
                                             shift +140.7                                                           record)
74    2026-12-28 06:26    final        2, 5  flow func +12.9,   0             +7.2,      n/a       0    not read    ``repairs.rst``, section 6 (release 1.1's
                                             +5.9                             +8.3 (FF)                             pins)
75    2026-12-28 06:36    layouts,     2, 5  as run 74          0             as 74      n/a       0    n/a         ``repairs.rst``, section 6 (ime5 insertion
                          checks                                                                                    431.0 ps; taken back)
76    2026-12-28 08:59    make         2, 5  as runs 72 and 73  0             as 72, 73  n/a       0    11,438,     ``repairs.rst``, section 5 (release bars,
                          signoff                                                                         14,491      SIGNOFF PASS both, every own check)
77    2026-12-28 09:18    tree         5     n/a                n/a           n/a        n/a       n/a  n/a         ``repairs.rst``, section 7 (insertion 447.4
                                                                                                                    ps, 362.8 ps with BUFx16f)
78    2026-12-28 09:28    final,       2, 5  flow func +28.3,   0             +7.8,      n/a       0    not read    ``repairs.rst``, section 7 (release 1.1's
                          sign-off           +2.5; ime5                       +7.0 (FF)                             pins; ime5 sign-off setup -4.6 ps)
                          slack              sign-off -4.6
79    2026-12-28 14:31    final        2, 5  flow func +28.3,   0             +7.8,      n/a       0    not read    ``repairs.rst``, section 7 (last repair
                                             +2.6                             +7.8 (FF)                             below 10 ps; sign-off not run)
====  ==================  ===========  ====  =================  ============  =========  ========  ===  ==========  ==================================

Runs 8 to 12 used the reworked floorplan of ``clock_route.rst``, and the
flow repaired and timed the func mode alone after the tree. Run 11 is the
first clean route and run 12 the sign-off timing group on it. From run 14 on
the flow repairs hold in func and shift and ends with the ECO stage, and the
figures of runs 14, 16 and 17 are the flow's own extraction. Run 15 is the
first whole sign-off run to reach every check, and run 18 the slack,
electrical, power and IR groups on run 17, the final layout. Run 19 is
``make signoff`` from a clean checkout, which rebuilt run 17 exactly and ran
the whole sign-off and the own checks on it. Runs 20 to 23 built the layout of the lookup
change that announces tag writes (``write_hit_closure.rst``), and run 24 is
``make signoff`` from a clean checkout of commit ea756b8, which rebuilt run 23
byte for byte and gave SIGNOFF PASS with every own check passing. Run 25
ran the release bars on the build of run 24 and passed. Run 26 is ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 382cc35,
release 1.0, which rebuilt the same layout and passed the whole sign-off with
the release bars and every own check. Run 27 ran the bench, coverage,
gate-level and mutant checks on the bench cases added after the release,
and run 28 the same checks on the victim checks of the eviction tests. Run
29 renewed the release configuration's record from its bench. Runs 30 to 32
are functional ECO 1: run 30 the ECO stage on the layout of run 26 with
every sign-off check but the bench's, run 31 the bench, coverage, mutant and
gate-level checks of the patched sources, and run 32 ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit a1c8db4, release
1.1, which passed with every own check. Runs 33 to 43 are the five-unit
derivative ``ime5`` (``ime5_derivative.rst``): its synthesis, bench, four
layouts, its coverage and mutants, its first whole sign-off (run 40), the
ECO stage that gave a port its buffer again (run 41), the whole sign-off of
that layout (run 42) and a CI trial from a fresh clone (run 43). Their
figures are the flow's own unless the row is a sign-off run. Run 44 is ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 523186b,
release 2.0, which rebuilt the layouts of runs 26, 30 and 41 byte for byte
and passed for release 1.1 and ``ime5`` with every own check. The shift
figures of sign-off rows are the worst check of the mode, which for ``ime5``
is the recovery of ``rst_n``.

``signoff.csv`` holds the main figures of each configuration's final
layout, which the sign-off record check compares each run with. The rows of
``ime`` were written by the whole sign-off run of run 24 (``make signoff
SIGNOFF_FLAGS=--record``) and the bench of run 29, those of ``ime_eco`` by
runs 30 and 31 with ``--record``. The file is not edited by hand.
