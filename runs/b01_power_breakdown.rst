=====================================
b01: Power Breakdown of Release 2.0
=====================================

Release 2.0 (commit 8bb3d44, sign-off run s11) draws 118.27 mW on the
workload at 144 MHz, and release 2.1 must draw at most 106.0 mW, so 12.27 mW
must go. Run b01 breaks that figure down by unit and cell class from s11's
own outputs: the per-instance power table and workload activity of the
144 MHz sign-off, the final netlist, the stage layouts and logs of the flow,
and the kit's LEF sizes. Nothing was rerun. The breakdown is
``scripts/power_breakdown.py``, run by::

    make power-breakdown POWER_DIR=/var/cache/sacile_t2p/s11/signoff/sacile_t2p_144 \
      POWER_DIR_128=/var/cache/sacile_t2p/s11/signoff/sacile_t2p \
      FLOW=/var/cache/sacile_t2p/s11/flow KIT=/var/cache/sacile_t2p/s11/kit

On a build of its own the defaults read ``build/signoff/sacile_t2p_144``
and ``build/flow``. ``make power-breakdown-bad`` feeds it a power table cut
short inside row 200,001 and an activity file without the section that
applies it. Both stopped it with exit status 1::

    power breakdown: FAIL: .../bad/cut/power/instances.tsv:200001: 3 fields, 6 expected
    power breakdown: FAIL: .../bad/open/activity/activity.tcl: the section that applies
      the activity is missing or cut short

1. Power by Group and Class
===========================

Sign-off gives the following groups. The 128 MHz grade is the same layout
at 105.20 mW.

=============  ==============  ==============
Group          144 MHz (mW)    128 MHz (mW)
=============  ==============  ==============
clock          34.71           30.88
sequential     61.38           54.60
combinational  8.37            7.45
macro          13.81           12.28
internal       95.04           84.54
switching      23.18           20.62
leakage        0.043           0.043
total          118.27          105.20
=============  ==============  ==============

The per-instance rows add up to 118.270 mW. The clock cells and gates
(34.70 mW), the flip-flops (61.38 mW) and the SRAMs (13.81 mW) match
sign-off's clock, sequential and macro groups. A clock cell is a buffer,
inverter or delay cell that lies on a net traced from core_clk or pclk
towards the clock pins. The cell classes are the following:

==============================  ======  ========  =====  =========
Class                           Cells   mW        %      Area um2
==============================  ======  ========  =====  =========
flip-flops                      29,462  61.38     51.9   1,873,390
clock buffers and inverters     6,422   32.63     27.6   129,788
SRAMs                           13      13.81     11.7   1,883,140
other logic                     61,646  3.68      3.1    590,369
slew and design-repair buffers  15,679  3.21      2.7    128,097
clock gates                     887     2.07      1.8    27,359
setup-repair cells              12,154  1.31      1.1    102,180
port buffers                    334     0.10      0.1    2,974
hold buffers                    3,070   0.08      0.1    24,946
scan-enable and reset trees     5,520   0.00      0.0    60,338
tie cells                       698     0.00      0.0    5,066
antenna diodes                  155     0.00      0.0    844
==============================  ======  ========  =====  =========

The standard cells hold 2,945,350 um2, as sign-off's cell area gives. The
power is in the flip-flops and the clock tree. Logic and repair take
8.3 mW in all.

The inserted cells were told apart by their name prefix and by the first
stage layout that holds them (the numbers of the names grow through the
flow). The following prefixes were found, each tied to the log line of the
step that made it:

=======================  ====================  ===========================================  ======
Prefix                   First stage           Log line of the step                         Class
=======================  ====================  ===========================================  ======
rebuffer                 global placement      GPL-0107 timing-driven repair_design         design
tree\_                   test and reset trees  trees: scan_en 30349 loads ...               tree
load_slew, fanout, wire  placement repair      RSZ-0038 Inserted 6304 buffers in 5590 nets  design
remap                    placement repair      setup repair's 588 rebuilt cones of logic    setup
input, output            placement repair      RSZ-0027 and RSZ-0028 port buffers           port
local_tie                placement repair      ties: 4135 constant loads on 682 ...         tie
clkbuf                   clock tree stage      CTS-0018 Created 6393 clock buffers          clock
rebuffer, remap          clock tree stage      RSZ-0040 Inserted 10984 buffers              setup
hold                     clock tree stage      RSZ-0032 Inserted 1270 hold buffers          hold
hold                     routed repair         RSZ-0032 Inserted 1640 hold buffers          hold
sram_address_diode       last repair           a diode on each SRAM address pin             diode
=======================  ====================  ===========================================  ======

