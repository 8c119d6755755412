=====================================================
Runs l01 to l03: Layouts of Release 3.0
=====================================================

1. Cause
========

Release 2.2's RTL holds three faults (design review, RL-01 to RL-03). The
mends add a term to the drain's frame end, a count of frames in flight in the
register file and two synchronizer outputs into the AXI read unit's loads.
The count needs flip-flops and the load block runs from the reset
synchronizers near the south edge to the AXI read unit, so they were built as
a new layout rather than as a third metal-only change on release 2.2's spare
cells. The new layout is also the first in which DEC_MASK comes from the RTL.
Every layout below ran the committed flow from synthesis or from the stage
whose inputs changed, on eight threads pinned to cores 0 to 7, in about 12
minutes from synthesis to GDS.

2. Runs
=======

The following table gives the flow's own figures at 144 MHz (last repair,
slow corner for setup, fast for hold) and the first sign-off run of each
layout.

=====  =========  ==============  =========  ======  ==========  ==================================================
Run    Commit     Restart         Setup      Hold    Overflow    Sign-off
=====  =========  ==============  =========  ======  ==========  ==================================================
l01    e02c7db    synthesis       +0.164     +0.097  419         q01 (slack, electrical, clocks): fanout of the
                                                                 pclk root buffer 13 against 8
l02    0f00656    clock tree      +0.175     +0.076  499         s19: 27 passed, crossings and electrical failed
l03    ced3aff    synthesis       +0.219     +0.078  106         s21 to s24 (runs/s21_s24_signoff.rst)
=====  =========  ==============  =========  ======  ==========  ==================================================

Run l01 passed sign-off's slack check (42 items) and clock check (16) at
144 MHz. Its one electrical miss was the root buffer that the tree step puts
beside the pclk port: the tree builder had left thirteen first buffers on the
port, and the single root then drove all of them.

::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst pclk_root72566/X 13 (at most 8)

From run l02 on, a port with more than eight first buffers takes
ceil(n/8) roots beside its pin, each with a run of them from west to east.
Run s19 on l02 then failed two checks.

::

    fail reset/core_rst_n: core_rst_n reaches g_dec[0].u_dec.g_beat[0].u_gate.u_cell.GATE,
         which is no flip-flop, ... and 22065 more
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_apb_regs.u_core.frame_addr[17]$_DFF_PN0_/D
         0.7235 ns (at most 0.6)

The first came from synthesis. With level_n taken from the core reset
synchronizer's last stage, it wrote the test-mode bypass as four gates with a
consensus term of the pin and the last stage, and the pin then reached the
tree under the functional case analysis (its exception count had doubled to
118,628 endpoints). The bypass is now an instantiated mux2 cell. The second
came from the last repair, which split the wire behind a buf_16 with a buf_4
an eighth of the way from the driver, so that the buf_4 drove 756 um. Behind
a buf_8 or buf_16 the split is now a buf_8 halfway. Run l03 took both, and
the repair split three wires and resized fourteen drivers.

The overflow moved from 419 and 499 tracks to 106 between layouts whose
changes were small. In runs l01 and l02 most of it lay in the 20 um strip
between the lower reorder-buffer row and the notch (167 of 499 tracks,
vertical, on the merge's nets and its gated clocks). In run l03 that strip
holds few markers, and the total is that of release 2.1 (105). No run tried
to lower it further.

3. Testbench and Checks
=======================

The frames testbench (``make frames-test``) ran on release 2.2's RTL (commit
0bb5fd7 with ``eco/eco2_rtl.patch``, run fr01) and on the RTL of commit
eb92c4d (run fr02), at 7.8125 ns.

=================  ======================================================  ==========================
Run                fr01, release 2.2                                       fr02, release 3.0
=================  ======================================================  ==========================
straight_end       FAIL: frame_done with 1 of 22 descriptors left, 2       PASS
                   descriptors off their frame's base
frame_end_random   FAIL: early frame_done in 15 of 100 rounds, 7           PASS, 100 rounds
                   descriptors off base
busy_stall         FAIL: STATUS idle in 72 of 143 reads in flight          PASS, 143 reads
busy_empty         FAIL: STATUS idle in 7 of 400 reads in flight           PASS, 307 reads
busy_random        FAIL: STATUS idle in 203 of 3,261 reads in flight       PASS, 3,261 reads
=================  ======================================================  ==========================

The first message of fr01's straight_end was the following.

::

    [frames] descriptor 21 of frame 0 (tail_one, base 10000f28) has seg_addr 23456bd9,
    in the codestream of frame 2 (tail_one, base 23456a40)

The reset clear check (``make check-reset-clear``, run c03) on layout l03
passed at every corner. With core_run left free it reaches 49 of the 150
fabric-reset registers through clear arcs, at a worst slack of -1.176 ns at
the slow corner, +1.876 ns typical and +3.599 ns fast. With core_run low,
none. On layout l01 the same check read -0.777 ns at the slow corner with
core_run free. ``make check-reset-clear-bad`` refused its copy, whose AR
address, ID and lengths load whatever core_run is, on ar_len_q and rem_len_q
among others. On release 2.2's final layout (rebuilt from commit 0bb5fd7,
slow corner, 144 MHz), where no load of the synchronizers' last stages
blocks the AR register, the check failed: all 49 registers stay reached with
those loads held low, from ar_len_q[1] at -1.352 ns to ar_valid_q at +0.766
ns and after_q[0] at +1.151 ns.

::

    reset clear check: FAIL: 49 registers reached through clear arcs with core_run low

The locked testbench passed on the RTL of every run above, with latencies 4
and 5 cycles, 6.98 busy cycles per record and 563.9 records per 1,000
cycles. The decoder mask testbench's nine runs passed on the RTL of l01
(617.4, 465.2, 311.4 and 156.6 records per 1,000 cycles with 4 to 1 free
decoders) and on the final netlist of l03 at 6.944 ns (619.3, 465.5, 311.9
and 156.5), where the five frames runs passed too. The layout netlist of
l01 was proved equal to its RTL (``make equiv``, 38 s).
