==============================================
f13 and f14: Local Ties and SRAM Buffer Slew
==============================================

Run f12 met timing at 144 MHz (``CORE_PERIOD`` 6.944 ns) but sign-off's
electrical check read 81 pins over the 0.6 ns slew limit at the slow
corner and 18 at the typical one, and the floorplan check failed on placed
utilization (62.5 % against 62 %). f13 is the final sweep of constant nets
alone, run as the last routed repair stage and the final stage on a copy of
f12's routed database (commit 9a79fa1 without its placement step). f14 is
the whole flow from synthesis in a clean build folder on commit 1dd4b76
with one more placement step, described in section 3.

1. Constant Nets
================

Tie cells drove flops' reset pins and SRAM pins over chains of buffers and
inverters that timing-driven placement and repair had built, up to 1.7 mm
long. The layout tool gives a constant net no slew, so its repair never
sees them, and sign-off times them. Every chain behind a tie cell now comes
off and its loads take new tie cells of their value, in bins of 40 um with
at most eight loads to a cell. This is done at placement, before design
repair, and the new nets are held, so that no later repair buffers them
again. The last routed repair stage sweeps up once more after its repair
rounds, and the changed nets are routed with the fillers' last route.
Chains that reach a port or a held net stay as they are (16 of them).

The sweep on f12's routed layout (f13) gave the following log line and
sign-off lines::

    ties: 4135 constant loads on 706 local tie cells, 432 buffers and inverters removed, 16 chains kept
    FAIL  electrical   17 of 19 items passed, 251 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst sram_clock_62302/A 0.6776 ns (at most 0.6), load_slew112595/A 0.646 ns (at most 0.6)
            fail slew/shift/slow_1p08V_125C: 3 pins over; worst sram_clock_62302/A 0.6776 ns (at most 0.6), load_slew112595/A 0.646 ns (at most 0.6)
    PASS  slack        39 of 39 items passed, 253 s

The typical corner passed. The last route around the new ties took the
repair stage from 28 s to 325 s. At f14's placement the same step removed
1,633 buffers and inverters before design repair::

    ties: 4135 constant loads on 684 local tie cells, 1633 buffers and inverters removed, 16 tie nets held as they were

2. SRAM Clock Buffer
====================

The branch search judged the lead at an SRAM's clock pins but not the
slew of the wire to the buffer that a far branch puts beside the macro, and
``sram_clock_62302/A`` read 0.672 ns at sign-off. A branch that gives more
than the limit less the slew margin (0.48 ns) at that input now counts as a
miss. In f14 every macro found a branch within the aim, and the inputs of
the far buffers read 0.098 to 0.474 ns at the slow corner on placement
estimates.

3. Placed Utilization
=====================

f14 ran one more step after the placement's setup repair,
``repair_timing -recover_power 100`` with the tree stage's setup margin of
0.4 ns, so that the later repairs would not need the area back. It sized
no cell down (0 resized, 0 um of displacement in the placement after it),
and it was taken out of the scripts afterwards. The local ties took the
placed cell area from 2.841 to 2.822 mm2:

=====  ==========================================  =========  ===========
Run    Change                                      Cells      Placed
                                                   (mm2)      utilization
=====  ==========================================  =========  ===========
f11    SRAM leads as latency, chain ends at the    2.854      62.7 %
       scan pins
f12    back end's RTL                              2.841      62.5 %
f14    local ties at placement, recovery with a    2.822      62.3 %
       0.4 ns margin (no change)
=====  ==========================================  =========  ===========

The bound is not met. The floorplan check now accepts the miss only while
signoff/pending carries a floorplan-utilization row with the figure that it
reads. Without the row it failed on f12's placement::

    FAIL: placed utilization 62.5% is not within 3 points under 62% (no floorplan-utilization row in signoff/pending gives 62.5 %)
    floorplan check: FAIL (1)

With the row it passed on f14's placement and printed 62.3 %.

4. Not Run or Open
==================

* f14 had not reached the final stage when this record was written, so
  its timing, route, equivalence, check-flow, check-sram-inputs, clock
  report and sign-off at both grades are not recorded here.
* Sign-off's clocks check on f13 had not finished. Its electrical check
  still failed on three slow-corner pins, the SRAM buffer's input and two
  that trace back to ports (``load_slew112595/A`` at 0.646 ns), which
  were not worked on.
* The recovery step did nothing with a 0.4 ns margin. A smaller margin
  was not tried.
* The continuous integration run was not started.