The power by unit and class is given below in mW. A cell outside the
hierarchy counts to the unit that it drives, and to "shared" where it drives
more than one, as the upper clock tree does. The small classes (hold,
trees, ports, ties and diodes, 0.18 mW in all) are counted in the totals
only.

===============  =====  ====  =====  ====  =====  ======  =====  =====
Unit             clock  gate  flop   sram  setup  design  logic  total
===============  =====  ====  =====  ====  =====  ======  =====  =====
u_queue          3.89   0.48  7.60   4.36  0.10   0.35    0.16   16.95
u_merge          1.87   0.10  4.41   8.77  0.22   0.25    0.23   15.89
u_marker_reader  3.80   0     11.74  0     0.06   0.16    0.08   15.83
shared           9.83   0     0.03   0     0.23   0.61    0.12   10.84
g_dec[0..3]      9.41   1.39  23.92  0     0.50   1.59    2.82   39.63
u_dispatcher     1.13   0.01  4.49   0     0.01   0.02    0.02   5.68
u_drain          1.18   0.05  2.97   0     0.15   0.17    0.16   4.70
u_apb_regs       0.71   0     2.80   0     0.01   0.01    0.03   3.55
u_index_table    0.47   0     1.74   0.67  0.01   0.01    0.00   2.90
u_axi_read       0.34   0.06  1.64   0     0.02   0.03    0.05   2.24
===============  =====  ====  =====  ====  =====  ======  =====  =====

2. Clock Gating
===============

Each flip-flop's clock net was traced up through buffers and inverters to a
gate's GCLK or to the clock port. The flip-flops are split as follows:

=================  ======  ======  ========  =========  =====  =======  ==========  =====
Unit               Flops   Gated   Gated mW  Free DFFE  mW     Leaf mW  Free plain  mW
=================  ======  ======  ========  =========  =====  =======  ==========  =====
u_marker_reader    1,943   0       0.00      1,860      11.23  3.25     83          0.51
u_dispatcher       1,144   372     0.09      720        4.07   1.25     52          0.33
g_dec[0..3] (sum)  16,264  13,960  9.93      1,692      9.61   3.20     612         4.38
u_apb_regs         527     0       0.00      384        1.98   0.62     143         0.81
u_merge            2,543   1,992   1.30      335        1.92   0.62     216         1.20
u_axi_read         294     71      0.22      119        0.77   0.23     104         0.65
u_queue            5,066   4,104   1.92      95         0.52   0.21     867         5.16
u_drain            1,366   1,023   1.03      79         0.48   0.16     264         1.46
u_index_table      303     0       0.00      36         0.20   0.07     267         1.54
all                29,462  21,522  14.49     5,320      30.77  9.61     2,620       16.12
=================  ======  ======  ========  =========  =====  =======  ==========  =====

The leaf column is the power of the clock cells that drive the free DFFE
flip-flops, shared out over their sinks. A gated flip-flop draws 0.67 uW on
the mean, a free one with a load enable 5.78 uW and a free plain one
6.15 uW. A line fitted over the gated flip-flops against the toggle rate of
their own clock pin gives 0.421 + 5.730 x duty uW, which meets the free
plain mean at duty 1, so the fit carries over to banks that would be newly
gated. The largest free DFFE banks are listed below. Their load rate is not
known, because the enable nets were not traced. The floor of it is the
busiest bit's Q toggle rate, since a bit can only change in a cycle in
which it loads.

=========================================  ====  ====  =======  ===========
Bank (bit indexes folded)                  Bits  mW    Leaf mW  Load floor
=========================================  ====  ====  =======  ===========
u_marker_reader.u_fetch.beat_q             512   3.04  0.90     0.1 %
u_marker_reader.tlm_len_q                  256   1.58  0.44     0.0 %
g_dec[*].u_dec.u_records.mask_q            192   1.13  0.36     0.7 %
u_marker_reader.frame_info_q               188   1.12  0.32     0.0 %
g_dec[*].u_dec.pkt_mask_q                  192   0.99  0.36     0.7 %
g_dec[*].u_dec.track_q                     128   0.79  0.21     0.4 %
g_dec[*].u_dec.body_left_q                 100   0.59  0.17     7.8 %
g_dec[*].u_dec.cur_fetch_q                 116   0.58  0.22     1.2 %
u_marker_reader.exponent_q                 95    0.57  0.16     0.0 %
g_dec[*].u_dec.bytes_left_q                96    0.53  0.17     17.2 %
=========================================  ====  ====  =======  ===========

