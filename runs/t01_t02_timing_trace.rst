==================================================
t01 and t02: Timing Trace of Releases 1.1 and 1.2
==================================================

Run t01 traces three figures of sign-off run s05 to their causes: the worst
setup path at the slow corner, the recovery path of the core reset, and the
``pclk`` tree. It read the final layout of s05, timed it in the layout tool
with the sign-off command's cell library and a fresh extraction made as
sign-off makes it (OpenRCX with the kit's rules and the LEF's via
resistance, capacitance at 1.12 and 0.88 times for the slow and fast
corners), and tried a repair of the routed layout, ``flow/eco_timing.tcl``,
on a copy of ``6_final.odb``. The release 1.0 build is not kept, so its
figures come from the reports of sign-off run s04.

1. Timing Set-up
================

The trace reproduces sign-off's figures only with sign-off's own cell
library. The kit copy that the flow reads (the kit's ``libs.ref`` Liberty)
differs from the library that sign-off reads, and the same layout and SPEF
read setup +0.262 ns with the former and +0.379 ns with the latter. All
figures below use sign-off's library. The fresh extraction of the s05
layout is the same size as sign-off's SPEF, and every figure of the
following table equals sign-off's within 11 ps (recovery +1.018 against
+1.007 ns, the rest exactly).

2. Worst Setup Path
===================

The path runs inside the marker reader's fetch unit, from
``read_ptr_q[2]`` at (1913, 62) um to ``out_byte_q[5]`` at (2680, 195) um,
through a byte multiplexer whose gates stand at x = 790 to 1470 um along
the south edge. Two nets carry most of the delay.

.. code-block:: text

   net        driver                  fanout  wire     cap      slew at loads
   net9577    rebuffer9577 (buf_1)    6       669 um   0.199 pF 1.270 ns
   net32193   rebuffer32193 (buf_1)   1       544 um   0.130 pF 0.821 ns

Nothing in the flow bounds a data net's slew below Liberty's
``max_transition`` of 2.507 ns (0.595 ns at the SRAM inputs), and design
repair keeps 20 % of that, so a buf_1 at 0.2 pF is legal. Setup repair
judged the path on the flow's own extraction, at nominal capacitance, where
it read +0.726 ns, above the routed repair's margin of 0.45 ns, so no repair
step touched it. At 1.12 times the capacitance the same path loses 0.35 ns,
because most of its delay is slew on long wires behind weak drivers.

The path is not new in release 1.1. Sign-off run s04 already named the same
start and ``out_byte_q[4]`` as its worst setup path (+0.570 ns). In s05 the
fetch unit's cells on this path span 1.9 mm of the south edge. The s04
layout is not kept, so the loss of 0.19 ns between the releases was not
split into placement and buffering.

The whole block holds the following data-net slews at the slow corner, on
the s05 layout with sign-off's parasitics (clock networks left out, loads'
worst of rise and fall).

=====================  =================================================
Slew at the loads      Data nets (of 123,548)
=====================  =================================================
over 0.5 ns            3,844
over 0.75 ns           1,430
over 1.0 ns            377
over 1.25 ns           89
worst                  2.062 ns, ``u_marker_reader.u_fetch._1002_``
                       (nand4_1, 0.116 pF, 434 um)
=====================  =================================================

Of the nets over 0.75 ns, 255 are driven by buf_1, 117 by inv_1 and 99 by
buf_2, which a resize can fix. Most of the rest are driven by flip-flops
(402) and by gates without a stronger variant in the kit (nand4_1 132,
a22oi_1 102).

3. Recovery of the Core Reset
=============================

The core reset synchronizer and the fabric reset synchronizer feed one
reset tree through a multiplexer and a NAND gate (``_5531_``). On the core
reset's side, hold repair put two ``sg13g2_dlygate4sd3_1`` cells
(``hold50163``, ``hold50164``, 1.257 ns at the slow corner) on the
synchronizer's output. The net behind them has two loads: the reset
multiplexer and ``u_drain.u_skid.q[23]/SCD``, the next flop of the scan
chain, 22 um away. The delay serves the scan shift's hold from a
synchronizer that is clocked about 1 ns ahead of the registers, and it
stands ahead of the fork, so the whole reset tree carries it.

