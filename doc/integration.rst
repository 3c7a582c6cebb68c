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

1 Pins
======

The pins are placed by edge, as given in the following table. The port
functions and protocols are defined in the interface document (IME Inline
Memory Encryption: Interface).

======  ======================================================  =====  ========================
Edge    Ports                                                   Pins   Neighbour
======  ======================================================  =====  ========================
north   ``n_req_*``, ``n_wdata*``, ``n_rdata*``                 314    system fabric
south   ``s_req_*``, ``s_wdata*``, ``s_rdata*``                 314    channel controller, abutted
west    ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``,   135    clock, reset, APB and
        ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``          test distribution
======  ======================================================  =====  ========================

On the north and south edges the pins stand only where the pad rows' pin
channels (and the 1 um gaps between back-to-back pad macros) meet the edge,
never below a pad macro, because the pad rows stand 1.1 um from the edge and
such pins overflowed global routing. Within an edge the pin placer takes any
channel and any order, since spans by bus overflowed the channels they were
given. The positions are read from the abstract LEF.

The south pins line up with the controller's pins by abutment, so the pin order
of the south edge must match the controller's abstract. The pin placer does not
read the controller's order, so matching the two is open. The block assumes the
timing budgets of the following table outside its pins. Each port is driven by
a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

==================  ===============  ===============  =========================
Ports               Clock            Input delay      Output delay
==================  ===============  ===============  =========================
``n_*``             ``clk``          310 ps           310 ps
``s_*``             ``clk``          250 ps           250 ps
``apb_*``           ``pclk``         4 ns             4 ns
``scan_in``         ``clk`` (shift)  4 ns
``scan_out``        ``clk`` (shift)                   4 ns
==================  ===============  ===============  =========================

2 Clocks
========

The clocks and their sources are given in the following table.

=========  ===========  ===========================================================
Clock      Frequency    Source
=========  ===========  ===========================================================
``clk``    1.44 GHz     the channel clock that also times the fabric port and the
                        controller at this block's edges
``pclk``   100 MHz      the APB clock of the peripheral subsystem, asynchronous
``clk``    100 MHz      the tester's shift clock in scan shift, through the chip's
                        test clock multiplexer
=========  ===========  ===========================================================

``clk`` must be balanced between the block and both neighbours, because the
north and south budgets assume a clock that arrives at the port registers of
both sides together. The block's insertion delay and the skew at its port
registers are given in its timing views. ``pclk`` needs no relation to
``clk``, since the block synchronizes every crossing. Memory BIST runs on
``clk`` at 1.44 GHz.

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

``test_mode`` is static and comes from the chip's test controller. Entry into
test mode needs at least 2,200 ``clk`` cycles with ``test_mode`` high and
``scan_en`` low before the first shift, while the block clears every register
and memory that can hold key material or data. The full sequence is in the
interface document, section 8. A core reset must follow test mode before
functional use, because a test-mode entry in mid-traffic leaves lines in the
engine that never complete, and after a scan shift both resets must be
asserted, because the shift leaves chain data in the APB bridge too. The 24 scan chains hold at most 600 flops each
(561 in the placement run of 20:51), and chain 0 holds the ``pclk`` flops.
In functional operation ``test_mode`` and ``scan_en`` must be tied low.

4 M7 reservation and the abstract
=================================

The chip runs the channel's PHY buses over the block on M7. One third of the M7
tracks across the die width, rounded up, is left to them as 16 full-height
vertical channels, one over each column of pad macros. In the placement run
of 20:51 each channel is 123 tracks (7.87 um) wide.
The block draws nothing on M7 inside these channels, its power grid included.
The abstract LEF obstructs M1 to M6 over the whole block and M7 everywhere
outside the channels, so the channels appear as free M7 in the abstract. Their
positions follow the pad macro columns and are read from the LEF.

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
The sign-off power run on the final layout of run 17 gave the figures in the
following table. The SRAM figures rest on abstract models and are
estimates.

===============================================  ========
Part                                             Power
===============================================  ========
standard cells                                   32.1 mW
of which clock network                           8.4 mW
SRAMs at the specification's figures             39.6 mW
SRAMs from Liberty (leakage, output switching)   5.9 mW
total                                            77.6 mW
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

The sign-off IR run of run 17 (the power run above, fed at the bumps of
section 5.1) gave the drops in the following table. The map of both rails is
``doc/ir_map.png`` (``make ir-map``).

======  ======================  ==============================================  ====================
Rail    Worst drop              Place (um)                                      Worst macro pin
======  ======================  ==============================================  ====================
VDD     2.03% (14.2 mV)         clock buffer in the band, (235.7, 119.6)        1.75% (12.3 mV)
VSS     1.88% (13.2 mV)         clock buffer in the band, (235.7, 119.9)        1.85% (12.9 mV)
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

During memory BIST four pad macros run at once (IME Inline Memory Encryption:
Specification, section 9.3), while sign-off spreads the four active macros'
power over all 32. ``make ir-bist`` repeats the static analysis in OpenROAD
(``analyze_power_grid``) for each of the eight pad passes with that pass's
macros at 3.5 mW above their Liberty power, the other pad macros at it, the
tag and buffer macros at their figures from the limits, the standard cells at
the sign-off power run's figures and the feeds of section 5.1. It fails when
a rail exceeds 2.5%. The run on the layout of run 17 passed every pass, as
given in the following table. The active pad macros themselves read at most
10.9 mV (1.55%), and the worst drop stays in the band's hot spot.