Of the 5,320 free DFFE bits, 4,225 have a floor under 5 %, 979 from 5 to
25 % and 116 above. A hold path from Q back into D within two cells was
found for 3,616 of them, 59,641 um2 of enable multiplexers (16.5 um2 a
bit). Among the free plain banks, ``u_queue.free_map`` holds 688 bits at
4.10 mW whose Q never toggled on the workload, ``u_index_table.capture_q``
232 bits at 1.32 mW that capture every cycle, and ``g_dec[*].u_dec.w_q``
192 bits at 1.67 mW that toggle in 31 % of the cycles.

The enable duty of each gate is the static probability of its GATE pin.
The gates' enables have these duties on the workload:

============  =====  ======  ======  =====  =====  ======  =======
Unit          Gates  Mean %  Median  <1 %   >=50   Flops   Flop mW
============  =====  ======  ======  =====  =====  ======  =======
u_queue       215    1.1     0.1     196    2      4,104   1.92
g_dec[0..3]   600    2.3     0.8     392    8      13,960  9.93
u_merge       37     4.4     2.7     16     0      1,992   1.30
u_drain       16     8.8     1.9     2      2      1,023   1.03
u_axi_read    15     31.2    31.2    0      0      71      0.22
u_dispatcher  4      2.2     2.2     1      0      372     0.09
============  =====  ======  ======  =====  =====  ======  =======

Every gate drives flip-flops itself, and none stands behind another. Of the
887 gates, 872 are the RTL's gate wrappers. The other 15 are
``u_axi_read.clockgate$_1`` to ``$_15``, whose enables share one duty. The
two path gates of each decoder (``u_inc_path`` and ``u_zbp_path``, 95
flip-flops) are open in every cycle, so they save nothing. Each gate's line
is in ``gates.tsv`` beside the report.

3. Quiet Units
==============

A coarse gate can close only in cycles in which every register that it
holds would keep its value. The quiet share of a unit was bounded from the
static probability of its busy registers. It is at most one less the
highest probability and at least one less their sum.

===============  ========================  =======  ========
Unit             Busiest register          At most  At least
===============  ========================  =======  ========
g_dec[0]         prec_cur_valid_q (0.927)  7.3 %    0 %
g_dec[1..3]      prec_cur_valid_q (0.929)  7.1 %    0 %
u_marker_reader  state_q[3]                90.8 %   88.3 %
===============  ========================  =======  ========

A decoder's ``prec_cur_valid_q`` toggled twice in the whole workload
(4,201 toggles a second over 476 us), so each decoder holds one precinct
from early on to the end. The bench's figures (6.98 cycles a record at
563.9 records per 1,000 cycles over four decoders) give 98.4 % busy. The
activity does not bear that out: the sampled busy flags ``dec_busy_q`` are
high in 91.3 to 91.5 % of the cycles, and a decoder holds no precinct in
7.1 to 7.3 % of them. The activity spans 68,557 cycles against the bench's
67,539, so 91.4 % of the former is 92.8 % of the latter, still short of
98.4 %. Either way a coarse gate could close a decoder for at most 7.3 % of
the workload. The marker reader is in IDLE or DONE in 88.3 to 90.8 % of the
cycles, since its state is one of these exactly when bits 0 to 3 are low.

4. SRAM Enables
===============

An SRAM port is enabled in a cycle when its MEN pin is high, so the static
probability of MEN gives the enabled cycles. A read needs MEN and REN high
and WEN low. Only marginal probabilities are known, so reads lie between
MEN less WEN and MEN. Every read port drives its data straight into capture
registers. The cycles whose read data is used were estimated as the clock
pulses of those registers (the toggle rate of their clock pins over twice
the clock). That counts what the unit captures, not what it later uses,
and it says nothing where the capture registers run free.

