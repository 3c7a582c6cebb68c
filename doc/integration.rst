.. =============================================================================
.. integration.rst: chip integration notes for the IME block
.. =============================================================================

=============================================
IME Inline Memory Encryption: Integration
=============================================

The IME block is a single hardened level, ``ime``, placed between the system
fabric and one LPDDR5X channel controller. The application processor carries
four copies, one per channel. The controller abuts the block's south edge, the
fabric connects to its north edge, and APB, test, clocks and resets enter from
the west. The outline was fixed at RTL freeze: a core of 375.030 x 250.020 um
inside a die of 377.190 x 252.180 um (95,119.8 um2).

Release 2.2 repairs the RTL and the constraints that the block and ``ime5``
share (IME Inline Memory Encryption: Design Review, section 5), and both were
laid out again by the flow. The outline, the pad macros, the pin channels and
the M7 reservation are those of release 1.1, but the pin stage places pins by
the netlist, and 719 of the 763 pins lie elsewhere than in release 1.1, on
the same edges and layers. A top built around release 1.1 must take the pin
list of section 9 again. The generated tables below name run 71, the layout,
and run 72, its sign-off. Run 76 rebuilt both configurations from a clean
checkout and passed the release bars against that record.

1 Pins
======

The pins are placed by edge, as given in the following table. The port
functions and protocols are defined in the interface document (IME Inline
Memory Encryption: Interface).

======  ======================================================  ===========================
Edge    Ports                                                   Neighbour
======  ======================================================  ===========================
north   ``n_req_*``, ``n_wdata*``, ``n_rdata*``                 system fabric
south   ``s_req_*``, ``s_wdata*``, ``s_rdata*``                 channel controller, abutted
west    ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``,   clock, reset, APB and
        ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``   test distribution
======  ======================================================  ===========================

.. include:: tables/pins_summary.rst

On the north and south edges the pins stand only where the pad rows' pin
channels (and the 1 um gaps between back-to-back pad macros) meet the edge,
never below a pad macro, because the pad rows stand 1.1 um from the edge and
such pins overflowed global routing. Within an edge the pin placer takes any
channel and any order, since spans by bus overflowed the channels they were
given. Every pin is listed with its coordinates in section 9.

The order of the south pins in section 9 is the block's own. The abutted
controller follows it, with its pins at the same x positions, so the two meet
without routing between them.

The block assumes the timing budgets of the following table outside its
pins, in every mode (in shift both clocks run at 100 MHz). Each port is driven
by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

==================  ========  ==================================  =========================
Ports               Clock     Input delay                         Output delay
==================  ========  ==================================  =========================
``n_*``             ``clk``   310 ps                              310 ps
``s_*``             ``clk``   250 ps                              250 ps
``apb_*``           ``pclk``  4 ns                                4 ns
``scan_in[0]``      ``pclk``  4 ns
``scan_out[0]``     ``pclk``                                      4 ns in shift
``scan_in[23:1]``   ``clk``   4 ns in shift, 277.6 ps otherwise
``scan_out[23:1]``  ``clk``                                       4 ns in shift
==================  ========  ==================================  =========================

``scan_out`` is held at 0 by ``test_mode`` outside shift and needs no delay
there. In func and bist the setup check from ``scan_in`` is cut, because
every load of a scan input is an ``SI`` pin whose ``SE`` is held at 0
(``make check-scan-inputs`` shows this on the layout). Hold from ``scan_in``
stays timed in every mode.

2 Clocks
========

The clocks and their sources are given in the following table.

=========  ===========  ===========================================================
Clock      Frequency    Source
=========  ===========  ===========================================================
``clk``    1.44 GHz     the channel clock that also times the fabric port and the
                        controller at this block's edges
``pclk``   100 MHz      the APB clock of the peripheral subsystem, asynchronous
``clk``    100 MHz      the tester's shift clock of chains 1 to 23 in scan shift,
                        through the chip's test clock multiplexer
``pclk``   100 MHz      the tester's shift clock of chain 0 in scan shift
=========  ===========  ===========================================================

``clk`` must be balanced between the block and both neighbours, because the
north and south budgets assume a clock that arrives at the port registers of
both sides together. The top's tree must therefore reach the block's ``clk``
pin earlier than the neighbours' registers by the block's insertion delay.
``pclk`` needs no relation to ``clk``, since the block synchronizes every
crossing, and its insertion delay matters only for the APB budget. Memory
BIST runs on ``clk`` at 1.44 GHz.

.. include:: tables/clock_insertion.rst

The SRAM offset is built inside the block (IME Inline Memory Encryption:
Specification, section 12.3) and needs nothing from the top. The top
balances against the register arrival, or against the model's clock tree
paths when it reads the timing models.

3 Resets and test mode
======================

``rst_n`` is the channel reset. It must be asserted together with the resets of
the fabric port and the controller, because a core reset abandons transfers on
both sides and the data channels carry no ID to resynchronize by. ``presetn``
belongs to the APB subsystem. The sequencing rules are the following:

1. At power-up both resets are held asserted until ``clk`` and ``pclk`` run.
2. Each reset is asserted for at least 40 ns (4 ``pclk`` periods) with both
   clocks running.
3. The two may be released in any order, and ``rst_n`` may be released
   asynchronously, since the block synchronizes it.
4. After ``rst_n`` rises the block keeps its channel ports closed for about
   256 cycles while it invalidates the pad cache, and the neighbours wait for
   ready as on any other cycle.

A reset of one side alone is allowed. ``presetn`` alone leaves the registers and
the traffic as they were, and ``rst_n`` alone clears the registers and keys,
which software must then load again.

The channel ports close as soon as ``rst_n`` falls, and ``apb_pready`` and
``apb_pslverr`` as soon as ``presetn`` falls. The logic behind them takes
each reset from a copy clocked in its own domain, at the third edge of that
clock after the fall (the fourth if the first edge meets the synchronizer's
setup window), so neither reset needs a relation to any clock edge.

In functional operation ``test_mode`` and ``scan_en`` must be held low. Test
mode, its entry sequence and the resets that must follow it are given in
section 7.

4 M7 reservation, keep-outs and the abstract
============================================

The chip runs the channel's PHY buses over the block on M7. One third of the
M7 tracks across the die width, rounded up, is left to them as 16 full-height
vertical channels, one over each column of pad macros. The block draws nothing
on M7 inside these channels, its power grid included. The channels are taken
from the M7 blockages of the routed DEF and checked against the abstract
(section 6.1).

.. include:: tables/m7_channels.rst

The abstract LEF obstructs M1 to M6, M8 and M9 over the whole die, and M7
everywhere outside the channels, so the channels appear as free M7 in the
abstract. The top must keep to the following rules over and around the block:

* No cell and no wire of the top on M1 to M6 lies inside the die outline. The
  signal pins are reached at the die edge, on M4 on the west edge and on M5 on
  the north and south edges.
* On M7 the top routes only inside the channels, and nothing of the block
  enters them.
* On M8 and M9 the top connects its grid to the block's ``VDD`` and ``VSS``
  pins (section 5).
* The top keeps a placement halo of 2 um around the die outline, the halo
  that the floorplan keeps around each of the block's own macros
  (``flow/macro_place.tcl``). The block's rows end 1.08 um inside the die on
  every side, and that margin holds only the pins and the edge of the grid. A
  smaller halo has not been tried.

5 Power
=======

The block uses M1 to M7 for signals, and M1, M2, M5, M6 and M7 (outside the
reserved channels) for its own grid. Its M8 and M9 straps stand for the chip's
grid over the block and are the power pins of the abstract. Over the centre
band (the middle 74 to 79 um of the height) the horizontal M6 and M8 straps
are twice as dense as over the pad rows. The vertical M9 straps keep one 20 um pitch over
the whole block, because each of them crosses both pad rows. The chip's own
grid and bumps over the block must be at least as dense as those the block
was signed off with.

Power is computed at the typical corner (TT) in ``func`` mode, from the
testbench's sustained workload on the routed netlist. The SRAM views read for
power are run-time copies of the kit's Liberty without their internal power
groups (``make power-views``), so that the SRAM power is only the
specification's figures from the limits plus the kit's leakage of 128.9 uW per
macro. Timing at the slow and fast corners reads the kit's views unchanged.
The sign-off power run of run 26, the release build, on the final layout gave the
figures in the following table. The SRAM figures rest on abstract models and are
estimates.

===============================================  ========
Part                                             Power
===============================================  ========
standard cells                                   33.8 mW
of which clock tree buffers and clock gates      9.2 mW
SRAMs at the specification's figures             39.6 mW
SRAMs from Liberty (leakage, output switching)   5.8 mW
total                                            79.2 mW
===============================================  ========

5.1 Bump feeds
--------------

The chip's bump array is not fixed relative to the block, so sign-off assumes
one on a 25 um grid of sites centred on the die, 15 columns by 10 rows. VDD
takes the sites whose column and row are both even, VSS those whose column and
row are both odd, so each rail has one bump every 50 um and VSS is offset from
VDD by half a pitch in x and in y. A footprint is as wide as the strap pitch of
one net, so every bump covers at least one M9 strap of its net wherever the
array falls. Each bump feeds the straps of its net under its footprint at
points 2 um apart, never whole straps. The array is given in the following
table.

=======================  ==========================================
Item                     Value
=======================  ==========================================
bump pitch, per rail     50 um in x and y
VSS offset from VDD      25 um in x and 25 um in y
footprint                20 x 20 um
M9 straps, per net       1.6 um wide, 20 um pitch
feed points per bump     10 on each covered strap, 2 um apart
bumps (points)           VDD 40 (400), VSS 35 (350)
=======================  ==========================================

``scripts/bump_sources.py`` places the array on the routed DEF and writes the
points to ``signoff/ime_power.toml`` (``make bump-sources``). It stops when a
bump covers no strap of its net or a point lies off the net's M9 wires, so the
file is written again whenever the grid changes.

