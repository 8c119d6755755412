====================================================
f06 to f08: Corner Parasitics and Routing at 144 MHz
====================================================

Runs f06 to f08 take the flow at 144 MHz (``CORE_PERIOD`` 6.944 ns) past
global routing for the first time. From f06 on, every stage after the tree
times each corner on sign-off's capacitance scale: estimates take the
platform's layer values at 1.12 (slow) and 0.88 (fast) times the
capacitance, and the routed stages extract once, read a scaled copy for
each corner and repair in rounds of their own. Each run used eight threads.
f06 ran the flow of commit 818eed1 and f07 that of commit fc83458, both on
the RTL of f05 (commit b6f2516). f08 ran the flow of commit fc83458 with
the RTL of the shortened index-fetch stage (commit 39bb0ae), before the
index table's bank registers (101,054 cells at synthesis). No single commit
holds any of these pairs.

1. Runs
=======

The following table gives each run's change and figures. Slack is at the
slow corner, hold at the fast one, both on the scaled estimates or
parasitics of the stage.

=====  ==========================================  ===========  ==========  =========  =========  =========  ========
Run    Change                                      Placed       Placed      Tree       Global     Final      Overflow
                                                   cells (mm2)  WNS (ns)    WNS (ns)   route WNS  WNS / hold (tracks)
                                                                                       (ns)       (ns)
=====  ==========================================  ===========  ==========  =========  =========  =========  ========
f06    corner scales from the tree stage on        2.877        -0.541      -0.032     -0.228     not run    23
f07    placement under the Liberty slew bound      2.843        -0.525      not run    not run    not run    not run
f08    f07 with the index-fetch stage of main      2.851        -0.524      -0.023     -0.346     -0.380 /   49
                                                                                                  +0.094
=====  ==========================================  ===========  ==========  =========  =========  =========  ========

f07 is the placement of a trial copy of the flow (the same scripts as
commit fc83458) that was stopped after placement, when the index-fetch
stage reached main.

2. Corner Parasitics
====================

On release 1.2's tree database the scaled estimates read the slow setup
0.19 ns worse than the nominal ones (-0.284 against -0.095 ns) and the fast
hold 13 ps worse. On release 1.2's final layout one round of the new routed
repair took the slow setup from -0.530 to -0.083 ns, routed and extracted
again, in 44 s. In f08 the detailed-route stage read its first route at
-0.380 ns setup and -0.369 ns hold at the slow corner (-0.095 ns at the
fast one). One round cured hold, and the setup miss stayed, because it has
no cell on its path. The rounds now end once a round gains nothing.

.. code-block:: text

   route: round 1 reads setup -0.380 ns, hold -0.369 ns
   route: round 2 reads setup -0.380 ns, hold 0.094 ns
   route: 0 violations left by the router
   route: 0 antenna violations
   corner slow  setup -0.380 ns, hold 0.289 ns
   corner fast  setup 2.252 ns, hold 0.094 ns

3. Placed Area
==============

The floorplan check still fails on f08: 2.851 mm2 of cells and 62.7 %
placed utilization against 62 %, so 50,000 um2 must still go. The 0.6 ns
limit costs about 130,000 um2 over release 1.2's placement (2.712 mm2):

* Timing-driven placement kept 33,957 buffers of its own under the limit
  (263,700 um2) against 23,964 in release 1.2. Placed under the Liberty
  bound alone, it kept 27,525, and design repair behind it met the limit
  with 34,000 um2 less in all (f07). The flow now places that way.
* The first of the two placements that find the merge grant's region adds
  nothing: with its buffers dropped, the second kept as many (f06 trial).
* Design repair after placement inserted 6,070 buffers in f08, 714 of them
  sg13g2_buf_16 repeaters on nets of 300 to 700 um. Its origins are spread
  over the decoders, the register file and the drain, with no net over 150
  buffers. A slew margin of 10 % in place of 20 % found 1,690 misses
  instead of 2,125 and added as much area, and sizing up the 397 flops over
  the limit saved 1,300 um2.
* The setup repair at placement adds 1.2 % of area (17,221 cells sized in
  f08). 642 of its 662 late ends are SRAM reads that only the tree's clock
  lead can reach. Timing them with the leads (a trial) left the worst end
  at -0.018 ns, but the repair still sized 19,456 cells for scan outputs
  4.7 mm from their chain ends, and the area stayed.

Region fills are within 60 % in every run (f08: 56.5 % at most, the pclk
half 41.9 %, the fetch unit 52.5 %, the merge grant 48.7 %).

4. Congestion
=============

34 of f08's 47 overflowing gcell edges lie in the 20 um strip between the
lower reorder-buffer row's east macro and the notch (x 2,448 to 2,470 um,
y 1,245 to 1,320 um), vertical, one or two tracks each. The nets there run
between the two arms: gated clock nets of the drain and merge entries and
the core reset tree. Seven more lie in the segment store's channel. The
router cleared all of them with no violation. f06, on the older RTL, had
23 edges, most in the segment store's channel.

.. image:: ../doc/figures/f08_congestion.png

5. Worst Paths at the Final Stage (f08)
=======================================

All 64 late ends are reads of the segment store's bank 1 into its capture
registers (``u_queue.g_store[1].u_capture``), -0.380 ns. The tree hung
that macro's clock pin on a branch 479 um away with a buffer beside the
pin, and it leads the register tree by 0.383 ns against the aim of 0.80 ns
(banks 0, 2 and 3: 1.130, 0.998 and 0.796 ns). The dispatcher's lookup
path of f06 (-0.229 ns at global route) is gone with the new index-fetch
stage. Five other ends stay within 0.04 ns of failing.

6. Not Run or Open
==================

* The merge grant's RTL had not reached main, so the whole flow was not yet
  run on both RTL changes, and ``make check-flow``, the equivalence check
  and the sign-off slack, clocks and electrical checks were not run on
  f08.
* The tree stage's choice of an SRAM branch does not allow for the wire and
  buffer to a far pin. The same happened to the reorder buffer in f03.
* The floorplan check fails on utilization (section 3).
* Placement and global-route estimates read TopMetal1 at no resistance and
  capacitance, and vias at a tenth of the technology LEF's resistance,
  which the platform's values set; neither was compared with sign-off.