=========================  =======  ======  =====  ===========  ========
Port (per 1,000 cycles)    Enabled  WEN     REN    Reads        Captured
=========================  =======  ======  =====  ===========  ========
index bank 0 A             14.9     7.5     tie 1  7.5-14.9     free
index bank 1 A             2.8      1.4     tie 1  1.4-2.8      free
index bank 2 A             14.9     7.5     tie 1  7.5-14.9     free
index bank 3 A             10.9     5.4     tie 1  5.4-10.9     free
merge ROB 0 hi/lo A        188.7    tie 0   tie 1  188.7        188.3
merge ROB 0 hi/lo B        186.1    tie 1   tie 0  0            -
merge ROB 1 hi/lo A        182.1    tie 0   tie 1  182.1        181.8
merge ROB 1 hi/lo B        179.8    tie 1   tie 0  0            -
queue ht_table A           83.1     41.6    958.4  41.6-83.1    41.6
queue seg banks 0-3 A      92.0-96  46-48   952    46-96        46.0-48.1
=========================  =======  ======  =====  ===========  ========

The enables stand only in accessed cycles. In the merge and the queue the
captured cycles equal the reads (enabled less written) within 0.4 per
1,000. The index table's capture register clocks every cycle, but its MEN
toggles twice per enabled cycle, so each enable lasts one cycle. What an
idle macro still draws comes from pins held high while MEN is low. The
Liberty gives 0.5389 pJ a clock on the merge's B ports (WEN tied high) and
0.3537 pJ where REN is high (index banks tied, queue banks 95 % high).

5. Area of the Repair Steps
===========================

The layout logs of s11 give the following. The first setup repair at
placement added 42,216 um2::

    [INFO DPL-0007] Movable instances area: 2781892.51 um^2     (after design repair)
       final |  0 | 13190 | 0 | 0 | 39 | +0.9% | -0.845 | -4.5 | 17 | ...
    [INFO RSZ-0051] Resized 13190 instances: 9255 up, 0 up match, 3935 down, 0 VT
    [INFO DPL-0007] Movable instances area: 2824108.16 um^2     (after setup repair)

Of this, 12,935 um2 are the 1,425 remap cells of the rebuilt cones and
about 29,300 um2 the sizing. On f09's placement the same step added
61,000 um2. The slew and design repair at placement inserted 88,949 um2 of
buffers (4,771 load_slew cells of 77,491 um2, 1,507 fanout of 11,443 and
one wire), by LEF sizes of the cells that first appear in the placed
layout::

    final |     +1.3% |    1946 |    6304 |          5590 |         0
    [INFO RSZ-0034] Found 4844 slew violations.
    [INFO RSZ-0038] Inserted 6304 buffers in 5590 nets.

The placed cell area rose from 2,725,084 um2 after the trees to
2,781,892.51 um2 after this step (+56,808 um2). That rise also holds the
port buffers (2,775 um2), the local ties (4,950 um2) and the 20,777 um2 of
cells that the ties step removed. Global placement's timing-driven design
repair had already added 136,706 um2 in all (GPL-0107, +147,536 then
-10,830 um2).
Its 11,558 rebuffer cells that survive hold 87,946 um2 and draw 2.30 mW.
At the clock tree stage the setup repair removed 11,731 buffers and
inserted 10,984 (-0.9 %). In the final layout, 2,697 load_slew and 994
fanout buffers of the placement repair remain (35,469 um2).

6. Fixes
========

The fixes below are ranked by expected saving. A saving at duty d per
flip-flop that is newly gated is the free mean less the fit at d, so at
d = 0.25 it is 5.78 - (0.421 + 5.730 x 0.25) = 3.93 uW. The leaf clock
cells behind the new gate then draw (1 - d) less. One new gate costs
2.33 uW (2.07 mW over 887 gates) and 30.8 um2. The port registers, held
crossing words and synchronizers of u_apb_regs stay off the gates, so its
384 free DFFE bits are left out.

1. Gate the free DFFE banks (the clock gating table, row "all", 4,936
   bits without u_apb_regs, 28.79 mW in the flip-flops and 8.99 mW of
   leaf share). At d = 0.25 this gives
   28.79 - 4,936 x 1.854 uW = 19.64 mW, plus 8.99 x 0.75 = 6.74 mW, less
   about 260 gates x 2.33 uW = 0.61 mW, which makes **25.8 mW**. At d = 0.5
   it gives 16.5 mW, and at each bank's floor about 33 mW. By unit at
   d = 0.25, the marker reader gives 10.2 mW, the four decoders 8.9, the
   dispatcher 3.7, the merge 1.8, the read port 0.7, the queue 0.5, the
   drain 0.45 and the index table 0.2. In area, 59,641 x 4,936 / 5,320 =
   55,300 um2 of enable multiplexers go and 260 x 30.8 = 8,000 um2 of gates
   come, so **-0.047 mm2**. This counts only the multiplexers that were
   found.