5.2 IR drop
-----------

Static IR drops of the levels add, so the chip's budget is shared between
them. The block's share is given in the following table.

=========================================================  ==========================
Part of the path                                           Budget
=========================================================  ==========================
block: M9 feed points to cell and macro pins, per rail     2.5% (block sign-off)
chip: package, bumps and chip grid down to the M9 feeds    chip budget less 2.5%
=========================================================  ==========================

The sign-off IR run of run 26 (the power run above, fed at the bumps of
section 5.1) gave the drops in the following table. The map of both rails is
``doc/ir_map.png`` (``make ir-map``).

======  ======================  ==============================================  ====================
Rail    Worst drop              Place (um)                                      Worst macro pin
======  ======================  ==============================================  ====================
VDD     2.01% (14.0 mV)         clock buffer in the band, (235.3, 130.9)        1.78% (12.5 mV)
VSS     1.80% (12.6 mV)         write-data buffer macro 0, (228.6, 115.9)       1.80% (12.6 mV)
======  ======================  ==============================================  ====================

The worst drop lies in the band's hot spot (x 200 to 245 um, y 100 to 130
um), where the AES ring and both write buffers sit, midway between two rows
of VSS bumps. On the layout of run 14, whose band had M6 straps at the pitch
of the pad rows, VSS read 2.60% at write-data buffer macro 0 and missed the
limit. Runs of the analysis of section 5.3 by hand on that layout, with one
layer's resistance halved at a time, lowered the worst VSS drop by 19% for
M6, 11% for M5, 8% for M8, 5% for M9 and 1% for M1 and M2 together, so a
second set of M6 straps was put over the band (``flow/pdn.tcl``).

5.3 IR during memory BIST
-------------------------

During memory BIST four pad macros run for a whole pass (IME Inline Memory
Encryption: Specification, section 9.3). In functional operation the
specification's figures take four pad macros as active in each cycle, which
can be any four. Sign-off spreads the power of the four over all 32.
``make ir-bist`` repeats the static analysis with four pad macros at 3.5 mW
each above their power run figure, for each of the eight pad passes and for
the four pad macros that give the worst drop on each rail. The other pad
macros keep their power run figure, the tag and buffer macros take their
figures from the limits, the standard cells take those of the sign-off power
run, and the grid is fed at the points of section 5.1. The check fails when a
rail exceeds 2.5% in any of these groups. ``make ir-bist-bad`` runs pass 5
with 25 mW on each of its macros, where the check must fail.

The worst four are found from one run for each pad macro alone. The analysis
is linear, so at each pin the worst group is that of the four largest rises
there, and the largest of these sums over all pins gives the worst group of
the rail. That group is then analysed as a whole. Every pass and group must
equal the run without active pad macros plus the rises of its own macros to
within 0.02 mV, or the check fails.

The analysis runs in OpenROAD (``analyze_power_grid``) on the routed DEF
(``flow/ir_bist.tcl``). The sheet resistance of each layer is the platform's
value per um times the layer's minimum width, M8 and M9 take the value of M7,
and a via cut takes the platform's via value. The current of a macro enters
the grid at one node that is joined to all of its supply pin shapes, as in
the sign-off analysis. ``make ir-bist-table LAYOUT_RUN=NN`` runs the check
and writes the following tables, and ``make ir-bist-map LAYOUT_RUN=NN`` draws
the worst group in ``doc/ir_bist_map.png``.

.. include:: tables/ir_bist.rst

On run 26 the worst drop of every group lies in the band's hot spot (section
5.2), to which the active pad macros add at most 0.7 mV, and the active
macros themselves read at most 9.7 mV. On VDD this analysis read up to 0.3
mV lower than sign-off. The feed points cause this, because they are given here
as squares of the strap width and in sign-off as pin shapes. Fed at pin
shapes, the same analysis matched sign-off within 0.001 mV on both rails of
run 17.

Up to run 17 the check ran in the router's own analysis and read higher than
sign-off. With every pad macro at the averaged figure it gave 2.17% and
2.03% on run 17, against sign-off's 2.03% and 1.88%. Two differences caused
this. The router's analysis spreads the current of a macro evenly over the
grid nodes of its supply pin shapes (7,521 nodes for a pad macro and 1,496
for a buffer macro), so the current also runs along the 0.096 um M4 pin
straps, while sign-off joins those nodes at one. With the resistances and
feeds of sign-off, the router's analysis read up to 2.9 mV more at the
buffer macros of run 17, and between 1.2 mV less and 1.7 mV more at cells.
M8 and M9 also had the values of the kit's extraction rules (0.336 and 0.356
ohm per square) in place of sign-off's 0.401, which made cells read about
0.3 mV less. The macros' internal grid is not in their abstract, so it is
not known which macro model is the closer one.

6 Hand-off views
================

