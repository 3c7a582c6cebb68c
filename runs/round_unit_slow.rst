==============================================================
round_unit_slow.rst: round unit synthesized at the slow corner
==============================================================

1. Purpose and setup
====================

The pad ring closes on itself every cycle, so one AES round (S-box,
MixColumns, AddRoundKey, key step and the entry multiplexer) must fit the
694 ps stage at the slow corner with at most 28% of the cells in SLVT. One
``ime_aes_round`` was synthesized alone to show this, and the whole
``ime_pad_gen`` was synthesized around it to count cells.

Every build ran ``tools/synth_unit.tcl`` with the arguments ``TOP OUT_DIR
LIB_DIR [ROUND_UNITS=n]``, on run-time copies of the ASAP7 SS NLDM views in
LVT, RVT and SLVT, which are not committed. The constraints set by that
script are listed in the next table.

=========================  ===================================================
Item                       Value
=========================  ===================================================
clock ``clk``              694 ps
setup uncertainty          21 ps
derate                     1.05 late, 0.95 early
data inputs                70 ps after the clock, driven by an RVT DFFHQNx2
outputs                    0 ps (registered), 2 fF load
look-ahead outputs         350 ps (``next_valid``, ``next_finished``)
``fill_ready`` input       280 ps (``ime_pad_gen`` only)
fill and job outputs       200 ps (``ime_pad_gen`` only)
=========================  ===================================================

Two slack figures are given for each build. The first is the synthesis
tool's layout estimate, which counts wires, the clock tree and the buffers
that repair will add, and is the figure the tool builds to. It aims at the
period itself, so a result within a picosecond of zero is a met clock with
no margin. The second times the netlist as written, with ideal clocks and no
repair. Its worst paths run through drive-1 cells into 17 to 40 loads, with
slews of 120 to 290 ps, which placement repair buffers. Neither figure
replaces placed timing.

2. Results
==========

Build A is the first RTL, with the entry multiplexer in front of the
S-boxes as the specification draws it. Build B moves the multiplexer behind
the S-boxes, and ``ime_pad_gen`` then delivers each new block already
through its first SubBytes, together with SubWord of its round key. Build C
is build B with a composite-field S-box (inversion over GF(2^4)) in place of
the table. Builds A and C are not kept in the RTL, and build C and the
640 ps builds below ran from a copy of the script with only the source
folder or the period changed. The builds are compared in the next table.

=============  =====  =================  ======  =====  =====  ========  =========
Run            Build  Module             Cells   Flops  SLVT   Estimate  No repair
=============  =====  =================  ======  =====  =====  ========  =========
round-a        A      ime_aes_round      8,652   266    20.8%  +1 ps     -69.3 ps
padgen5-a      A      ime_pad_gen (5)    50,456  2,963  41.3%  +1 ps     -98.3 ps
round-b        B      ime_aes_round      8,592   266    6.5%   +2.5 ps   -87.1 ps
padgen5-b      B      ime_pad_gen (5)    55,611  2,995  20.0%  -1.0 ps   -171.5 ps
padgen2-b      B      ime_pad_gen (2)    29,297  2,191  12.6%  +0.2 ps   -109.6 ps
round-c        C      ime_aes_round      5,669   266    60.1%  +2 ps     -82.3 ps
=============  =====  =================  ======  =====  =====  ========  =========

The cell area was 891.0 um2 for round-a, 908.8 um2 for round-b and 684.3 um2
for round-c, and 5,493.7 um2 and 6,423.9 um2 for padgen5-a and padgen5-b.

To see how much of the stage is left, build B was also synthesized at a
640 ps clock with everything else unchanged. The results are listed below.

=============  =================  ======  =====  ========
Run            Module             Cells   SLVT   Estimate
=============  =================  ======  =====  ========
round-b-640    ime_aes_round      8,659   10.1%  +1 ps
padgen5-b-640  ime_pad_gen (5)    57,020  29.6%  +10 ps
=============  =================  ======  =====  ========

In build A the select of the entry multiplexer drives about 270 bits in each
unit. In the netlist timing of round-a its buffer tree put the multiplexer
output at 204 ps, although the data input arrives at 95 ps, and the S-box
output at 518 ps, which left too little time for MixColumns and
AddRoundKey (arrival 714 ps against 645 ps required). At five units the synthesis tool met the clock
only by putting 41.3% of the cells in SLVT, beyond the 28% allowance.

In build B the select reaches the multiplexer while the S-boxes are still
switching, so it leaves the critical path. The worst ring path of padgen5-b
by the layout estimate (unit 3 state register to unit 4 state register) is
listed below.

====================================  ============
Stage                                 Arrival (ps)
====================================  ============
state flop (drive 1, 17 loads)        153
S-box logic, 6 gates                  518
MixColumns and round key, 3 XORs      619
round select and clear (AO332)        647
required                              645.6
====================================  ============

The composite-field S-box of build C makes the round a third smaller, but
the unit needed 60.1% of its cells in SLVT to meet the clock, against 6.5%
for the table.

3. Decision
===========

Build B is kept, with the table S-box. It meets the stage by the layout
estimate (to within the 1 ps of the tool's aim) with 20.0% SLVT for the
whole pad generator at five units, against 41.3% for build A. Its cost is 20
S-boxes in ``ime_pad_gen`` (16 for the block, 4 for the round key) and the
wider new-block register, about 5,000 cells at five units. The multiplexer
is still one gate level. The round key now joins each branch ahead of the
round select, so MixColumns and AddRoundKey take three XOR levels.

A round unit comes to about 8,600 cells, against 11,500 in the plan. From
padgen2-b and padgen5-b each unit adds 8,771 cells, and the rest of the pad
generator (job queue, first key step, new-block stage with its S-boxes, fill
FIFO) is about 11,750 cells. At 640 ps the whole pad generator needed 29.6%
SLVT, so the ring has less than 54 ps in hand within the allowance.

The unit bench (not committed) checked the design as follows. One unit
looped on itself gave the FIPS-197 Appendix C.1 ciphertext, and the bench's
own AES model, built from field arithmetic rather than a table, gave it too.
It then compared 1,296 blocks at two units and 1,956 at five against that
model, with ``fill_ready`` toggling and held low for 300 cycles while the
ring was full. After a ``key_clear`` in mid-traffic it found the pad
generator empty and a sample of queue, job, new-block, ring and FIFO
registers zero. With ``fill_ready`` high it measured 0.200 and 0.500 blocks
per cycle. It passed in Verilator and in the four-state simulator. On the
final RTL it was seen to fail on a wrong S-box entry, a wrong round
constant, a missing pass of finished blocks, a FIFO push without a free
entry and a ring that refills a slot only when it is empty.

4. Not checked
==============

* Placed timing, hold and the clock tree were not run. The two slack figures
  above bracket the ring, and the placed ``func`` timing decides.
* padgen5-b misses its clock by 1.0 ps by the estimate. This is within the
  tool's aim, and padgen5-b-640 met a clock 54 ps shorter, but no build with
  margin at 694 ps was made.
* The look-ahead outputs were given 350 ps on the assumption that the ring
  control in ``ime_pad_gen`` needs half the cycle. That control met the
  clock inside padgen5-b, but has not been placed.
* The netlists were not checked for equivalence against the RTL.
* The FIPS-197 C.1 plaintext cannot be formed as a counter block, so the
  pad generator itself was checked against C.1 only through its key
  schedule and against the bench's model, not against the printed vector.