.. code-block:: text

   recovery into u_merge.u_capture_1.q[36]/RESET_B, slow corner
   from u_core_reset_sync.stage_2          +1.018 ns  (two dlygate4sd3_1, 1.257 ns)
   from u_core_fabric_reset_sync.stage_2   +2.006 ns  (one dlygate4sd2_1, 0.318 ns)

The release 1.0 database is gone, but sign-off's reports agree with this
cause. In s04 the worst recovery came from the fabric reset (+1.852 ns),
and the core reset's removal slack at the slow corner was +0.512 ns. In
s05 that removal slack is +1.289 ns. The core reset's arrival thus grew by
about 0.78 ns, which matches the recovery loss of 0.85 ns. The rest of the
path is the same tree in both sources: 30 cells and about 5.6 mm of wire,
since the upper nets run from the synchronizer at (1630, 1499) north and
west to (217, 1431) and back east to the capture registers at (1017,
1495).

A resize cannot fix this. The delay must move behind the fork onto the
``SCD`` branch, which reconnects the multiplexer input to the
synchronizer's own output. That belongs in hold repair, or in the scan
stitching, which can end the core reset synchronizer's link on a flop
clocked from the same early branch. The first trial left it alone, and
section 6 gives the reconnection of the second.

4. pclk Tree
============

The ``pclk`` pin is at (402, 2479) um on the north edge, and the APB pins
lie within x = 19 to 441 um. The register file's ``pclk`` half is not
below them: 66 of its 99 registers stand at about (2400, 1150) um at the
inner corner of the L, and the others in groups at (2220, 1530), (2090,
2120), (1870, 2245) and (800, 1780) um. The tree builder made an 8-level
tree with 34 buffers. The following table shows where the insertion delay
goes on the way to the main group, as late arrivals at the slow corner.

=====  ======================  =========  =========  ==============
Level  Driver                  Cell       Wire (um)  Arrival (ns)
=====  ======================  =========  =========  ==============
0      clkbuf_0_pclk           buf_16     807        0.154
1      clkbuf_1_0_0_pclk       buf_8      683        0.342
2      clkbuf_2_0_0_pclk       buf_16     1,074      0.530
3      clkbuf_3_0_0_pclk       buf_16     170        0.759
4      clkbuf_4_0_0_pclk       buf_16     650        0.902
5      clkbuf_5_*__f_pclk      buf_16     56 to 101  1.086
6      clkbuf_leaf_*_pclk      buf_8      68 to 90   1.206
=====  ======================  =========  =========  ==============

The 1.2 ns is the distance from the pin to the registers (about 3.3 mm
Manhattan, 3.6 mm of trunk wire) at 0.15 to 0.23 ns a level. Only placement
can shorten it: the ``pclk`` half of the register file held below the APB
pins, as the specification places it, would need a region before global
placement.

The skew rise comes from routing. At the tree stage the builder read
1.289 to 1.312 ns (22.6 ps of skew, ``4_cts.log``). After routing, the net
``clknet_3_1_0_pclk`` (buf_8) took 2,140 um of wire for two loads 640 and
75 um away. Its 31 registers come last, up to 1.504 ns late against 1.206
at the main group's leaves, and set the port skew (``apb_prdata[17]`` at
1.433 ns against the mean of 1.210 ns, both taken midway between early and
late arrival, as sign-off takes them). Moving
the roots beside their pins adds the same delay to every register, so it
cannot change the skew. Whether release 1.0's tree had such a detour cannot
be read from the kept reports.

5. Repair
=========

``flow/eco_timing.tcl`` resizes cells where they stand, adds none, and
moves none. It opens an incremental global route, then