``make views`` writes the hand-off views into ``build/views/``. They are taken
from the routed database and the GDS of ``make final`` and ``make gds``, which
the target reads but never rebuilds, and each of them is written again when the
database, the constraints or the scripts change. Every timing corner and every
mode is written in a session of its own, so that no view carries values of
another corner. The files are given in the following table.

=============================  ================================================================
File                           Content
=============================  ================================================================
``ime.gds``                    routed layout merged with the kit's cell layouts. The SRAM
                               macros have no layout in the kit and stay empty cells.
``ime.lef``                    abstract: outline, signal pins on M4 (west) and M5 (north and
                               south), ``VDD`` and ``VSS`` pins on the M9 straps, obstructions
                               on M1 to M6, M8, M9 and the six threshold-voltage layers over
                               the whole block and on M7 outside the reserved channels
``ime.v``                      routed netlist with scan chains and clock tree, without fillers,
                               decaps and tap cells, which have no timing view
``ime_SS.lib``                 timing model of cell ``ime`` at SS, 0.63 V, 100 C (setup)
``ime_FF.lib``                 timing model of cell ``ime`` at FF, 0.77 V, 0 C (hold)
``ime_SS.spef``                parasitics of the routed layout, extracted for the SS model
``ime_FF.spef``                parasitics of the routed layout, extracted for the FF model
``ime_func.sdc``               functional constraints as the block was timed
``ime_shift.sdc``              scan shift constraints
``ime_bist.sdc``               at-speed memory BIST constraints
``ime_scan_chains.txt``        scan description, a copy of ``doc/tables/scan_chains.txt``
                               made once it matches ``ime.v`` (section 7.2)
=============================  ================================================================

The pin, clock, channel, timing model and macro tables of sections 1, 2, 4,
6.2, 8.3 and 9, and the scan description, are generated from the layout files
and committed in ``doc/tables/``, each naming the run it comes from. ``make
handoff-tables LAYOUT_RUN=26 SIGNOFF_RUN=26`` wrote them from the final layout
and the sign-off of run 26, the ``make signoff`` of release 1.0 from a clean
checkout, whose layout equals that of runs 23 and 24 byte for byte.

6.1 Abstract
------------

The reserved M7 channels are read from the M7 blockages of the routed DEF,
which the power grid step places over the pad macro columns.
``scripts/lef_m7_obstruction.py`` replaces the M7 obstruction of the written
abstract with the die area less these channels. It writes no LEF when the
channels hold less than one third of the die width or of the M7 tracks, when a
pin or obstruction of the abstract lies on M7 inside a channel, or when any M7
wire, via or pin of the routed DEF does.

``make views`` then reads the finished abstract back against the routed DEF
(``make views-check``). The check fails unless every M7 wire, via and pin of
the layout lies under the abstract's M7 obstruction, no M7 obstruction or pin
of the abstract overlaps a channel, and the channels hold at least one third of
the M7 tracks, rounded up. A track counts only when its wire of default width
lies wholly inside a channel. ``make views-check-bad`` gives the writer a pin
moved into a channel, channels narrowed by one track on each side and channels
widened by 1 um on each side, and gives the read-back check an obstruction
over the first channel, the ninth M7 obstruction dropped and the narrowed
channels. It passes only if all six runs fail. On the layout of run 26 the
check passed, with no layout M7 shape outside the obstruction and no
obstruction over a channel, and each of the six bad inputs failed with its
own finding. The channels and their tracks are given in section 4.

6.2 Timing models
-----------------

The models are written from ``constraints/ime_views.sdc``, which reads the
functional constraints without their driving cells, because a timing model
counts the clock port's driver into each of its arcs. The model therefore
starts every input from an ideal edge at the pin, and the chip times its own
drivers. Each model is timed on the SPEF that is delivered with it. The kit's
extraction rules hold one process corner, so the corners differ only in the
cell libraries, and both SPEF files give every net the same total capacitance.
In run 14 they differ on 13 of the 102,796 nets, only in the node numbering and
in the split of the coupling capacitance, which the two extraction sessions
ordered differently. The SRAM views are typical only and are derated by 10% in
both corners, as in the constraints.

A model arc and a flat slack measure different things. The arc is a
constraint or a delay at the pin, taken from an ideal clock edge at the clock
pin, and the top adds its own budget and clock arrival to it. The flat slack
is that of the block's own sign-off, with the budgets of section 1, the
block's clock tree, 5% OCV and the uncertainties. The two are placed side by
side so that the top's timing with the models can be compared with the
block's own.

.. include:: tables/timing_model.rst

