=================================================================
f09 to f12: SRAM Clock Leads, Scan Ends, Test Trees and Back End
=================================================================

Runs f09 to f11 take the whole flow at 144 MHz (``CORE_PERIOD`` 6.944 ns)
to the final stage on the front end's RTL of main (the index-fetch stage and
the index table's bank registers, 101,116 cells at synthesis), before the
back end's merge grant. Each ran ``make final`` on eight threads in 5.4 to
7.1 minutes. f09 ran on commit 6ecee90, f10 on commit 9011b89 and f11 on
commit d551206. f12 is the same flow on commit 16941ab, which merged the
back end's RTL of main (the merge's write grant, 102,008 cells at
synthesis), in 8.3 minutes.

1. Runs
=======

The following table gives each run's change and figures. Slack is at the
slow corner and hold at the fast one, on the scaled estimates or
parasitics of each stage; placement times ideal clocks with the SRAM leads
as latency.

=====  ===========================================  ===========  ========  =======  =======  ==============  ========
Run    Change                                       Placed       Placed    Tree     Global   Final           Overflow
                                                    utilization  WNS (ns)  WNS      route    WNS / hold      (tracks)
                                                                           (ns)     WNS (ns) (ns)
=====  ===========================================  ===========  ========  =======  =======  ==============  ========
f08    previous flow, RTL before the bank           62.7 %       -0.524    -0.023   -0.346   -0.380 / +0.094 49
       registers
f09    SRAM branch by the lead at the pin, SRAM     62.8 %       +0.269    +0.275   -0.163   +0.205 / +0.094 277
       leads as latency at placement, chain ends
       at the scan pins
f10    capture registers moved before the trees     62.7 %       +0.265    not kept -0.138   +0.278 / +0.097 66
f11    far loads of the test trees buffered         62.7 %       +0.265    +0.081   -0.138   +0.273 / +0.097 74
f12    f11 with the back end's RTL                  62.5 %       -0.004    +0.257   -0.268   +0.133 / +0.093 40
=====  ===========================================  ===========  ========  =======  =======  ==============  ========

Every run routed with 0 violations and 0 antenna violations. The tree
stage's log of f10 was overwritten when f11 started from its placement.

2. SRAM Clock Leads
===================

The tree stage took the nearest branch whose driver led by the aim and then
put a wire and a buffer between it and a far pin, and in f08 the segment
store's bank 1 led by 0.383 ns behind a buf_1 that drove 479 um of wire.
Each macro now tries its branches from the nearest on, with the buffer and
the driver's upsizing in place, and keeps the first that gives the aim at
its pins (0.8 to 1.2 ns at the slow corner, 0.3 ns or more at the fast
one). Up to 10 branches were tried for a macro, and the stage took 121 to
135 s against 45 s. The clock report of f09's final layout passes
the lead bound of the specification at both corners::

    macro clock pin                        tree lead   read slk   hold slk   bound
    slow  u_merge.u_rob_bank_0_lo.u_macro/A_CLK   0.794   0.211   0.392   0.300
    slow  u_queue.u_seg_bank_1.u_macro/A_CLK      0.912   0.612   0.411   0.300
    fast  u_queue.u_seg_bank_2.u_macro/A_CLK      0.359   4.414   0.098   0.300
    clock report slow: PASS
    clock report fast: PASS

In f11 the macro pins led the register tree by 0.78 to 1.25 ns after the
tree's repair. Hold at the macro inputs stays at 0.098 ns or more at the
fast corner (f09).

3. Placed Area
==============

Placement now sees each SRAM type's lead as a negative clock latency on
its macros' clock pins, and every chain starts on the flop nearest its
scan_in pin and ends on the nearest flop to its scan_out pin that may end
a chain (29 to 567 um away, against up to 4.7 mm). The setup repair at
placement then met 57 late ends instead of 861, but the placed area did
not fall:

=====================================  ==============  ==============
Figure                                 f08             f11
=====================================  ==============  ==============
late ends before setup repair          861             56
cells sized by setup repair            17,221          19,186
cell area after placement (mm2)        2.851           2.854
placed utilization                     62.7 %          62.7 %
=====================================  ==============  ==============

The layout tool's setup repair sizes the whole design in its first step
whatever the number of late ends (RSZ-9969), and on f09's placement that
step alone added 61,000 um2 for 57 ends of the merge, the APB registers and
a crossing (-0.47 ns worst). Restricted repairs were tried on that
placement and not kept: sizing of a few cells at a time and buffering
alone repaired nothing, and a lower price of period in area or a negative
margin added the same area. Design repair adds 77,000 um2 under the 0.6 ns
limit. The floorplan check still fails on utilization.

4. Test Trees
=============

The final stage of f09 read 356 pins of the scan_en tree over the 0.6 ns
limit (0.97 ns at most; f08 had the same). The SRAM capture registers were
moved to their pins after the trees had clustered them, so one leaf ran
870 um between the segment store's two capture rows, and repair leaves the
test ports' trees untouched. The move now comes first (f10), which left 56
pins over the limit (0.77 ns), because the tree stage's setup repair moved
the drain's clock gates and the segment store's input registers up to
1.1 mm from their leaves. Far loads of a leaf now take a buffer of their
own after that repair (105 leaves in f11), and the layout's own check then
reads no slew, capacitance or fanout violation at the final stage.

5. Congestion
=============

