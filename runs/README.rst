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
====  ==================  ===========  ====  =================  ============  =========  ========  ===  ==========  ==================================

Runs 8 to 12 used the reworked floorplan of ``clock_route.rst``, and the
flow repaired and timed the func mode alone after the tree. Run 11 is the
first clean route; run 12 is the sign-off timing group on it. No run has reached
the GDS or a whole sign-off yet.