Every input of the ``n_``, ``s_`` and ``apb_`` groups has setup and hold arcs,
and every output has a clock-to-output arc, except eight inputs that drive
nothing in the netlist (``n_req_addr[5:0]`` and ``apb_paddr[1:0]``).
``rst_n`` and ``presetn`` have setup arcs only, because their hold is not
timed. The arc of ``rst_n`` is related to ``clk``, and ``presetn`` has one to
each clock. The models describe the functional mode. ``test_mode`` and
``scan_en`` are held at 0, so they have no arc, and neither has ``scan_out``.
The bist mode differs from func only in the case analysis of the BIST select.
``make views`` also writes the models from the bist constraints and fails
unless they equal the func models, and on the layout of run 26 they were
identical at both corners, so the func models serve the bist mode as well.
Each ``scan_in`` bit still has a hold arc to the clock of its chain
(``pclk`` for bit 0, ``clk`` for the others), because the cell libraries give
the ``SI`` pin of every scan flop a hold check without a condition on ``SE``,
and the func constraints cut only its setup check. Shift is timed at the top with its SDC file. The writer leaves out
the exceptions that name an end point, which here are the bounds and hold
waivers between ``clk`` and ``pclk``. Every ``apb_*`` arc is related to ``pclk`` alone. The ``presetn``
arc to ``clk`` crosses the clocks, but it is bounded by the exception of the
resets, which names a start point only, is kept in the models and takes
precedence over the bound between the clocks. No arc of the models therefore
depends on the exceptions that were left out.

6.3 Constraints
---------------

The mode files in ``constraints/`` place each port budget against the clock
arrival of a register near the mean of the clock tree, found when the file is
read by a procedure of the sign-off installation. The delivered SDC files are
written from the routed layout, one session a mode, and name that register,
so they need nothing beyond the netlist and the cell libraries. The reference
register is chosen at the SS corner.

The block is not signed off until its sign-off run passes in all three modes.
The state of that run is given in the README.

7 Scan test
===========

7.1 Protocol
------------

The block has full scan in 24 chains. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. Chain 0 holds the ``pclk`` flops and shifts on ``pclk``, and
chains 1 to 23 hold the ``clk`` flops and shift on ``clk``. The scan enable
seen by the flops and clock gates is ``scan_en`` AND ``test_mode`` AND a
clear-done flag, which the forced clear sets when it ends (IME Inline Memory
Encryption: Interface, section 8). The tester runs the steps of the following
table. ``rst_n`` and ``presetn`` stay high from step 1 to step 4.

====  ================  ===========  =========  ==================================  ==============================
Step  Action            test_mode    scan_en    Clocks                              Length
====  ================  ===========  =========  ==================================  ==============================
1     entry and         rises to 1   0          ``clk`` running at 100 MHz or       at least 2,200 ``clk`` cycles
      forced clear                              slower, ``pclk`` running
2     load              1            1          ``clk`` and ``pclk`` at up to       as many cycles as the longest
                                                100 MHz                             chain (section 7.2)
3     capture           1            0          one pulse of ``clk`` or of          one cycle at the shift rate
                                                ``pclk``, never both
4     unload and load   1            1          as in step 2                        as in step 2
5     exit              falls to 0   0          both running                        ``rst_n`` and ``presetn``
                                                                                    asserted together for at least
                                                                                    40 ns, then released
====  ================  ===========  =========  ==================================  ==============================

Steps 3 and 4 repeat for every pattern. The forced clear of step 1 zeroes
every key, nonce, staging, round-key, state and pad register and the data
registers of the write and read paths, and overwrites every word of the 32
pad macros and the four buffer macros, four pad macros at a time. It ends
2,055 ``clk`` cycles after ``test_mode`` rises (IME Inline Memory Encryption:
Specification, section 9.2), and the 2,200 cycles of step 1 leave a margin
for it. Until it ends the scan enable stays 0, so an early shift moves no
chain. A core reset during the clear starts it again.

The following rules apply to the steps:

* ``test_mode`` and ``scan_en`` change only while ``clk`` and ``pclk`` are
  stopped low, at least one shift period before the next edge. Both are held
  constant by case analysis in every mode, so their own paths are not timed.
* Capture pulses one clock only, because the paths between ``clk`` and
  ``pclk`` are bounded by maximum delays and exempt from hold. Capture is not
  a mode of its own. With ``scan_en`` low the logic is the functional one,
  which the func mode times at 1.44 GHz.
* The shift mode is timed at 100 MHz on both clocks, with 4 ns of budget at
  the scan ports (section 1), in ``ime_shift.sdc``.
* Step 5 is required before functional use. A test-mode entry in mid-traffic
  leaves lines in the engine that never complete, and after a shift every
  flop, the APB bridge's included, holds chain data, which only both resets
  clear. The channel ports open within 270 ``clk`` cycles of ``rst_n``
  rising, and software must load the keys again.

After the forced clear no chain carries a key, a nonce, a round key, an AES
state or a pad, and the SRAM macros, which hold pads and buffered data, are
on no chain. The scan shift simulation (``make scan-sim``) loads a key into
slot 0 through the chains and finds it again in the unload, which shows that
its search works. On the first unload after the entry sequence it then looks
for every word of the schedules of two test keys, one rotated into a slot and
one left in the staging registers, and checks that the registers listed in
``tests/cases/scan_cleared.txt`` read 0, the data registers of the write
and read paths among them. In run 27, on the placed layout of run 26, it
found no key word among the 13,028 flops, and all 6,142 flops of those
registers read 0.
An unknown bit counts as a miss. ``make scan-check-bad`` shows the check
failing on an unload whose first window repeats the shifted-in image.