* upsizes, in up to three rounds, each buffer or inverter (buf_1 to buf_8,
  inv_1 to inv_8) whose data net reaches more than 0.7 ns at its loads on
  the parasitics in the session, where the larger cell fits in free sites
  of its row (held cells and nets skipped),
* upsizes each ``pclk`` branch buffer that drives more than 0.08 pF to
  buf_16,
* removes the wires of every net on a resized cell's pins, and closes the
  incremental global route, so that detailed routing wires them again.

The trial (``build/trace/t1_eco.tcl``) read ``6_final.odb`` with the slow
corner and the flow's nominal extraction, removed the fillers, sourced the
file, ran detailed routing, put the fillers back and extracted. It resized
312 data drivers (177 had no room) and ``clkbuf_3_1_0_pclk`` (buf_8 to
buf_16), and rerouted 610 nets. The router left no violation, the antenna
check and ``check_wiring`` found none, and ``check_placement`` passed.
``clknet_3_1_0_pclk`` came back with 724 um of wire. The trial took 33 s
on four threads.

The following table compares s05 with the trial, both timed as in section
1.

=================================  ==============  ==============  ==============
Figure                             s05 sign-off    t01 before      t01 after
=================================  ==============  ==============  ==============
setup, slow corner                 +0.379 ns       +0.379 ns       +0.532 ns
``out_byte_q[5]`` (fetch)          +0.379 ns       +0.379 ns       +0.824 ns
``out_byte_q[4]`` (fetch)          --              +0.387 ns       +0.966 ns
recovery, slow corner              +1.007 ns       +1.018 ns       +1.028 ns
hold, fast corner                  +0.077 ns       +0.077 ns       +0.064 ns
removal, fast corner               +0.112 ns       +0.113 ns       +0.113 ns
port skew, core_clk, slow          0.162 ns        0.162 ns        0.158 ns
port skew, pclk, slow              0.222 ns        0.222 ns        0.028 ns
pclk arrival, mean and latest      1.210, 1.433    1.210, 1.433    1.161, 1.177
worst data-net slew, slow          --              2.062 ns        2.045 ns
data nets over 0.75 / 1.0 ns       --              1,430 / 377     1,121 / 288
=================================  ==============  ==============  ==============

The new worst setup path is ``u_index_table.read_bank_2_q[1]`` to
``u_dispatcher.req_q[0]`` (+0.532 ns), which was +0.531 ns before and has
no slow net to resize. The ``pclk`` insertion fell only by 0.05 ns at the
mean, as expected. Hold at the fast corner fell by 13 ps, to +0.064 ns at
``u_index_table.u_bank_1.u_macro/A_DIN[0]``, which a resized buffer
reaches faster.

6. Second Trial
===============

The second trial added a hold guard to the resize and a reconnection of
the core reset fork to ``flow/eco_timing.tcl``, and kept the ``pclk``
branch buffer. The file now does the following.

* Before each round it skips a driver whose worst hold slack through its
  output, at either corner of the session, is under 0.1 ns, and after the
  round it gives the old cell back to every driver that fell under 0.1 ns.
* It finds the core reset synchronizer's output and the chain of delay
  cells behind it, and stops with an error unless the chain ends at exactly
  one reset tree pin and one scan input (``SCD``). It then moves the reset
  tree pin (``_5529_/A0``) to the first net of the chain at which removal
  and the scan hold stay at 0.1 ns or more in the session. If no net
  passes, the pin stays where it was. The delay cells stay where they are.
* Every changed cell and net takes the prefix ``eco_timing_`` on its own
  name, and the file writes the old and new names to
  ``eco_timing_changes.txt`` in the flow folder. The trial added no cell
  and no net.

The synchronizer's own output, which section 3 proposed, failed the guard.
Removal at ``_5529_/A0`` fell from +0.463 to -0.021 ns in the session,
because the reset tree's registers are clocked about 1 ns after the
synchronizer and hold repair had used the two delay cells for removal too.
The reset tree therefore keeps ``hold50163`` (0.65 ns at the slow corner)
and leaves ``hold50164`` to the scan input alone.

