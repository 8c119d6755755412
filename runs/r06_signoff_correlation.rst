======================================
r06 to r12 Sign-off Timing Correlation
======================================

The routed layout of run r05 met timing in the flow (+0.002 ns setup and
hold), and sign-off's slack, clocks, electrical and parasitics checks on it
(the final DEF of commit 922d7a6 with the new final stage) read otherwise:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.3291 ns, u_queue.rel_rp[0] to
        u_drain.g_list[4].u_entry.u_gate.u_cell/GATE; 13 of 60431 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.11897 ns, g_dec[3].u_dec.u_pkt_nxt.q[28] to
        g_dec[3].u_dec.u_body_base.q[5]/SCD; 205 of 60419 endpoints miss
   fail slew/func/slow_1p08V_125C: 6 pins over; worst ...u_gate.u_cell/GATE 2.699 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_queue.u_append.q[9]/Q 309 fF
   fail port_buffers: 136 ports meet logic with no buffer or pad between

Three causes were found. The platform's RC script sets every via to a tenth
of the technology LEF's resistance (2 ohm for 20), which a saved database
keeps, while sign-off extracts with the LEF's values. Sign-off's slow corner
also reads wire load about 12 % higher than the flow's extraction (0.255 pF
for 0.228 pF on one net). And the flow buffered no port. The landing check
read -2.657 ns on the same layout because it timed the routed DEF on the
placement estimate; with the final stage's SPEF it reads +0.002 ns, as the
flow does.

Every stage now puts the LEF's via resistance back, buffers the ports before
design repair, keeps slew and load margins in design repair and setup and
hold margins in the repairs after the tree, and repairs once more on the
routed layout (5_3_eco). The runs are below, each from synthesis to the final
stage, figures at the final stage on the flow's extraction.

=====  =========================================  ==========  =========  ========
Run    Change                                     Setup (ns)  Hold (ns)  Overflow
=====  =========================================  ==========  =========  ========
r06    via resistance, port buffers, margins      -0.819      +0.080     221
r07    merge last-layer flag registered           -0.126      +0.080     286
r08    early-branch drivers and their feeders     -1.926      +0.004     142
       enlarged
r09    early-branch drivers alone enlarged,       -0.237      +0.062     147
       then the routed repair again
=====  =========================================  ==========  =========  ========

In r06 the worst paths (-0.82 ns, 138 endpoints) ran from u_merge.cur_layer
through the last-layer compare, the precinct end and the owner change to
every decoder's read count (29 cells). Commit a965f47 registers the
last-layer flag and looks up both owner candidates before the push decides;
the bench's runs pass with unchanged figures. In r07 only the reorder-buffer
read missed (-0.126 ns, 32 endpoints): the SRAM's clock hung on a leaf buffer
of the smallest size 284 um away and reached the pin 0.47 ns after the
capture registers' clock, with a 0.63 ns edge that lengthened the read.
Enlarging the early branches' drivers and the buffers ahead of them (r08)
moved shared tree buffers and put 5.2 ns of latency on some registers;
enlarging only the branch drivers (r09) kept every SRAM clock 0.78 to
1.16 ns ahead of the register tree's mean.

Sign-off's timing checks on r09 before its last repair read setup -0.490 ns
(15 endpoints, worst in the marker reader's byte fetch, where a nand4_1
drives 0.093 pF and an or4_2 0.255 pF), no hold miss, no slew miss, and two
capacitance misses (327 and 313 fF on repair buffers). The same path reads
-0.084 ns on the flow's SPEF.

The whole sign-off run s01 on the same layout (commit 67c99d3) then found the
remaining misses that the flow could reach: a scan chain ending on the APB
reset synchronizer's first stage (crossings), an SRAM address net at antenna
ratio 215 against 200, clock-pin slew of 163 ps at the typical corner on 20
pins (limit 150 ps) and port-register skew of 0.524 ns (limit 0.5 ns). Runs
r10 to r12 took the fixes below, all from synthesis.

=====  =========================================  ==========  =========  ========
Run    Change                                     Setup (ns)  Hold (ns)  Overflow
=====  =========================================  ==========  =========  ========
r10    margins 20 % slew and load, 0.4 / 0.45 ns  -1.694      +0.036     136
       setup; antenna diodes with 20 % in hand;
       chain ends traced through buffers
r11    last repair keeps any gain over six        +0.482      +0.080     322
       rounds; clock-path max transition 0.22 ns
r12    tree builder's own sink slew limit         +0.269      +0.078     433
       (0.26 ns at the slow corner) in its place
=====  =========================================  ==========  =========  ========

In r10 a single endpoint missed (-1.694 ns, the drain's 32-bit segment
address add ending in an inv_1 that drives a long wire), and the routed
repair undid its first round because the total slack it lost elsewhere
weighed more. Keeping a round for any gain and running six rounds closed it.
A try of r10 with a 400 um wire-length limit in design repair added 8,495
buffers at placement and left the tree with 1.87 ns of skew and -5.5 ns of
setup after it; it was stopped and left out.

Sign-off's slack, electrical, antenna and clocks checks on r11 read:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 242.21 ps (at most 150), ...; 1623 of 29358 pins over
   figures: period_ns=7.8125 setup_slack_ns=0.50267 hold_slack_ns=0.072629

The clock-path max transition had loosened the tree builder's aim (largest
slew at a register 414 ps at the slow corner, against 310 ps in r09), so r12
gives the builder its own sink-slew limit instead. On the flow's extraction
3 pins of r12 read over 150 ps at the typical corner. The landing check reads
hold -0.073 ns on r12 at the scan_out[10] output port (listed as pending),
where the layout tool reads +0.078 ns. Run s02 is the whole sign-off run on
r12.

Run s02 left two items of the clocks check (s01_s02_signoff.rst). Run r13
tried two fixes on top of r12: buffers ahead of the clock pins of port
registers that led the tree's mean by more than 0.35 ns (45 buffers, two
sg13g2_buf_2 at most on a pin), and a sink-slew limit of 0.24 ns. The tree
builder gave the same tree as with 0.26 ns. Sign-off's checks on r13:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        37 of 39 items passed
           fail hold/func/slow_1p08V_125C: -0.012424 ns, scan_in[10] to
                g_dec[2].u_dec.g_beat[4].data_q[5]/SCD; 1 of 60421 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 150.83 ps (at most 150), g_dec[3].u_dec.s_count_q[2]/CLK;
                8 of 29358 pins over
   figures: period_ns=7.8125 setup_slack_ns=0.41076 hold_slack_ns=-0.012424

The port skew passed, but a port register whose clock was delayed missed
hold from its scan input, and the slew misses grew from 3 to 8 pins. The
change was not kept, so the committed flow gives the layout of r12 and s02.
The next attempt is a per-pin clock buffer sized for the lead it must take
off, with the input ports' hold repaired behind it, and a slew bound on the
gated branches of the decoders, whose leaves hold the pins over 150 ps.