7.2 Scan description
--------------------

The scan description is ``doc/tables/scan_chains.txt``, delivered as
``ime_scan_chains.txt``. For each chain it gives the scan input and output
ports, the clock, the length and the flops in shift order, by their instance
names in ``ime.v``, and its header gives the number of flops and the longest
chain. Position 1 takes ``scan_in``, and the last position drives
``scan_out`` through an AND gate with ``test_mode``, so ``scan_out`` is 0
outside test mode. Every flop drives the next stage from ``QN``, directly or
through buffers and inverter pairs, so a bit is inverted once per flop. For a
chain of length L the following holds:

* To load the value b into the flop at position k, the tester applies
  b XOR ((k - 1) mod 2) at ``scan_in`` in shift cycle L - k + 1.
* The flop at position k appears at ``scan_out`` after L - k shifts, as its
  value XOR ((L - k + 1) mod 2).

``scripts/scan_description.py`` writes the description from the routed
netlist and the stitch record (``make scan-description``). It traces every
chain from ``scan_out`` back to ``scan_in`` through the ``SI`` connections,
and stops if a chain differs from the stitch record, mixes clocks or has an
odd number of inverters between two flops. ``make views`` copies the file
into the views only after it has matched every chain of ``ime.v`` flop for
flop. ``make scan-sim`` reads the same file and stops before the simulation
when a chain of the placed netlist differs from it, and ``make
scan-description-bad`` shows that on a copy in which two neighbouring flops of
chain 7 are swapped.

8 Memory BIST
=============

8.1 Sequence
------------

Memory BIST is run by software over APB at the ``clk`` rate, so no tester
file is delivered for it. The register accesses of a run are given in the
following table. The rules behind them, including when ``BIST_SELECT`` may be
written, are given in the interface document, section 5.1.

====  ======  ========  ================  ===========  ======================================================
Step  Access  Address   Register          Value        Action or check
====  ======  ========  ================  ===========  ======================================================
1     write   0x010     ``BIST_CTRL``     0x0000_0001  requests BIST. ``STATUS.BIST_BUSY`` (bit 2) rises and
                                                       the engine drains its traffic.
2     read    0x004     ``STATUS``                     repeated until ``BIST_DONE`` (bit 3) is 1. ``READY``
                                                       (bit 0) is 0 from BIST start.
3     read    0x004     ``STATUS``                     ``BIST_FAIL`` (bit 4) is 1 if any macro failed.
4     read    0x014     ``BIST_CYCLES``                20,484, the length of the run in ``clk`` cycles
5     read    0x200 to  ``BIST_RESULTm``               read for m = 0 to 43 at 0x200 + 4m. ``FAIL`` is bit 31
              0x2AC                                    and the first failing word address ``ADDR`` is bits
                                                       7:0 (interface document, section 5.3).
6     write   0x010     ``BIST_CTRL``     0x0000_0000  returns to function. The tag walker invalidates every
                                                       tag entry.
7     read    0x004     ``STATUS``                     repeated until ``READY`` (bit 0) is 1, about 256
                                                       ``clk`` cycles. The channel ports are then open.
====  ======  ========  ================  ===========  ======================================================

The run itself takes 20,484 ``clk`` cycles (14.2 us at 1.44 GHz) once the
drain has ended. Every APB transfer completes within 8 ``pclk`` cycles.

8.2 Algorithm and groups
------------------------

Every macro runs March C- with solid backgrounds: up w0, up (r0, w1), up
(r1, w0), down (r0, w1), down (r1, w0), down r0. That is 10 operations per
word, one a cycle. Each wrapper compares the read data with the background
of the previous cycle and keeps the first failing address. The macros run in
the three groups of the following table. The tags and the buffers run in
parallel with pad pass 0, so the pads set the length of the run.

==========  ==========  ===============  ======  ===============  ======  ===========
Group       Macros (m)  Macros per pass  Words   Cycles per pass  Passes  Cycles
==========  ==========  ===============  ======  ===============  ======  ===========
pads        0 to 31     4                256     2,560            8       20,480
tags        32 to 39    8                256     2,560            1       with pass 0
buffers     40 to 43    4                128     1,280            1       with pass 0
start                                                                     4
total                                                                     20,484
==========  ==========  ===============  ======  ===============  ======  ===========

The four cycles beyond the passes cover the start of the run and the drain of
the last compares and result registers. The total is the value that
``BIST_CYCLES`` reads after a run.

Pad pass p (0 to 7) tests the four pad macros with {m[4:3], m[0]} = p, which
are the four blocks of one way and one half of the sets. The pass of every
macro is given in section 8.3. The testbench run ``test=bist`` of run 26
measured 20,484 cycles, under the specification's limit of 40,000.

