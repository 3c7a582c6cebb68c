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
the west. The outline is sized from the synthesized cell area and is fixed at
RTL freeze. The placement run at ``ROUND_UNITS`` = 2 (20:51) gave a core of
374.7 x 249.8 um inside a die of 376.8 x 251.9 um.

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
engine that never complete. The 24 scan chains hold at most 600 flops each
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
grid over the block and are the power pins of the abstract. Sign-off feeds them
at one VDD and one VSS bump every 50 um on M9. Over the centre band (the middle
74 to 79 um of the height, about 2.4 W/mm2) the horizontal M8 straps are twice
as dense as over the pad rows. The vertical M9 straps keep one 20 um pitch over
the whole block, because each of them crosses both pad rows. The chip's own
grid and bumps over the block must be at least as dense as those the block
was signed off with.

The block's power is estimated at about 90 mW at full traffic, of which about
40 mW are in the SRAMs at the specification's figures and about 50 mW in logic,
most of it in the AES ring. These are estimates until sign-off power has been
run on the routed layout.

5.1 IR budget
-------------

Static IR drops of the levels add, so the chip's budget is shared between
them. The block's share is given in the following table.

=========================================================  ==========================
Part of the path                                           Budget
=========================================================  ==========================
block: M9 feed points to cell and macro pins, per rail     2.5% (block sign-off)
chip: package, bumps and chip grid down to the M9 feeds    chip budget less 2.5%
=========================================================  ==========================

The block's 2.5% is to be met with the SRAM power spread as in the limits.
Sign-off power and static IR have not been run. The local drop of four active
pad macros during memory BIST and the forced clear is to be checked by a static
IR run for each BIST group, which has not been run either. The chip's IR
analysis should use the block's own power, not an average over its area.

6 Hand-off views
================

The views delivered with the block are given in the following table. The
Makefile builds every one of them from the routed layout.

=============================  ================================================================
View                           Content
=============================  ================================================================
GDS                            the routed layout merged with the kit's cell and macro layouts
abstract LEF                   outline, pins, obstructions on M1 to M6 and on M7 outside the
                               reserved channels, power pins
Liberty                        one timing view per corner (SS 0.63 V 100 C for setup, FF 0.77 V
                               0 C for hold), each written in a run of its own
netlist                        the routed Verilog netlist with scan inserted
SPEF                           parasitics of the routed layout, per corner
SDC                            one constraint set per mode (``func``, ``shift``, ``bist``)
scan description               the 24 chains with their order, lengths, ``scan_in`` and
                               ``scan_out`` bits (each ``scan_out`` gated by ``test_mode``),
                               and the test-mode entry sequence
BIST description               the APB sequence, the 44 result registers with their macros, and
                               the expected run length
=============================  ================================================================

The block is not signed off until its sign-off run passes in all three modes.
The state of that run is given in the README.