.. code-block:: text

   eco_timing: 308 data drivers resized, 2 taken back for hold, worst hold through them 0.101 ns
   eco_timing: reset tree on _3584_, removal -0.021 ns, scan hold 0.142 ns
   eco_timing: reset tree on net49146, removal 0.228 ns, scan hold 0.155 ns
   eco_timing: 1 reset tree pin reconnected (_5529_/A0 from net49147 to net49146), 1 of 2 delay cells left on the reset tree
   eco_timing: 1 pclk branch buffers resized
   eco_timing: 612 nets to route again

The trial (``build/trace2/t2_eco.tcl``) loaded a copy of ``6_final.odb``
through ``flow/load.tcl`` with both corners (``CORNERS="slow fast"``), the
kit's libraries, the functional constraints and the router's options, as
the ECO stage loads it. It removed the fillers, extracted as
``flow/eco.tcl`` does and sourced the file, which took 10 s. Detailed
routing of the 612 nets left no violation, the antenna check and
``check_wiring`` found none, and ``check_placement`` passed after the
fillers went back. The whole session took 38 s and 3.2 GB on four threads.
The routed DEF was extracted as in section 1 (1.12 and 0.88 times the
capacitance), and both layouts were timed with sign-off's cell library,
the functional constraints at both corners and the shift constraints at
the fast corner. On a copy with ``_5529_/A0`` disconnected beforehand
(``build/trace2/t3_bad.tcl``), the file stopped with its error, having
found 0 reset tree loads.

The following table compares the s05 layout with the second trial.

=====================================  ==========  ==========  ==========
Figure                                 Corner      s05         t01, 2nd
=====================================  ==========  ==========  ==========
setup, worst                           slow        +0.379 ns   +0.530 ns
recovery, worst (core reset)           slow        +1.018 ns   +1.623 ns
recovery from the fabric reset         slow        +2.006 ns   +2.011 ns
removal from the core reset            slow        +1.289 ns   +0.747 ns
removal from the core reset            fast        +0.489 ns   +0.254 ns
removal, worst (fabric reset)          fast        +0.113 ns   +0.113 ns
hold, worst                            fast        +0.077 ns   +0.077 ns
hold at ``u_index_table.u_bank_1``     fast        +0.155 ns   +0.146 ns
``A_DIN[0]``
hold, worst, shift mode                fast        +0.077 ns   +0.077 ns
hold at ``u_drain.u_skid.q[23]/SCD``,  fast        +0.177 ns   +0.181 ns
shift mode
=====================================  ==========  ==========  ==========

The worst setup path is the same as in the first trial
(``u_index_table.read_bank_2_q[1]`` to ``u_dispatcher.req_q[0]``). The
reset path gained 0.61 ns, the delay of ``hold50164``, where section 3
expected about 0.8 ns from taking both cells off. The worst hold at either mode is the SRAM input
``u_queue.u_seg_bank_1.u_macro/A_DIN[33]`` in both layouts, below the
0.1 ns that the flow keeps there and untouched by the repair.

The following were not checked in the second trial.

* The ``pclk`` skew and insertion were not measured again. The same buffer
  was resized as in the first trial.
* The guard reads the session's worst hold over both corners on the flow's
  nominal extraction and the kit's libraries, not on sign-off's fast
  parasitics. The removal of the reset tree on the synchronizer's own
  output (-0.021 ns) comes from the session alone and was not routed.
* The ECO stage removes only the fillers beside its new cells. Where the
  others stay, a larger cell finds almost no free sites, and few drivers
  will be resized. The trial removed every filler, as the first one did.
* A renamed cell is the same instance in the same place, but a comparison
  of the start and final databases by name must read the list of changes
  to follow it.
