======================================================
r14 to r25: Clock Tree, Reset Tree and Channel Closure
======================================================

Sign-off run s02 (layout r12) failed only the clocks check: port registers
near the clock root led the registers' mean clock arrival by up to 0.597 ns
against 0.5 ns, and three decoder clock pins reached 150.64 ps of slew at the
typical corner against 150 ps. The own clock report failed at the fast
corner, where two SRAM clock pins led the tree by 0.224 and 0.283 ns against
the plan's 0.3 ns, the landing check read an output hold miss at scan_out[10]
that sign-off did not, and global routing left 433 tracks of overflow. Runs
r14 to r25 took these one cause at a time. Each is ``make final`` on eight
threads from the committed flow of its time; the figures are the final
stage's unless a run stopped earlier.

Figures of the port registers and clock pins come from a timing session of
one corner on the final DEF, with the final extraction read at the sign-off
command's capacitance scale (1.12 slow, 1.0 typical, 0.88 fast) before the
constraints, and the registers' arrival taken midway between early and late
as the port budgets take it.

Landing check and output hold
=============================

The landing check loaded both corners in one session and read the
constraints before the parasitics. The port budgets' reference register is
chosen when the constraints are read, so it was chosen on no wires and for
both corners at once. On the r12 layout that check read -0.073 ns of output
hold at scan_out[10]; sign-off read +0.052 ns. It now runs one session a
corner on its corner's copy of the extraction, parasitics first, and read
+0.049 ns (slow) and +0.065 ns (fast) on r12. The route, last-repair and
final stages also read the constraints again once the wires are extracted.
The row flow-hold-slack left the pending list.

Port registers
==============

Delay cells ahead of the clock pins of early port registers took the early
side in hand from r14 on. The late side then moved with every change: scan
chain ends behind clock gates (+0.85 ns in r14, so chains now start and end
outside clock gates), the descriptor output registers behind their gate
(+0.91 ns in r17), and ungated registers at the ends of long branches
(+0.79 ns in r18). From r19 a port register that lags by over 0.15 ns after
the tree moves its clock pin, or its clock gate's, to the nearest ungated
branch that arrives early enough. Routing took up to 0.2 ns more from the
tree's estimate (r23), so early port registers are now delayed to within
0.05 ns of the mean.

Reset tree
==========

Holding test_mode free in the layout steps timed the reset ports' bypass
into the 27,820-pin reset tree at the functional period, and repair chased
it (r15, -1.93 ns after the tree). test_mode is now held low there, as in
both sign-off modes' bounds. The core reset's release then missed recovery
(r16, -1.82 ns). Its path ran through 55 to 69 cells: repair had strung the
planned tree's upper nets into buffer chains, and 25 of them stood at the
edge of a decoder region, 600 um from their loads, where the legalizer had
pushed the buffers that repair added inside the region. The trees now take
four loads per buffer above the leaves (r17), and the decoder regions end
once placement is done (r23). Runs r22 to r25 also placed repeaters every
250 um on the upper nets; that step was not committed, and the committed
flow of sign-off run s03 builds the trees without it. There the release's
recovery slack is +1.852 ns at the slow corner.

.. code-block:: text

   r16  u_core_fabric_reset_sync.stage_2 -> g_dec[2]...low_q[1]/RESET_B
        recovery, data 9.2 ns through 55 buffers          slack -1.534
   r23  u_core_fabric_reset_sync.stage_2 -> u_merge...q[45]/RESET_B
        recovery after the tree, data 6.2 ns              slack +1.341
   s03  u_core_fabric_reset_sync.stage_2 -> u_queue...u_zero_bp.q[8]/RESET_B
        recovery, sign-off, slow corner                   slack +1.852

Clock-pin slew
==============

