=================================================
k01 to k05: SRAM Clock Feed Under a Filled Tree
=================================================

Release 2.1 takes its clock power down with a tree whose leaves are filled
to eight. Aimed at 0.18 ns of slew at the slow corner, the tree lost 40 %
of its cell area on release 2.0's placement (runs a01 to a03), but the
search for tree nets that lead the registers by 0.8 ns then left 7 of the
13 SRAMs outside their lead window. Runs k02 to k05 give the SRAM clock
pins a feed of their own from the clock port, and k01 tries a milder aim
of 0.12 ns with the old search. Run k00 is the tree stage and global route
of the main flow at commit d568d74 (the builder's own aim of 84 ps), and
k02 to k05 restart at the tree stage from k00's placement (release 2.1's
RTL with its spare cells), on four cores.

1. Cause
========

With the builder's aim the register tree has 16 levels and a mean latency
of 2.82 ns at the slow corner, so nets 0.8 to 1.2 ns ahead of the mean lie
in every region and the search finds one within 155 to 1,175 um of each
SRAM (k00). With 0.18 ns the tree has 11 levels and a mean of 2.29 ns. Its
nets that arrive 0.8 ns early are upper-level nets near the centre, and
in a03 the search hung six SRAMs on nets 1,330 to 2,022 um away, of
which four still missed the lead. A milder aim does not remove the cause: at
0.12 ns (k01, on a03's placement) the tree has 12 levels, and the index
table's banks 0 and 1 still lead by 0.778 and 0.806 ns at the slow corner
and by 0.249 and 0.269 ns at the fast one, against 0.3 ns::

    cts: u_index_table.u_bank_0.u_macro on clknet_3_2_0_core_clk, 2148 um away, 13 tried,
         leads 0.778 ns (slow) and 0.249 ns (fast), buffer input 0.514 ns, clock pins 0.066 ns, outside the aim

2. Fix
======

The SRAM clock pins are taken off the register tree as before. After the
tree, a trunk of sg13g2_buf_16 repeaters runs up from a buffer that the
clock port drives beside the root, and a branch leaves the nearest trunk
repeater for each channel of macro clock pins (seven groups: two for the
index table, two for the reorder buffer, two for the segment store and the
head/tail table). Each branch starts with a buffer beside its trunk
repeater, follows the L that crosses the fewest macros, and ends in a
buffer at the centre of its pins. A branch that leads by more than the
middle of its window takes delay cells ahead of that last buffer, while
its lead stays 0.05 ns inside the window at both corners. Each step was
chosen from the leads of the run before it:

=====  ==================================  ============  ===========================
Run    Feed                                SRAMs out     Worst lead, slow / fast (ns)
=====  ==================================  ============  ===========================
k02    buf_8 every 300 um, from the root   11 of 13      0.014 / 0.097 (head/tail)
k03    buf_16 every 800 um, from the root  5 of 13       0.766 / 0.245 (head/tail)
k04    buf_16 every 1,200 um, from the     1 of 13       0.922 / 0.290 (head/tail)
       port
k05    as k04, each branch behind its own  0 of 13       0.962 / 0.351
       buffer at the trunk
=====  ==================================  ============  ===========================

In k02 a buf_8 stage over 300 um took about 0.17 ns, so the head/tail
table, 3,200 um from the port, arrived with the register mean. In k04 the
trunk's top repeater drove the wires of three branches (1,934 um), which
cost the head/tail table its fast-corner lead. k02 was stopped after its
leads were printed, and k04 was not routed.

3. Results
==========

The following table compares the builder's own aim (k00) with the filled
tree and its SRAM feed (k05) on the same placement. Tree cells are the
buffers, inverters and delay cells on the clock nets from both ports,
counted on the tree stage's database by a probe script (not in the
repository), which also gives the layout tool's power report at the
typical corner on placement estimates and default activities. That power
figure is a proxy for comparison only, not the workload figure of
sign-off. Early clock buffers are those of the SRAM feed and of the reset
synchronizers' branches.

=====================================  ==================  ==================
Figure                                 k00                 k05
=====================================  ==================  ==================
leaf aim                               84 ps (builder)     0.18 ns
tree levels, core_clk                  16                  11
clock buffers from the builder         6,517               6,329
leaves with 8 loads (builder's log)    1,693 of 5,052      1,796 of 4,934
tree cells, both clocks (probe)        6,567               6,409
tree cell area (probe, um2)            137,054             82,151
early clock buffers (um2)              544                 920
register tree latency (ns)             2.642 to 2.786      2.093 to 2.285
hold buffers at the tree stage         1,524               889
cell area after the stage (um2)        4,829,497           4,769,081
clock group power, proxy (mW)          123.0               92.6
setup / hold after the tree (ns)       +0.250 / +0.095     +0.247 / +0.094
SRAM leads, slow (ns)                  0.807 to 1.125      0.968 to 1.125
SRAM leads, fast (ns)                  0.299 to 0.462      0.354 to 0.413
global route WNS / TNS (ns)            -0.279 / -2.81      -0.124 / -0.642
global route hold (ns)                 -0.171              -0.119
overflow (tracks / edges)              312 / 240           245 / 219
=====================================  ==================  ==================

The SRAM leads are those that the tree stage prints at its end, after its
repairs. At the end of k00 the index table's bank 0 led the fast mean by
0.299 ns, just under the flow's 0.3 ns, and every k05 pin is inside its
window at both corners. The cell area after the stage, macros included,
is 60,400 um2 smaller. The tree stage of commit e2873ac, run again from
the same placement with the flow's own settings, wrote the same DEF as
k05 (equal SHA-256).

Hold at global route is negative in both runs, at scan inputs, and not at
the SRAMs::

    k00  g_dec[2].u_dec.bytes_left_q[5]$_DFF_PN0_/SCD                    -0.171 (fast)
    k05  u_merge.g_return[0].g_entry[0].u_entry.q[13]$_DFF_PN0_/SCD      -0.119 (fast)

Most of the overflow of both runs lies outside the macro channels (249 and
176 tracks), with 40 and 29 tracks in the segment store's channel. k03's
overflow was 445 tracks, so the overflow moves by more than the tree alone
explains between runs of one placement.

4. What Failed or Was Not Run
=============================

* Hold at global route stays negative (-0.119 ns at the fast corner, on
  scan shift paths into ``u_merge``), for the routed repair to mend. No
  setting of this work brought it to zero.
* The leads at global route and after detailed routing were not measured,
  and the clock report (``make check-clock-report``) was not run, since no
  run went past global routing.
* The workload power of sign-off was not run. The 25 % fall of the clock
  group is the proxy's, with default activities.
* k01 ran on release 2.0's placement (a03) and was not routed. The 0.12 ns
  aim was not tried with the feed.
* The feed's trunk crosses the segment store's bank 2 over 190 um of wire
  without a repeater; its routing over the macro was not checked.