* The sign-off command, the shift mode at the slow corner, the typical
  corner, the GDS, DRC and LVS did not run on the repaired layout.

7. Not Checked in the First Trial
=================================

* The sign-off command did not run on the repaired layout, and neither did
  the shift mode, the typical corner, the clock slew check, the GDS, DRC or
  LVS. The figures come from the layout tool's timer, which matched
  sign-off on the s05 layout as section 1 gives.
* The file ran on the final database, not inside the flow's ECO stage, whose
  session holds both corners and repairs before it. The 0.7 ns aim applies
  to whatever parasitics are loaded, and the trial used the flow's nominal
  extraction.
* The data-net rule has no hold guard. The 13 ps lost at an SRAM input
  stays above zero, but below the 0.1 ns that the flow keeps at the SRAM
  inputs.
* 177 drivers over the aim had no room to grow, and nets driven by
  flip-flops or by gates without a stronger variant were left as they are.
  A slew bound for data nets in design repair (an SDC ``set_max_transition``
  or a repair margin) would reach them before routing. It was not tried.
* The recovery fix of section 3 and a region for the ``pclk`` registers
  were not tried.

8. Release 1.2 Layout (t02)
===========================

Release 1.2 is ECO 1 on release 1.1. Its route step sourced
``flow/eco_timing.tcl``, which resized 307 data drivers and
``clkbuf_3_1_0_pclk`` and moved the core reset tree off ``hold50164``.
Run t02 measured the final layout of the ECO (``build/eco1/6_final``) with
the method of section 1. The extraction gave slow and fast SPEF files that
equal sign-off's SPEF files of the same layout byte for byte except for the
date line, and the timer read the worst setup slack as +0.348 ns, within
1 ps of sign-off's figure.

The following table compares the two releases at the slow corner. The
release 1.1 column is run t01's measurement of the s05 layout.

=====================================  ====================  ====================
Figure                                 Release 1.1 (t01)     Release 1.2 (t02)
=====================================  ====================  ====================
setup, worst                           +0.379 ns             +0.348 ns
``out_byte_q[5]`` from                 +0.379 ns             +0.803 ns
``read_ptr_q[2]`` (fetch)
``out_byte_q[4]`` (fetch)              +0.387 ns             +0.758 ns
``u_dispatcher.req_q[0]``              +0.531 ns             +0.529 ns
recovery, worst (core reset)           +1.018 ns             +1.575 ns
data nets                              123,548               124,123
worst data-net slew                    2.062 ns              2.044 ns
data nets over 0.5 ns                  3,844                 3,646
data nets over 0.75 ns                 1,430                 1,139
data nets over 1.0 ns                  377                   295
data nets over 1.25 ns                 89                    68
pclk arrival, mean                     1.210 ns              1.164 ns
pclk arrival, latest register          1.433 ns              1.179 ns
port skew, pclk                        0.222 ns              0.028 ns
port skew, core_clk                    0.162 ns              0.161 ns
=====================================  ====================  ====================

9.1 Data-Net Slew
-----------------

The worst data net is the same net in both releases,
``u_marker_reader.u_fetch._1002_``, driven by the nand4_1 ``_3722_`` with
0.114 pF on 434 um of wire. The kit has no stronger nand4, so the resize
cannot reach it. The counts fell by 5 % over 0.5 ns and by 20 to 24 % over
0.75, 1.0 and 1.25 ns, close to the first trial of section 5, which
resized 312 drivers on the s05 layout. Of the 1,139 nets over 0.75 ns,
110 are still driven by buf_1, 52 by inv_1 and 42 by buf_2 (255, 117 and
99 in release 1.1). The rest are driven by flip-flops (410) and by gates
that no resize reaches (nand4_1 131, a22oi_1 104). The 575 data nets more
than in release 1.1 match the cells that ECO 1 added, net of those it
removed.

9.2 Worst Setup Path
--------------------

