=====================================================
sizing.rst: first whole synthesis and the round count
=====================================================

1. Run
======

The whole RTL was synthesized at the slow corner with the flow's synthesis
script (``make synth``, all three threshold voltages, registers kept) at the
planned five round units. The same script was then run on copies of the RTL
with ``ROUND_UNITS`` set to 2, 3 and 4, with nothing else changed. The counts
are standard cells from ``scripts/cells_by_unit.py``. The 44 macros are
counted apart.

2. Results
==========

The cell counts of the four builds are listed in the next table.

=============  =========  ==========  ========  ===============
Round units    Cells      Pad gen     Flops     SLVT (cells)
=============  =========  ==========  ========  ===============
5              108,727    62,265      13,450    19%
4              99,888     52,396      13,530    not read
3              88,162     40,789      13,262    not read
2              79,301     32,085      12,994    not read
=============  =========  ==========  ========  ===============

The five-unit build came from the RTL of 19:35, and the other three from the
RTL of 20:45, which registers the fill data ahead of the pad store. Each
round unit adds about 9,800 cells in the whole design, against 11,500 in
the plan, while the rest of the design is about 47,000 cells, against about
33,000 planned. The difference lies mostly in the lookup (10,857 cells, with
2,531 flops of pseudo-LRU, pins and pipeline), the pad store (13,262 cells,
with its 32 wrappers, comparators and two read trees) and the registers
(4,947 cells, with the 44 BIST results on the read multiplexer).

The cells at two units are listed by unit in the next table.

=====================  =======  ======
Unit                   Cells    Flops
=====================  =======  ======
``u_pad_gen``          32,085   2,191
``u_pad_store``        13,262   844
``u_lookup``           10,857   2,531
``u_read_path``        5,973    2,305
``u_write_path``       5,170    1,463
``u_regs``             4,947    1,866
``u_miss_ctrl``        1,738    563
``u_req_out``          1,238    486
top level glue         1,089    0
``u_tag_store``        1,014    169
``u_req_in``           731      241
``u_mbist``            621      143
``u_apb_bridge``       444      164
other                  132      43
total                  79,301   12,994
=====================  =======  ======

3. Decision
===========

Two round units bring the total nearest 80,000 cells (79,301), so
``ROUND_UNITS`` is set to 2, the low end of the accepted range. A miss then
gets one pad block every five cycles (0.2 blocks a cycle), against 0.5 at
the planned five units. No function was added or removed to reach the size.

4. Not checked
==============

The SLVT share was read only at five units. The counts are from synthesis
and grow with scan, repair and the clock tree, which the placement runs
record.
