==================================================
placement.rst: first placed timing at full size
==================================================

1. Runs
=======

The whole flow ran from synthesis through floorplan, macro and pin
placement, the power grid, the scan flop swap, global placement, scan
stitching and detailed placement with timing repair (``make place``), and
``make timing-place`` timed each mode at the slow corner with placement
parasitics, ideal clocks, 5% OCV and 21 ps setup uncertainty. Three runs
decided something.

2. Five round units (20:30)
===========================

Before repair the worst paths were the fill data broadcast from the fill
FIFO read pointer to the write data of all 32 pad macros (-284 ps), the
miss controller's completion entry into a tag macro (-210 ps), the ring
from one unit to the next (-197 ps), the lookup's hit into the pin table
(-189 ps) and its way into the pad macro address (-179 ps). Repair swapped
threshold voltages and rebuilt about 2,000 cones, after which func met with
+8.8 ps and bist missed by 39.2 ps (``u_write_path.ahead`` into the core
control state). The fill data was then registered in the miss controller
ahead of the pad store.

3. Two round units (20:51 and 21:15)
====================================

At two units func met with +13.4 ps, but bist missed by 110.5 ps on two
endpoints. Both paths ran from the lookup's outstanding-read counter through
the AND of every unit's empty flag into the core control state. In func the
BIST select holds that branch off by case analysis, so repair had not worked
on it. The idle term is now registered, and BIST waits one settled cycle in
its closed state, so a request taken on the closing edge still counts.

The two runs at two units are compared in the next table.

===========  ==============  ==============
Mode         20:51           21:15
===========  ==============  ==============
func setup   +13.4 ps        +17.5 ps
bist setup   -110.5 ps       +17.5 ps
shift setup  +237.5 ps       +380.5 ps
hold (min)   +3.1 ps         +5.0 ps
===========  ==============  ==============

The worst func and bist paths of the 21:15 run lie in the ring, from one
unit's round-key register to the next unit's (+17.5 ps). The floorplan check
of that run found a core of 374.65 by 249.75 um at 62.1% utilization, 24
chains with at most 561 flops, 12,983 scan flops and 16.0% SLVT cells of
89,532 placed cells.

4. Same-set lookup (22:20)
==========================

The lookup change that lets requests of one set pass behind hits was
placed in a clean clone, through the CI steps. Func met within 1.7 ps
(``u_tag_store.g_macro[2]`` into ``u_lookup.l2_hit``, the tag compare in one
stage), but bist missed by 99.7 ps from ``u_write_path.ahead`` into the core
control state. That path runs through the BIST drain's no-data-ahead sign,
which a weak gate drove across the band with a 397 ps slew, and which func
holds off by case analysis, so repair did not see it. The flag is now a
register loaded from the next count and holds the same value in the same
cycle.

5. Not checked
==============

No clock tree was built, so every figure uses ideal clocks, and hold is not
repaired. Slew repair left 205 output ports without a buffer and without a
slew limit. The IR drop, power and routing congestion were not looked at.
