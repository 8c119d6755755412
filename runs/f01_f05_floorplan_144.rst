==============================================
f01 to f05: Flow and Floorplan at 144 MHz
==============================================

Runs f01 to f05 take the flow at 144 MHz (``CORE_PERIOD`` 6.944 ns) from
synthesis to global routing, on the RTL of release 2.0 before the RTL
changes of the index fetch and the merge grant. They use sign-off's cell
library and the extraction engine of run c01, and the data-net slew limit
of 0.6 ns (specification, section 12.1). Each ran ``make flow`` on eight
threads; the outline, pin shapes, pin edges and pin order are those of
release 1.2. Synthesis gave 101,701 cells, 7,500 um2 more cell area than
release 1.2's.

1. Runs
=======

The following table gives each run's change and figures. Slack is at the
slow corner on the flow's estimates at the nominal capacitance, hold the
worst over both corners of the session.

=====  ===============================================  ==========  ==========  =========  ============  ========
Run    Change                                           Placed      Tree        Global     Hold at       Overflow
                                                        WNS (ns)    WNS (ns)    route WNS  global route  (tracks)
                                                                                (ns)       (ns)
=====  ===============================================  ==========  ==========  =========  ============  ========
f01    release 1.2's floorplan at 144 MHz               -0.718      +0.043      -0.065     -0.145        30
f02    regions of the pclk half, fetch unit and merge   -0.757      stopped     n/a        n/a           n/a
       grant; reorder-buffer lead 0.96 ns
f03    f02 with a pclk root, SRAM input registers       -0.759      -0.294      -0.743     -0.543        776
       moved to their pins
f04    f03 without the input registers' move,           -0.757      +0.048      -0.007     -0.103        39
       reorder-buffer lead 0.80 ns
f05    pclk region at 35 % fill                         -1.113      not run     not run    not run       not run
=====  ===============================================  ==========  ==========  =========  ============  ========

The placed WNS of every run is a scan output's path from a chain end about
4.7 mm from its pin, on ideal clocks; the tree stage moves those ends'
clocks. Inside the block, placement read -0.52 ns in the merge and -0.38
to -0.39 ns in the index table and the queue in f01, f04 and f05 alike.

2. Regions
==========

The pclk half of the register file is found from the ``pclk`` tree: the
registers that its buffers and clock gates reach and every cell of their
modules (317 cells), in a region below the APB pins. The tree builder made
a ``pclk`` tree of two levels with 0.405 to 0.409 ns of insertion at the
slow corner (``4_cts.log``), against 1.2 ns in release 1.2. The port then
drove three buffers directly, which the clock-root step of the tree stage
did not allow (f02 stopped there); the stage now puts a root buffer beside
the pin in that case. At 50 % fill the region reached 63 % before the tree
in f04, over the specification's 60 %, because the APB port buffers and
repair join it. At 35 % it reached 40 % in f05.

The marker reader's fetch unit (``u_marker_reader.u_fetch``, 3,383 cells)
takes a region at 50 % fill in the strip west of the index table, from the
south edge, 434 by 295 um. The merge's write grant, the owner registers
``u_merge.own_dec``, the write-grant registers ``u_merge.last_write`` and
the cells on the paths between them (320 cells in all in f04), takes a square region at 50 %
fill centred where a first global placement puts them (86 by 91 um at
(731, 1284) um in f04). At global route neither unit has a late path in
f04 (merge WNS -0.065 ns in f01, on ``u_merge.main_sel`` to the release
entries, 1,786 um apart).

3. SRAM Clocks and Inputs
=========================

In f02 and f03 the reorder buffer aimed at the 0.96 ns that its read needs
(specification, section 9). The branches of the register tree that led by
0.96 to 1.36 ns stood 500 to 570 um from the east macros of both reorder
rows, each took a buffer beside its pins, and the read into the capture
registers missed by 0.294 ns after the tree (f03), where f01 at 0.8 ns met
it. The aim went back to 0.8 ns in f04.

In f03 the 468 registers that feed SRAM inputs alone (107 more also feed
logic) were moved in front of their pins with the buffers between taken
out. Their fan-in then ran into the segment store's channel, which the
congestion picture showed crowded from end to end, and global routing
overflowed by 776 tracks, against 30 in f01. The move was taken out again.
48 SRAM inputs are driven by logic, not by a register: the address and
read enable of each index-table bank come from its bank select
(``u_index_table.u_bank_N._058_`` and the like).

4. Worst Paths at Global Route (f04)
====================================

The only late endpoints are 13 index-table read data bits into their
capture registers (-0.007 ns, -0.048 ns in all), a macro read with no
logic and no wire on the path: the 1P 512x64 reads take 6.77 ns from the
macro clock. No path of the merge, the dispatcher or the marker reader is
late on these estimates. Run c01 found that the slow corner's capacitance
scale costs a wire-heavy path up to 0.30 ns more at sign-off than on the
nominal estimate, so these figures are not the final stage's.

=====================  ==========  =========  =========================================
Cause                  WNS (ns)    Ends       Where
=====================  ==========  =========  =========================================
macro clock lead       -0.007      13         index table banks 0 and 1, read data
logic depth            none late   0
wire, weak drivers     none late   0
slew                   1 pin       n/a        ``u_axi_read._1447_/S``, 1.64 ns in f01,
                                              before the routed repair
port budget            none late   0          after the tree
=====================  ==========  =========  =========================================

5. Not Run or Open
==================

* Detailed routing and the final stage were not run: global routing of f04
  still overflows by 39 tracks, and routing waits for a global route
  without overflow. The final slack at 144 MHz is therefore not known.
* f05 reached placement only; its tree and global route were not run.
* The floorplan check fails on the placed utilization of f04 and f05
  (62.6 %, over the 62 % bound). Design repair at placement found 1,590
  slew violations against the 0.6 ns limit and added 3,325 buffers (126 and
  2,363 in release 1.1's flow), 142,000 um2 more placed area than release
  1.1's placement.
* The repairs after the tree still time both corners on the nominal
  capacitance (run c01).
