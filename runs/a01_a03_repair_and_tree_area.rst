===============================================
a01 to a03: Repair Area and Clock Tree Leaves
===============================================

Release 2.1 must place its cells in at most 62.0 % of the L with the
spare cells in, so the logic of release 2.0 (sign-off run s11, 2.824 mm2
of cells at placement, 62.3 %) must lose about 0.052 mm2, and the clock
tree is the largest share of the power that the layout can change. Run
a01 is a set of trials of single stages on the databases of s11. Runs a02
(commit 41c412b) and a03 (commit ffab5f5) take the flow from global
placement to global routing with the changes below, on four cores. No run
went to detailed routing.

1. Where the Area Went
======================

Each repair step of s11 was repeated on its own database with the area
printed after it. The following table gives the cell area that each step
added at placement and at the tree stage (um2).

=============================  ===========  =====================================
Step                           s11          Note
=============================  ===========  =====================================
design repair at placement     +60,900      6,304 buffers, 1,946 resized
setup repair at placement      +42,200      first step sized 13,190 cells (RSZ-9969)
clock tree                     +129,800     6,422 buffers and inverters
hold repair at the tree        +11,400      1,270 buffers
=============================  ===========  =====================================

The setup repair at placement works on ideal clocks. Its log names the
cause::

    [INFO RSZ-0051] Resized 13190 instances: 9255 up, 0 up match, 3935 down, 0 VT
    [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area,
    whichever ends fail: most of these are on paths that met.

The tree stage's repair sizes every cell again on propagated clocks. On the
same tree settings, placements with and without the whole-design sizing
(trials t5 and t2) came out of the tree stage within 1,900 um2 and 4 ps of
each other (+0.181 and +0.185 ns), so the sizing at placement bought
nothing that lasted.

Design repair is for long wires: 2,387 of its 4,771 slew buffers on s11's
placement drive one load, most of them repeaters of 500 to 1,200 um, and
2,605 trace back to flops, which have no drive above 2. Its slew and
capacitance margins did not move its area: 0 % gave +70,600 um2, 10 %
+60,700 and 20 % +60,900, and on a02's placement a capacitance margin of
0, -pre_placement or a feeder margin of 10 % stayed within 1,000 um2. Turning off the layout
tool's cures against switching neighbours (RSZ-9970, RSZ-9972), which no
limit asks for, took it to +56,200.

2. Clock Tree
=============

The tree builder's log of s11 gives its aim::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 83.6 ps
    at the registers (the libraries' pace and -load_ratio; -max_slew sets another)
    and drive 8 pin(s) at most (-sink_clustering_size).

Sign-off allows 150 ps at the clock pins at the typical corner and read 55
ps on s11. The leaves of s11 were sized for the 83.6 ps aim (2,129 buf_8
and 290 buf_16 leaves), and only 1,322 of 4,707 were filled to the fanout
of 8. The leaves now aim at 0.18 ns at the slow corner. The clock gates
stood a median of 153 to 155 um from the centroid of their registers at
placement, and the tree builder moves them to their loads (median 10 um
in s11 and 11 um in a03, 20 gates over 100 um, all with loads spread
over a unit), so the gates need no step of their own.

With the fuller leaves, the tree's nets that lead the register mean by
0.8 ns lie far from the SRAMs: within 700 um of the index table's bank 0
in a02 every net led by 0.13 ns or less. The SRAM branch search then hung
macros on trunk nets over 700 to 2,000 um of wire. In a02 four such wires
loaded one trunk net with 0.64 pF, whose driver took 0.374 ns at the fast
corner at global routing against 0.145 ns on its sibling, and hold there
fell to -0.484 ns behind it (scan_in[12] into ``u_queue.free_map[574]``).
From a03 on a far branch takes a feed buffer beside its driver, which took
hold at global routing to -0.083 ns, but 7 of the 13 macros still miss the
aim: five lead by 0.61 to 0.74 ns at the slow corner, one by 1.21 ns, and
one by 0.27 ns at the fast corner. A macro clock pin whose
branch reads more than 0.15 ns of slew is now a miss in that search, since
trial t2 hung the segment store's bank 2 on an upper net that read 0.372
ns at the slow corner and 0.278 ns at the typical one.

3. Merge Write-Grant Region
===========================

The region's query followed the paths from ``u_merge.own_dec`` to
``u_merge.last_write``, which release 2.0 replaced with grant terms loaded
a cycle ahead, so it found 10 cells. On s11's tree stage the grant
registers keep ample setup slack, and their worst paths start at the
decoders' ``rec_valid`` registers in the decoder regions::

    grant: u_merge.last_write*      6 pins, worst setup slack 1.577 ns
    grant: u_merge.write_q*         4 pins, worst setup slack 1.819 ns
    grant: u_merge.ready_q*         4 pins, worst setup slack 1.638 ns

The region and the first global placement that located it were removed.

4. Settings
===========

The following table gives each setting that changed and its reason.

==================================  ======================================================
Setting                             Reason
==================================  ======================================================
setup repair at placement on late   the whole-design sizing added 42,200 um2 that the tree
paths alone (-few_cells)            stage sized again; it changed no cell on s11's or
                                    a02's placement (section 5)
no cures against switching          design repair 4,700 um2 smaller, no limit asks for them
neighbours
``clock_slew_aim`` 0.18 ns          tree cells 129,800 to 74,300 um2 on s11's placement
                                    (trial t2), leaves of buf_1 to buf_4
SRAM clock pins held to 0.15 ns     0.278 ns at the typical corner in trial t2
feed buffer at a far SRAM branch    far wires on a trunk net, hold -0.484 ns (a02)
merge write-grant region removed    10 cells, grant slack 1.58 ns (section 3)
==================================  ======================================================

5. Results
==========

The following table compares s11 with a03 at each stage. Setup is at the
slow corner at 144 MHz and hold at either corner, on the stage's own
estimates (ideal clocks at placement). a02 has a03's placement.

===============================  ==============  ==============  ==============
Figure                           s11             a02             a03
===============================  ==============  ==============  ==============
cells at placement (mm2)         2.824           2.777           2.777
placed utilization               62.3 %          61.7 %          61.7 %
placement WNS / hold (ns)        -0.743 / +0.112 -0.700 / +0.142 -0.700 / +0.142
cells after the tree (mm2)       2.930           2.896           2.878
tree buffers and inverters       6,422           5,940           5,843
tree cell area (um2)             129,788         73,086          72,366
leaves with 8 loads              1,322 of 4,707  2,266 of 4,541  2,272 of 4,456
hold buffers                     1,270           1,723           939
tree WNS / hold (ns)             +0.135 / +0.096 +0.217 / +0.094 +0.197 / +0.094
global route WNS / TNS (ns)      -0.426 / -3.30  -0.446 / -6.16  -0.227 / -1.15
global route hold (ns)           -0.024          -0.484          -0.083
overflow (tracks / edges)        92 / 85         42 / 38         57 / 48
===============================  ==============  ==============  ==============

The following table gives the cell area by class (um2) at placement and
after the tree, for s11 and a03.

============================  ==========  ==========  ==========  ==========
Class                         s11 placed  a03 placed  s11 tree    a03 tree
============================  ==========  ==========  ==========  ==========
flops                         1,873,620   1,871,499   1,873,390   1,872,994
clock gates                   27,359      27,359      27,359      27,359
logic                         555,466     549,242     555,261     554,735
netlist buffers               53,686      53,222      51,952      53,198
ties and port buffers         7,842       7,719       8,071       8,000
reset and test trees          97,439      107,021     60,338      97,497
placement and setup buffers   119,747     105,083     173,262     140,759
design repair                 88,949      55,595      39,420      41,621
hold repair                   0           0           11,356      9,165
clock tree                    0           0           129,788     72,366
total                         2,824,108   2,776,740   2,930,196   2,877,693
============================  ==========  ==========  ==========  ==========

The placed cells lost 47,400 um2, 0.6 points of utilization. With the
0.030 mm2 of spare cells the L would hold 62.1 %, so another 7,000 um2 or
so must come from elsewhere. The layout tool's power report at the typical
corner, on default activities and global-route estimates, gives the clock
group 38.8 mW on s11 and 28.0 mW on a03. It is a proxy only, not the
workload figure of sign-off. The register clock pins read at most 0.117 ns
of slew at the typical corner there (0.066 ns on s11).

At global routing 36 of a03's 57 tracks lie in the strip between the lower
reorder-buffer row and the notch, 19 at the west end of the segment
store's channel and 2 at the index table, against 59, 5 and 22 of s11's
92.

.. code-block:: text

   overflow: 57 tracks over capacity on 48 gcell edges
   worst slack max -0.227
   worst slack min -0.083

6. What Failed or Was Not Run
=============================

* ``-few_cells`` repaired nothing at placement (WNS -1.562 ns left on
  s11's placement, -1.060 on a02's) and nothing at the tree stage (trial
  t3, WNS -1.188 ns), so the tree stage keeps the whole-design repair.
* Area recovery after the tree (``-recover_power 100``) was taken back at
  the 0.4 ns margin (RSZ-9930) and saved 1,400 um2 at 0.1 ns. At placement
  it changed nothing at margins of 0 and -0.75 ns. It was not kept.
* No setting was found that replaces design repair's buffers by driver
  sizing at placement. The tree stage's repair removed 9,000 to 11,700
  buffers and inserted nearly as many in each run whose log was read.
* Seven SRAMs miss the clock lead's aim in a03, and the clock report was
  not run, so the read and hold margins at the macros are
  unchecked. Hold at global routing is -0.083 ns (s11 -0.024), for the
  routed repair to mend.
* The overflow of a03 (57 tracks) is over the 47 of releases 1.x; a02 had
  42 with the same placement.
* Placed utilization with the spares (62.1 %) is over the 62 % bound.
* Detailed routing, the final stage, the clock-slew and clock-report
  checks, sign-off and the workload power were not run.
