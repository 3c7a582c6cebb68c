====================================================
eco_shift_hold.rst: shift hold, port buffers and ECO
====================================================

1. Cause
========

The first sign-off timing of the routed layout (run 12,
``signoff_timing.rst``) found four misses: 65 ps of hold in shift on four
scan inputs, 2.8 ps of setup on ``n_wdata_valid``, 17 pins 0.9 ps over the
slew limit, and 30 ports with no buffer. The flow had read only the func
constraints, whose case analysis turns every scan path off, so the scan
inputs and the Q to SI paths got no hold repair. The ports without a buffer
were those where setup repair had rebuilt the first logic behind the port,
and the scan outputs, which ``buffer_ports`` leaves out because
``test_mode`` holds them constant in func. The setup and slew misses lay
within the difference between the flow's extraction and the sign-off's.

2. Changes
==========

Run 14 is the first run with the following changes. They are in the flow
from the detailed placement on.

- ``flow/modes.tcl`` loads the shift constraints as a second mode, with a
  scene at each corner, in the tree repair, global route and later stages.
  Hold repair then covers func and shift at SS and FF.
- Detailed placement buffers every port, and the scan outputs by name.
- Repair at global route keeps 5% of slew and capacitance and 5 ps of setup
  in hand.
- The new stage ``flow/eco.tcl`` times the routed layout on extracted wires
  in both modes, repairs slew, setup and hold with a margin of 2%, 3 ps and
  3 ps, and routes again every net whose pins changed.

3. Router markers at a buffer macro
===================================

Detailed routing of run 14 left three markers on one write buffer macro,
where it had never left one before:

::

    violation type: Short
        srcs: net:VDD net:net5248
        bbox = (224.4720, 115.1520) - (224.5080, 115.1760) on Layer M4

The pins of ``fakeregfile_128x64`` end 24 nm short of the macro's own M4
supply strips. The router reached ``wdata_in[43]`` with a via from M5 over
the macro, and the via's M4 enclosure touched the strip. Routing that net
again moved the knot to the next pin (``wdata_in[45]``, VSS). The ECO stage
now takes every net of a macro that has a marker, blocks M5 over that
macro's pin column while they are routed again, and removes the blockage
afterwards. The pins are then reached on M4 from outside the macro, and the
ECO's route ended with no marker.

4. Results
==========

The figures of the flow's own extraction before and after are given in the
following table. Run 11 is the last layout before the change.

==============================  ===============  ===============
Figure                          Run 11           Run 14
==============================  ===============  ===============
setup, func, SS                 +0.9 ps          +15.9 ps
hold, func, FF                  +6.2 ps          +7.8 ps
hold, shift, SS                 not timed        +22.5 ps
hold, shift, FF                 not timed        +7.8 ps
hold buffers added              not read         4,123
router markers                  0                3, then 0 after the ECO
standard cell area              not read         11,594.8 um2
placed utilization              not read         65.2%
==============================  ===============  ===============

Global routing after repair left 2 gcell edges 2 tracks over the adjusted
capacity, all with free tracks. The hold margin of 4 ps padded about 3,200
Q to SI paths of the shift mode that met hold by less than that, which is
most of the hold buffers.

5. Not checked
==============

The figures above are the flow's. The sign-off figures of this layout are
in ``signoff_whole2.rst``. The margins of the ECO stage were set from the
difference seen in run 12 alone.