=================  ==================  ==================
Pad pass           Worst VDD           Worst VSS
=================  ==================  ==================
0 to 4, 6, 7       2.16 to 2.19%       2.02 to 2.03%
5 (17 to 23 odd)   2.21%               2.06%
=================  ==================  ==================

This analysis reads higher than sign-off's. With every pad macro at the
averaged figure it gave 2.65% and 3.01% on the layout of run 14, against
sign-off's 2.20% and 2.60%. The difference lay at the macros (up to 3 mV
more) while cells read about 0.4 mV less. Its cause has not been found. It
is not the layout format, the M8 and M9 resistance or the size of the feed
points, each of which was tried.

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
``ime_scan_chains.txt``        scan chain list (section 6.4)
=============================  ================================================================

6.1 Abstract
------------

The reserved M7 channels are read from the M7 blockages of the routed DEF,
which the power grid step places over the pad macro columns.
``scripts/lef_m7_obstruction.py`` replaces the M7 obstruction of the written
abstract with the die area less these channels. It fails, and writes no LEF,
when the channels hold less than one third of the die width or of the M7
tracks, when a pin or obstruction of the abstract lies on M7 inside a channel,
or when any M7 wire, via or pin of the routed DEF does. ``make
views-check-bad`` runs it on a pin moved into a channel, on channels narrowed
by one track on each side and on channels widened by 1 um on each side, and
passes only if all three runs fail, and it passed on the layout of run 14. The
views of run 14 gave the figures in the following table.

==================================  ===================================
Quantity                            Value
==================================  ===================================
reserved channels                   16, each 7.872 um (123 tracks)
reserved width                      125.952 of 377.190 um (33.4%)
reserved M7 tracks                  1,968 of 5,894 (at least 1,965)
M7 obstruction rectangles           17
routed M7 shapes inside a channel   0 of 43,281
signal pins                         763 (391 inputs, 372 outputs)
pins on M4, west edge               135
pins on M5, north and south edges   314 and 314
==================================  ===================================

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

The arcs of the models are summarised in the following table. Values are the
first entry of each table (zero input slew, smallest load), rise and fall, over
all pins of a group, from the views of run 14, in ps. The clock-to-output rows
span the early and the late tables, and each insertion delay runs from the
smallest entry of the minimum clock tree path to the largest of the maximum.

==============================================  ==================  ==================
Arc                                             SS                  FF
==============================================  ==================  ==================
``clk`` insertion delay, min to max             258 to 347          162 to 215
``pclk`` insertion delay, min to max            96 to 110           62 to 67
``clk`` minimum period                          676.8               539.1
``n_*`` inputs, setup to ``clk``                -121 to 19          -92 to -8
``n_*`` inputs, hold to ``clk``                 87 to 222           88 to 147
``s_*`` inputs, setup to ``clk``                -148 to 52          -101 to 14
``s_*`` inputs, hold to ``clk``                 49 to 232           68 to 150
``apb_*`` inputs, setup to ``pclk``             26 to 907           -3 to 422
``apb_*`` inputs, hold to ``pclk``              -271 to 37          -116 to 37
``n_*`` outputs, ``clk`` to output              434 to 577          262 to 328
``s_*`` outputs, ``clk`` to output              453 to 605          265 to 357
``apb_*`` outputs, ``pclk`` to output           376 to 530          195 to 262
==============================================  ==================  ==================

Every input of the ``n_``, ``s_`` and ``apb_`` groups has setup and hold arcs,
and every output has a clock-to-output arc, except eight inputs that drive
nothing in the netlist (``n_req_addr[5:0]`` and ``apb_paddr[1:0]``).
``rst_n`` and ``presetn`` have setup arcs only, because their hold is not
timed. The arc of ``rst_n`` is related to ``clk``, and ``presetn`` has one to
each clock. The models describe the functional mode alone. ``test_mode`` and
``scan_en`` are held at 0, so they have no arc, and neither has ``scan_out``.
Each ``scan_in`` bit still has setup and hold arcs to the clock of its chain
(``pclk`` for bit 0, ``clk`` for the others), because the cell libraries give
the ``SI`` pin of every scan flop setup and hold checks without a condition on
``SE``. These arcs belong to shift and should not be used in functional
timing. Shift and BIST are timed at the top with the SDC files. The writer leaves out the exceptions that name an
end point, which here are the bounds and hold waivers between ``clk`` and
``pclk``. Every ``apb_*`` arc is related to ``pclk`` alone. The ``presetn``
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

6.4 Scan and BIST descriptions
------------------------------

``ime_scan_chains.txt`` holds one line for each of the 24 chains: the chain
number, which is also the bit of ``scan_in`` and ``scan_out``, the clock, the
length, and the first and last flop. Chain 0 holds the 82 ``pclk`` flops, and
chains 1 to 23 hold 561 or 562 ``clk`` flops each in run 14 (12,998 in all).
Every scan flop drives its successor from ``QN``, either directly or through
buffers and inverter pairs, most of which the hold repair of shift added, so
each stage inverts. The order inside a chain is given by the ``SI``
connections of ``ime.v`` and is not listed. In run 14 the list agrees with the
chains traced through those connections. ``scan_out`` is held at 0 while
``test_mode`` is 0. The test-mode entry
sequence and the rules of the scan enable are given in the interface document
(IME Inline Memory Encryption: Interface, section 8), and the shift timing in
``ime_shift.sdc``.

Memory BIST is run by software over APB, so no tester file is delivered for it.
The sequence, the drain before BIST, the 44 result registers and their macros,
and the run length are given in the interface document, section 5. At-speed
BIST timing is in ``ime_bist.sdc``.

The block is not signed off until its sign-off run passes in all three modes.
The state of that run is given in the README.