8.3 Macros
----------

The result index m of every macro follows the rule of the interface document,
section 5.3. The table below is generated from the placed instances of the
routed DEF and the result connections of ``rtl/ime.sv`` (``make
bist-macro-table``). The generator stops if a macro has no result bit or a
result bit has no macro. The testbench run ``test=bist`` injects stuck-at faults by
these instance names and checks the result of each faulty macro.

.. include:: tables/bist_macros.rst

8.4 Traffic and keys across a run
---------------------------------

The drain before BIST, and what the fabric and the controller must do for it
to end, are given in the interface document, section 5.2. From BIST start until ``READY`` rises again the request and
data ports are held not ready. BIST writes only the 44 macros, so the keys,
nonces, staged values, region table and ``CTRL.ENABLE`` keep their values
across a run. The pad cache does not, because BIST leaves the pad and tag
macros undefined and the tag walker then invalidates every tag, so every
line misses once after BIST and its pads are generated again. The testbench
run ``test=bist_entry`` reads lines written before BIST back after it. A key
rotation must not be requested while ``BIST_SELECT`` is 1 (interface
document, section 4.4).

9 Pin coordinates
=================

The pins are listed by edge below, each in its order along the edge. The
south list is the block's own order, which the abutted controller follows.

.. include:: tables/pins.rst

10 Derivative ime5
==================

The derivative ``ime5`` is the same block at five round units (IME Inline
Memory Encryption: Specification, section 16). It replaces the two-unit
block of the same release beside the same controller and under the same PHY
buses, and differs from it at the boundary only where the following table
says. In release 2.2 both carry the pins of section 9, not those of release
1.1.

===============================  ==============================  ==============================
Item                             Two-unit block                  ``ime5``
===============================  ==============================  ==============================
die (um)                         377.190 x 252.180               385.290 x 257.580
core (um)                        375.030 x 250.020               383.130 x 255.420
north pins, y of the centre      252.138 um                      257.538 um
north, south and west pins, x    as section 9                    as section 9, each pin
west pins, y                     as section 9                    as section 9, each pin
pad macros, pin channels         as section 4                    as section 4, extra width east
M7 channels                      16 of 123 tracks (7.872 um)     16 of 126 tracks (8.064 um)
M7 tracks reserved               1,968 of 5,894                  2,016 of 6,020
M8 and M9 straps                 68, at a 20 um pitch            the same 68 straps
===============================  ==============================  ==============================

Each M7 channel keeps the centre of release 1.1's to half a track (32 nm),
because its three extra tracks cannot be split evenly. ``make
ime5-check-dropin`` compares every pin, pad macro, M7 channel and M8 and M9
strap of the two routed layouts. The derivative's generated tables are in
``doc/tables/ime5/``: pins (``pins.rst``, ``pins_summary.rst``), M7 channels
(``m7_channels.rst``), BIST macros (``bist_macros.rst``) and the scan
description (``scan_chains.txt``).

.. include:: tables/ime5/m7_channels.rst

The figures of the derivative's whole sign-off that concern the top are
given in the following table, from run 42 on the layout of run 41, and the
clock figures from ``make ime5-check-clock`` on that layout.

=======================================  =============================  ==============
Figure                                   ``ime5`` (run 42)              Release 1.1
=======================================  =============================  ==============
power at the workload, TT                85.7 mW                        79.2 mW
of which SRAMs                           45.5 mW                        45.4 mW
static IR drop, VDD                      1.40% (9.8 mV)                 2.01%
static IR drop, VSS                      1.32% (9.2 mV)                 1.80%
largest clock insertion, SS              394.9 ps (limit 400)           362.2 ps
register skew, SS                        20.7 ps (limit 40)             21.5 ps
setup slack, SS, func and bist           +16.8 ps                       +23.0 ps
hold slack, FF                           +7.2 ps                        +8.1 ps
=======================================  =============================  ==============

The drop is lower than release 1.1's although the band draws more, because
the grid has a second set of M5 and M7 straps and the SLVT share is 25%
against 26.2%. With four pad macros of a BIST pass, or the worst four of any
pad macros, at 3.5 mW each, the drop stays at most 1.45% on VDD and 1.35% on
VSS (``make ime5-ir-bist`` on run 42). The hand-off views of the derivative are written by ``make
ime5-views`` to ``build/ime5/views/``, with the same names and checks as
release 1.1's (section 6). On the layout of run 44 the abstract, the models,
the constraints and the scan description came out equal to those written
from run 41's layout, and the M7 read-back, the scan description check and
the comparison of the bist and func models passed.

The timing models of the derivative are set beside its flat sign-off timing
in the following tables, which ``make ime5-timing-model-table`` writes in the
same way as those of section 6.2. At SS the setup arcs of the north and
south inputs are 15 to 51 ps smaller than release 1.1's and their hold arcs
9 to 21 ps larger, because the clock reaches the registers about 33 ps later
over the larger core.

.. include:: tables/ime5/timing_model_2_0.rst