2. Give ``u_queue.free_map`` a load enable and a gate (free plain banks,
   688 bits, 4.10 mW, no Q toggle). The load rate is unknown. At an
   assumed 10 % it gives 4.10 - 688 x (0.421 + 0.573) uW = 3.42 mW, plus a
   leaf share at the DFFE mean (9.61 mW / 5,320 = 1.81 uW a bit) of
   688 x 1.81 x 0.9 = 1.12 mW, so **about 4.5 mW**.
3. Fill the leaf clusters to the kit's fanout of 8 (clock buffers,
   32.63 mW). 4,859 leaf drivers serve 30,168 sinks (6.2 each), and
   30,168 / 8 = 3,771, so 1,088 fewer drivers at 3.96 uW each give at most
   **4.3 mW**. The wire and the sink pins stay, so about half (their
   internal share) is likely, **about 2.2 mW**, and 1,088 x 20.2 um2 =
   **0.022 mm2**. After fix 1 most leaves sit behind gates, and this saving
   shrinks towards the leaves that stay free.
4. Gate ``u_index_table.capture_q`` on the table's reads (free plain banks,
   232 bits, 1.32 mW). The four banks read at most 43.5 in 1,000 cycles,
   so d = 0.044 and 1.32 - 232 x 0.673 uW = 1.16 mW, plus
   232 x 1.81 x 0.956 = 0.40 mW, which makes **1.6 mW**.
5. Replace the slew repair's buffers by driver sizing where one stage
   serves (design-repair class, 15,679 cells, 3.21 mW, 128,097 um2). If
   half of them go, that is **up to 1.6 mW and 0.064 mm2**. This has not
   been tried.
6. Add coarse gates to the decoders (quiet share at most 7.3 %). After
   fix 1 each decoder still clocks 150 gates (0.35 mW), its clock cells
   (2.4 mW) and 153 plain flip-flops (1.09 mW) in every cycle, so
   0.073 x 3.84 = 0.28 mW a decoder, **at most 1.1 mW** for four.
7. Add a coarse gate to the marker reader (quiet share 88.3 % at least).
   After fix 1 its every-cycle clock load is its new gates (0.14 mW for an
   assumed 60),
   the clock cells above its leaves (3.80 - 3.25 - 0.15 = 0.40 mW) and 83
   plain flip-flops (0.51 x 5.73 / 6.15 = 0.48 mW), so 0.883 x 1.02 =
   **about 0.9 mW**.
8. Tie the SRAMs' idle pins low while MEN is low (SRAM table). The merge's
   B ports give 4 x 0.5389 pJ x 144 MHz x 0.815 = 0.25 mW. The index banks'
   REN gives 4 x 0.3537 pJ x 144 MHz x 0.99 = 0.20 mW, and the queue's REN
   5 x 0.3537 pJ x 144 MHz x 0.857 = 0.22 mW, with the 512x32 table taken
   at the 512x64 banks' energy. That makes **0.67 mW**.
9. Repair only the late paths at placement, without sizing the whole
   design (section 5). This gives **up to 0.042 mm2**. Its power was not
   measured.

Fix 1 alone would bring 118.27 mW to about 92.5 mW at d = 0.25, and to
101.8 mW at d = 0.5, both under 106.0 mW. Fixes 1, 3 and 9 hold the area
that the logic must lose (0.052 mm2).

7. Not Measured
===============

The following were not measured:

- The load rate of the free DFFE banks. Their enable nets were not traced,
  and only a floor from Q toggles is given, so the savings of fixes 1 and 2
  rest on an assumed duty.
- The enable multiplexers of 1,704 free DFFE bits, whose hold path was not
  found within two cells.
- The effect of re-clustering the tree behind new gates, and of smaller
  clock buffers. The tree keeps to the sg13g2_buf family (387 buf_16, 3,168
  buf_8, 2,181 buf_4 and 686 smaller), and no tree was rebuilt.
- The power of the setup repair's sizing, which leaves no cells of its own
  behind.
- Joint probabilities. The quiet shares and SRAM reads are bounds built
  from per-pin probabilities.
- Whether captured SRAM data is used later, beyond the capture registers.
  The index table's capture registers run free and give no estimate.
- The 128 MHz grade, for which only the sign-off groups were read.