Leaves of the decoders' gated branches spanned 200 to 500 um behind
sg13g2_buf_2 and sg13g2_buf_4. A bound on the leaf span (100 um, first r14)
made 8,983 clock buffers in place of 6,364, 0.7 ns more latency and 1,126
tracks of overflow, and was dropped. Leaf drivers whose register pins see
more than 0.20 ns of slew at the slow corner after the tree now take the
next size up; the worst register clock pin came to 136.5 ps (r14) and
138.2 ps (r19) at the typical corner. In r24 the index table's clock pins
hung 1.0 to 1.1 mm from their branch, which gave 0.60 ns of slew at the slow
corner, over the SRAM's limit; an SRAM more than 300 um from its branch now
takes a buffer beside it (r25).

SRAM clock lead at the fast corner
==================================

Branches chosen for 0.4 ns of fast lead after the tree still came to 0.20
to 0.29 ns once routed (r17, r19), and preferring more fast lead sent the
index table to branches 1.9 mm away (r23). The specification (section 9)
now derives each SRAM's bound at each corner from the paths the lead serves:
the lead less the smaller of the worst read setup slack from the macro and
the worst hold slack at its inputs, plus 0.05 ns; a lead of 0.3 ns always
suffices. On r19 the fast corner passed with this bound (nearest pin: lead
0.277 ns, bound 0.248 ns, hold slack 0.079 ns).

Channels
========

The overflow sat over the lower reorder-buffer row, which stands on the
decoders: their records to the merge crossed the macros on TopMetal1 alone.
The two macros of each reorder row now stand a 200 um chimney apart, a
routing channel with a placement blockage, and the rows stand 20 um off the
notch, where nets run north along its edge. The chimney took the overflow
from 433 tracks (r12) to 298 at 100 um (r14), 120 at 200 um through the
lower row (r16) and 12, 45 and 7 through both rows (r18, r19, r23). What is
left sits along the notch edge between the two arms (41 tracks in r25, 56 in
s03). A strip of 50 um there (r26) cleared that edge and moved 41 tracks
into the segment store's channel, where the chimney's nets turn, and was not
kept. The router resolved the overflow in every run, with no violation.

Runs
====

The table below gives each run's change and result. WNS and hold are the
layout tool's at the final stage (slow and fast corners, extracted); the
port-register range is the lead (negative) or lag at the slow corner.

=====  ==============================================  ==========  =========  ========  ================  ===========
Run    Change                                          WNS (ns)    Hold (ns)  Overflow  Port registers    Clock slew
=====  ==============================================  ==========  =========  ========  ================  ===========
r12    layout of sign-off run s02                      +0.269      +0.078     433       -0.602 / +0.384   150.6 ps
r14    port delay cells, leaf sizing, chimney 100 um   +0.530      +0.080     298       -0.315 / +0.849   136.5 ps
r15    chains start and end outside clock gates        -0.965      +0.070     358       not read          not read
r16    test_mode held, chimney 200 um                  -1.824 cts  n/a        120       not read          not read
r17    reset trees with four loads above the leaves    +0.248      +0.080     116       -0.253 / +0.911   not read
r18    chimney through both reorder rows               +0.471      +0.080     12        -0.346 / +0.786   not read
r19    late port registers on earlier branches         +0.484      +0.081     45        -0.354 / +0.671   138.2 ps
r20    lag bound 0.15 ns, aim 0.1 ns early             -0.122      +0.080     63        not read          not read
r21    reset synchronizers on a branch 1.4 ns early    -0.256 cts  n/a        24        not read          not read
r22    repeaters on the reset tree's upper nets        -1.345 cts  n/a        56        not read          not read
r23    decoder regions end after placement             +0.486      +0.080     7         -0.427 / +0.192   135 ps
r24    nearest SRAM branch, lead bound 0.05 ns, strip  +0.567      +0.081     30        -0.123 / +0.326   not read
r25    a buffer beside far SRAM clock pins             +0.913      +0.080     41        -0.109 / +0.393   below 135 ps
r26    strip along the notch 50 um (not kept)          +0.790      +0.080     41        not read          not read
=====  ==============================================  ==========  =========  ========  ================  ===========

Runs marked cts stopped after the clock tree or global routing, once the
cause was read; r21 moved the reset synchronizers on their own and was
superseded by r22. Runs r22 to r25 carry the uncommitted repeaters on the
reset trees' upper nets; the layout of commit 2871a28 is that of sign-off run
s03, whose figures follow.
