=====================================
sp01 to sp03: Spare Cells in the Flow
=====================================

Release 2.1 adds groups of spare cells. All three runs took release 2.0's
RTL at 128 MHz from synthesis to global routing (``make flow`` with
``THREADS=4 CPUS=8-11``) in one build folder. sp01 is the flow of commit
48f1644 without spares, sp02 adds the spare stage with groups placed by
equal cell count alone (the working tree before commit a741032), and sp03
is the flow of commit a741032, with the k-means rounds after the cut.

1. Insertion Point
==================

The spare stage (``flow/place_spares.py``, then ``flow/spares.tcl``, saved as
``3_1_spares.odb``) runs between the first global placement and the scan
stitch. The groups then follow the placed logic, and the stitch finds their
flops among the core_clk flops and orders them by place with the rest. The
stitch starts and ends every chain on an ungated flop, so a spare flop,
which stands behind its own gate, is never a chain's end. The planned reset
and ``scan_en`` trees of the next stage take in the spare flops and gates,
and the gates are sinks of the core_clk tree when it is built. Each spare
group joins the placement region that holds its centre before each
legalization, through ``join_groups``.

2. Group Places
===============

In sp02 the logic cells were cut into 137 parts of equal count and each
group stood at the cell nearest its part's centre. The parts ran along the
macros' channels, and on the placed layout 4,569 logic cells stood over
150 um from the nearest group, up to 393 um
(``u_index_table.capture_q[251]``). The tree stage moves the SRAM capture
registers to their macro pins after the spare stage, so the spare stage now
counts the macro output pins in their place, and 40 k-means rounds move the
parts' centres before each group is set down. In sp03 the floorplan check
read::

    137 spare groups, 2055 cells; 5.467 mm2 of free rows call for 137
    logic cells to the nearest spare group centre: mean 72 um, largest 250 um (rebuffer4684)
    99.6% of logic cells lie within 150 um of a spare group

The cells beyond 150 um (537) are port buffers at the die's edge and
capture registers in the channels of the index table. The check holds 99%
of the logic cells within 150 um and every one within 275 um.

3. Results
==========

The groups by area and region in sp03 are listed in the integration notes.
The table below compares the runs. WNS and hold are at the slow corner
(placement: ideal clocks) and after the tree at both corners.

==============================  ============  ============  ============
Figure                          sp01          sp02          sp03
==============================  ============  ============  ============
Spare groups, cells             0             137, 2,055    137, 2,055
Spare cell area                 0             0.028 mm2     0.028 mm2
Cell area at placement          2.824 mm2     2.853 mm2     2.853 mm2
Placed utilization over the L   62.3 %        62.7 %        62.7 %
Densest decoder region          56.6 %        57.2 %        57.2 %
WNS at placement                -0.743 ns     -0.753 ns     -0.756 ns
WNS and hold after the tree     +0.135,       +0.312,       +0.194,
                                +0.096 ns     +0.095 ns     +0.093 ns
WNS and hold at global route    -0.426,       -0.124,       -0.223,
                                -0.024 ns     -0.129 ns     -0.031 ns
Global-route overflow           92 tracks     154 tracks    38 tracks
Largest cell to group distance  n/a           393 um        250 um
==============================  ============  ============  ============

A group takes 206.8 um2 (ten logic gates, the flop, its gate and three tie
cells), so the 137 groups take 0.028 mm2 and raise the placed utilization
by 0.4 points. The decoder regions, sized for 58 % fill under the 60 %
bound, reach 57.2 % with their spares. Each chain 0 to 14 holds 1,966 or
1,967 flops (1,957 or 1,958 in sp01), chain 15 holds 99.

In sp03's tree every clock net driven by a buffer or gate has at most eight
sinks, the 137 spare gates hang on 112 leaf nets of at most seven sinks,
each gate drives its one flop, and the tree stage's slew rounds found no leaf
driver over 0.20 ns at the slow corner. The overflow moved between runs
(92, 154 and 38 tracks) without a change in the spares' area, and its cause
was not traced.

4. Checks
=========

On sp03's placed layout, the floorplan check passed. On the spoiled copy
(``check-floorplan-bad``, run by hand with the same scripts) it failed on
every fault, among them::

    FAIL: spare group 0: lacks its mux2
    FAIL: spare group 1: clock gate enable GATE is not tied low
    FAIL: 121 spare groups, the free rows call for 138 (groups [6, 7, 10, 20, 21, 22, 23, 24] are missing)
    FAIL: 89.5% of logic cells lie within 150 um of a spare group, under 99%

The scan shift simulation on sp03's placed layout passed: 29,599 scan
flops, chains 0 to 14 of 1,966 to 1,967 flops (0.1 % apart), every chain's
pattern out after its traced length with no error.

The landing check on sp03's placed layout flagged 137 unconstrained
endpoints, the scan inputs of the flops that follow a spare flop: in the
functional mode the spare gate's enable and test enable are both low, so
the spare flop has no clock there and its output is constant. The check now
lets through exactly the scan inputs fed by a ``spare_*`` flop, and with
the first spare flop renamed it flags that one endpoint again. Its other
findings on a placed layout (hold before the tree's hold repair, setup on
placement estimates, and the pending overflow row, which a placed layout
cannot show) are those of any placed layout.

5. Not Run
==========

Detailed routing, the final stage, sign-off and the clock slew checks on a
routed layout were not run. Whether sign-off's constrained check counts the
137 scan inputs behind the spare flops in the functional mode, as the
landing check did, was not seen. The reach settings of the floorplan check
were added after sp03 ran, so make rebuilds the flow from the floorplan on
its next call.