The worst setup path runs from ``u_merge.own_dec[0]`` to
``u_merge.last_write[1][1]`` (+0.348 ns), and the other three
``last_write`` bits hold the next three places (up to +0.398 ns). None of
these endpoints was among the ten worst of release 1.1, the tenth of which
read +0.594 ns. The path has 31 cells after the launch register, in two
parts, as the following table shows.

=====================================  =====  =========  ==============  ==========
Part                                   Cells  Wire (um)  Arrival (ns)    Delay (ns)
=====================================  =====  =========  ==============  ==========
launch clock and ``own_dec[0]/Q``      1      125        2.156 to 2.612  0.456
release 1.1 logic, ``rebuffer34414``   9      1,456      2.612 to 5.394  2.782
to ``rebuffer11530``
ECO 1 logic, ``eco1_98`` to            22     892        5.394 to 8.950  3.556
``eco1_591``
=====================================  =====  =========  ==============  ==========

The release 1.1 part loses its time where weak cells drive long wires.
The nand2_1 ``u_merge._06284_`` takes 0.653 ns with 62 fF on 328 um
(0.60 ns slew), the buf_1 ``fanout41883`` takes 0.447 ns with 83 fF on
342 um, and the buf_1 ``rebuffer34414`` takes 0.391 ns. The ECO 1 part
holds 19 copied gates (``eco1_*``) and 3 buffers that the ECO's repair
added (``rebuffer53770``, ``rebuffer53771``, ``rebuffer53799``). It stands
within 160 by 50 um at (668 to 824, 1329 to 1378) um, its stages average
0.16 ns, and no slew on it exceeds 0.27 ns, so its delay comes from logic
depth, not from wire. The launch register's clock arrives 0.240 ns after
the capture register's (2.156 against 1.915 ns), and reconvergence
pessimism removal gives back 0.167 ns of that.

The fetch path of release 1.1 gained 0.424 ns, from +0.379 to +0.803 ns.
The ECO's resize made ``rebuffer9577`` a buf_2, and the worst path from
``read_ptr_q[2]`` to ``out_byte_q[5]`` now takes another branch of the
byte multiplexer, through ``rebuffer9583`` (buf_2, 0.197 pF, 708 um) and
the a22oi_1 ``_3917_`` (0.122 pF, 457 um, 1.58 ns slew, 1.52 ns delay).

9.3 pclk Tree
-------------

The ``pclk`` figures are those of the first trial of section 5 within
3 ps. ``clkbuf_3_1_0_pclk`` is a buf_16, and ``clknet_3_1_0_pclk`` now
has 724 um of wire (2,140 um in release 1.1). The worst port register is
``u_apb_regs.u_port.req_strb[1]``, which comes earliest at 1.136 ns. The
mean insertion fell by only 0.046 ns, because it is set by the distance
from the pin to the registers, as section 4 gives.

9.4 What Was Run
----------------

The scripts are in ``build/trace4``, on CPU 14 with two threads.

* ``or_time.tcl`` read ``6_final.def`` into the layout tool, extracted it
  as section 1 gives and wrote the slow and fast SPEF files (90 s,
  0.7 GB).
* ``t4_slow.tcl`` read ``6_final.odb`` and the slow SPEF with sign-off's
  cell library and the functional constraints, ran run t01's report
  (``or_report.tcl``) with the data-net slews, and listed the stages of the
  two paths above with place and wire length (18 s, 1.1 GB).
* ``t4_count.tcl`` counted the data nets with a cell pin, as run t01 did,
  and read the rerouted ``pclk`` branch.

9.5 Not Checked
---------------

* The fast corner, the shift mode and the typical corner were not timed in
  run t02. Hold and removal on release 1.2 were not measured.
* The release 1.1 part of the worst setup path was not timed on the s05
  layout, so its change between the releases is not known.
* The split of the path into parts goes by cell name, from the ECO's edit
  and repair lists. A cell that the ECO resized keeps its old name.
* The wider launch-to-capture clock skew on this path was not traced.
