=====================================
r02 Trial Placement at 270,000 Cells
=====================================

The r01 netlist went through the flow to detailed placement (outline from the
cell area at 62%: 4,627 x 3,084 um, notch 1,542 um; the L is 11.74 mm2). It
showed three faults of the flow and one of the size.

============================= ==================
Figure                        Value
============================= ==================
utilization over the L        61.4 % start, 64.8 % placed
worst setup slack (ideal)     -8.34 ns
worst core_clk data path      -6.16 ns (decoder pkt_nxt_q)
worst hold slack              -0.68 ns
scan chains 0..14             3,373 to 3,374 flops
scan chain 15 (pclk)          99 flops
============================= ==================

The region densities before the tree were over the plan's 60 % in three of the
four regions (northwest arm east 77.4 %, west 63.3 %, southeast arm 65.9 %),
because at this size the cells fill about 59 % of the area that the macros
leave free.

Faults found and their fixes:

* Reset recovery from the core reset synchronizer to about 50,000 flops ran
  through chains of buf_1 of about 15 ns: the fanout limit of the library (8)
  was not given to the repair step.
* scan_en was buffered up to 38 deep, for the same reason.
* Chains 5, 14 and 15 ended on flops without a reset, so scan_out stayed
  unknown after reset in functional mode (found by the four-state reset check).

The size fault went to the RTL (r01, r03).