.. include:: tables/ime5/clock_insertion_2_0.rst

11 ime5 revision 2.1
====================

Revision 2.1 of ``ime5`` gates the clocks of its register banks and carries
spare cells (IME Inline Memory Encryption: Specification, section 17). Its
ports, pins, pad macros, M7 channels, M8 and M9 straps, modes and port
budgets are those of release 2.0, and ``make ime5-check-dropin`` passes on
it. The figures that concern the top differ from release 2.0's as the
following table gives, from the layout of run 58, built from a clean
checkout, and the whole sign-off of run 59 on it. Release 2.2 carries the
repaired RTL on a new layout of ``ime5`` (run 71, signed off by run 73), whose
pins follow the two-unit block of the same release (section 1).

=======================================  =====================  =====================  =====================
Figure                                   Release 2.0 (run 42)   Revision 2.1 (run 59)  Release 2.2 (run 73)
=======================================  =====================  =====================  =====================
power at the workload, TT                85.70 mW               76.75 mW               76.66 mW
of which SRAMs                           45.52 mW               45.54 mW               45.53 mW
static IR drop, VDD                      1.40% (9.8 mV)         1.10% (7.7 mV)         1.27% (8.9 mV)
static IR drop, VSS                      1.32% (9.2 mV)         1.08% (7.6 mV)         1.14% (8.0 mV)
largest clk insertion, SS                394.9 ps               391.6 ps               392.5 ps
clk register skew, SS (limit 40)         20.7 ps                32.2 ps                31.3 ps
pclk insertion, SS                       185.7 to 188.0 ps      109.9 to 112.6 ps      176.9 to 181.1 ps
setup slack, SS, func and bist           +16.8 ps               +16.7 ps               +20.0 ps
hold slack, FF                           +7.2 ps                +8.0 ps                +6.4 ps
=======================================  =====================  =====================  =====================

11.1 Power and IR drop
----------------------

The power by component and unit is given in section 17.6 of the
specification (``doc/tables/ime5/power_2_1.rst``). The block draws 8.9 mW
less at the same workload, all of it in the standard cells, so the top's
budget for the partition can drop by that much. The drop is lower than in
release 2.0, and its worst point is still at the write-data buffer macro 0
in the centre band. With four pad macros of a BIST pass, or the worst four
of any pad macros, at 3.5 mW each, the drop stays at most 1.17% on either rail
(``make ime5-ir-bist`` in run 59), and at most 1.33% on the layout of release
2.2.

11.2 Clocks and timing models
-----------------------------

The clk tree now reaches the registers over 359.4 to 391.6 ps at SS, so its
largest insertion is 3.3 ps earlier than release 2.0's and its spread 11.5
ps wider, within the specification's 40 ps. The top sees the difference in
the models' clock tree paths and in the clock-to-output arcs: the latest
north output arc is 48.7 ps later than in release 2.0 and the earliest 30.3
ps later, while the south outputs change by -8.4 and +31.5 ps. The pclk
tree is 76 ps shorter. The tables below replace release 2.0's
(``timing_model_2_0.rst`` and ``clock_insertion_2_0.rst``, section 10) and
are written by ``make ime5-timing-model-table``, now from the layout of
release 2.2 (run 71) and its sign-off (run 73). The views came out of ``make
ime5-views`` on that layout with their checks passing.

.. include:: tables/ime5/timing_model.rst

.. include:: tables/ime5/clock_insertion.rst

11.3 Spare cells and metal-only changes
---------------------------------------

Revision 2.1 holds 77 clusters of spare cells (IME Inline Memory
Encryption: Specification, section 17.5), listed with their type and
location in the following table.

.. include:: tables/ime5/spare_cells.txt
   :literal:
   :end-line: 12

The full list, 1,386 cells, is ``doc/tables/ime5/spare_cells.txt``. A fix
that keeps the base layers uses them as follows.

1. Pick the cluster nearest to the logic to be changed. No point of the
   logic area is more than about 16 um from a cluster, except under the pad
   macros, where only the pin channels hold clusters.
2. Clear the ``dont_touch`` mark of the spare and of its tie nets,
   disconnect the inputs to be used from the cluster's TIEHI or TIELO, and
   connect them and the output to the nets of the fix. The other inputs stay
   tied, so a NAND2 with one input tied high works as an inverter.
3. A spare flop is a plain flop on no scan chain. Its clock input is tied
   low and must be moved to the nearest leaf net of the ``clk`` tree, after
   which ``make ime5-check-clock`` judges the tree again. The flop is not
   reached by scan, so the fix's register is not tested by the scan
   patterns.
4. Route again only the nets that the fix touched (incremental global
   route, the touched nets' wires removed, detailed route), as the ECO stage
   does, and write the GDS.
5. Judge the fix with a configuration that has a ``[frozen]`` table with
   ``keep = ["base_layers"]`` against revision 2.1's final DEF, which passes
   only if every cell, fill cell included, keeps its type and place.