The 20 um strip along the notch held 34 of f08's overflowing edges and 7
of f11's. The segment store's channel took 197 edges in f09, 48 in f10 and
55 in f11, one or two tracks each, most of them data nets of the queue and
repeaters along the channel. No fix was tried.

In f12, with the back end's RTL, the strip held 25 of 35 edges and the
channel three. signoff/pending carries f12's figure.

.. image:: ../doc/figures/f12_congestion.png

6. Checks on f11
================

``make check-flow`` passed, with the overflow pending. The equivalence of
the final DEF with the RTL passed (94,659 points, 0 differences). ``make
check-sram-inputs`` read no SRAM input from logic. ``make check-floorplan``
failed on utilization alone. Sign-off's slack, clocks and electrical
checks gave the following lines::

    FAIL  electrical   15 of 19 items passed, 283 s
            fail slew/func/slow_1p08V_125C: 58 pins over; worst max_cap115959/A 1.448 ns (at most 0.6), rebuffer2983/Y 1.428 ns (at most 0.6)
            fail slew/func/typ_1p20V_25C: 13 pins over; worst max_cap115959/A 0.8554 ns (at most 0.6), rebuffer2983/Y 0.8273 ns (at most 0.6)
            fail slew/shift/slow_1p08V_125C: 58 pins over; worst max_cap115959/A 1.448 ns (at most 0.6), rebuffer2983/Y 1.428 ns (at most 0.6)
            fail slew/shift/typ_1p20V_25C: 13 pins over; worst max_cap115959/A 0.8554 ns (at most 0.6), rebuffer2983/Y 0.8273 ns (at most 0.6)
    PASS  slack        39 of 39 items passed, 285 s
    PASS  clocks       16 of 16 items passed, 662 s
    figures: period_ns=6.944 setup_slack_ns=0.27072 hold_slack_ns=0.094479

56 of the 58 pins lie on constant nets: tie-high cells drive flops' reset
pins and SRAM pins over chains of buffers and inverters that timing-driven
placement and repair built, up to 1.7 mm long (a tiehi, then 9 inverters
and buffers, then 1,700 um behind an inv_1). The layout tool gives a
constant net no slew, so its repair never sees these nets; sign-off times
them. The other two pins trace back to a port. A trial that rebuilt every
constant load on local tie cells after design repair was undone by the
setup repair's own handling of ties, which added 2,440 buffers behind them
again, and was not kept.

7. Back End's RTL (f12)
=======================

With the merge's write grant, the final stage of f12 reads +0.133 ns of
setup at the slow corner and +0.093 ns of hold at the fast one, after one
round of the routed repair and the repair stage on the routed database.
Placement found 135 late ends before its setup repair (-0.004 ns after
it), and the cells came to 2.841 mm2, 62.5 % placed utilization. The
macro pins led the register tree by 0.69 to 1.31 ns after the tree's
repair. ``make check-flow`` passed with the overflow pending, the
equivalence of the final DEF with the RTL passed (94,914 points, 0
differences), ``make check-sram-inputs`` read no SRAM input from logic,
and ``make check-floorplan`` failed on utilization alone. Sign-off's slack,
clocks and electrical checks gave::

    FAIL  electrical   15 of 19 items passed, 215 s
            fail slew/func/slow_1p08V_125C: 81 pins over; worst u_apb_regs.u_core.resp_rdata[13]$_DFFE_PP_/RESET_B 1.466 ns (at most 0.6), u_apb_regs.u_core.resp_rdata[12]$_DFFE_PP_/RESET_B 1.466 ns (at most 0.6)
            fail slew/func/typ_1p20V_25C: 18 pins over; worst u_apb_regs.u_core.resp_rdata[13]$_DFFE_PP_/RESET_B 0.8926 ns (at most 0.6), u_apb_regs.u_core.resp_rdata[12]$_DFFE_PP_/RESET_B 0.8926 ns (at most 0.6)
            fail slew/shift/slow_1p08V_125C: 81 pins over; worst u_apb_regs.u_core.resp_rdata[13]$_DFFE_PP_/RESET_B 1.466 ns (at most 0.6), u_apb_regs.u_core.resp_rdata[12]$_DFFE_PP_/RESET_B 1.466 ns (at most 0.6)
            fail slew/shift/typ_1p20V_25C: 18 pins over; worst u_apb_regs.u_core.resp_rdata[13]$_DFFE_PP_/RESET_B 0.8926 ns (at most 0.6), u_apb_regs.u_core.resp_rdata[12]$_DFFE_PP_/RESET_B 0.8926 ns (at most 0.6)
    PASS  slack        39 of 39 items passed, 216 s
    PASS  clocks       16 of 16 items passed, 508 s
    figures: period_ns=6.944 setup_slack_ns=0.12919 hold_slack_ns=0.092989

78 of the 81 pins lie on constant nets behind tie-high cells, as in f11.
The others trace back to a port, one of them the input of the buffer that
the tree stage put beside an SRAM clock pin (``sram_clock_62302/A``,
0.672 ns), which the layout's own check also reads over the limit: the
trial of branches judges the lead and not the slew of the wire to that
buffer.

8. Not Run or Open
==================

* Sign-off's electrical check fails on the constant nets of sections 6 and
  7 and on one SRAM clock buffer's input.
* The floorplan check fails on placed utilization (62.5 % against 62 %).
* The overflow of the segment store's channel and the strip was not worked
  on.
* The clock report was run on f09's layout, not on f11's or f12's.
