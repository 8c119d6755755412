=====================================================
Runs fr03 to fr05, n01, s25 and s26: Release 3.1
=====================================================

1. Cause
========

The register file's count of frames in flight, which gives STATUS.busy, had
an assertion that bounded it at four. Five frames can be in flight: one in
the start register, one in the marker reader, one in the dispatcher until its
walk starts, and two in the back end. A stream of small frames, each started
as soon as STATUS.start_ready read 1 while Tier-1 took about one descriptor
in fifty cycles, reached five, and every simulation with assertions on
stopped there. The count, STATUS.busy and the netlist were right. Release 3.1
(commit 3d904f9) allows five and states the five holders in the comment
above the count (design review, RL-04).

2. Frames Testbench
===================

Run five_in_flight of the frames testbench starts five frames of 12 to 36
packets in each of 20 rounds, each at the first STATUS read with
start_ready, with ``desc_ready`` high on 2 % of cycles. Run fr03 took the
frames testbench on release 3.0's RTL, run fr04 on release 3.1's, both at
7.8125 ns, and run fr05 on the final netlist of the clean checkout of
section 4 at 6.944 ns. The following table gives the new run.

=====  ===========  =====================================================  =======
Run    Design       five_in_flight                                         Time
=====  ===========  =====================================================  =======
fr03   3.0 RTL      FAIL, exit 1: the assertion fires in all 20 rounds     13.6 s
fr04   3.1 RTL      PASS, 5 frames known in flight in every round          13.2 s
fr05   3.1 netlist  PASS, 5 frames known in flight in every round          7.3 s
=====  ===========  =====================================================  =======

In fr03 the assertion first fails as below, about 11 core cycles before the
fifth FRAME_START write completes at the port, because the core takes the
write before its acknowledge crosses back. The bench's own verdict line
still reads BENCH PASS there, since the design's assertions are not part of
it, and the run fails on the simulator's exit status.

::

    ERROR: rtl/t2p_apb_core.sv:628: [ProcAssertFail] concurrent assertion failed
           Time: 7784658  Scope: sacile_t2p_frames_tb.dut.u_apb_regs.u_core.a_flight_count

The other five runs pass in fr03, fr04 and fr05 with the figures of runs
fr02 and s21. Tier-1 was stopped with one or two descriptors of the first
frame left, so that the fifth start came in time, in 1 of 20 rounds on the
RTL and 2 of 20 on the netlist. No sixth FRAME_START is tried while five are in flight.

3. Netlist
==========

Run n01 synthesized release 3.1's RTL on eight threads in a build folder of
its own. Its netlist and synthesis hints equal release 3.0's byte for byte
(netlist MD5 4900e665aa947ecf7f668052c1b79227). The equivalence checker then
proved release 3.1's RTL equal to release 3.0's synthesized netlist and that
netlist equal to release 3.0's final layout netlist, with scan_en and
test_mode at 0.

::

    equiv: verdict      EQUIVALENT      (RTL against synthesized, 7093 points compared)
    equiv: verdict      EQUIVALENT      (synthesized against layout, 95529 points compared)
    equiv: 2055 spare cells taken off the layout netlist, 0 used ones kept

4. Build and Sign-off
=====================

A clean checkout of commit 3d904f9 with an empty build folder ran
``make final`` on eight threads in 11 minutes 48 seconds. Its GDS, final DEF,
final database, SPEF, final netlist and synthesized netlist equal release
3.0's working build byte for byte (GDS MD5
5b2665400d220ddd510d3d38bbae568c). A first sign-off run on it was stopped
after its bench check failed, because ``make cases`` had not been run in the
checkout. Run s25 then judged it at 128 MHz and run s26 ran ``--release`` at
144 MHz, with the lock beside the checkout.

::

    s25  SIGNOFF PASS sacile_t2p: 30 passed; not applicable: frozen, rebuilt, levels, faults
         setup +1.104 ns, hold +0.089 ns, 72.13 mW (clock 19.68 mW), 98,871 synthesized cells
         PASS  lock         3 of 3 items passed
         PASS  record       20 of 20 items passed
    s26  SIGNOFF PASS sacile_t2p_144: 30 passed; not applicable: frozen, rebuilt, levels, faults
         setup +0.236 ns, hold +0.089 ns, 81.08 mW (clock 22.13 mW), 98,871 synthesized cells
         PASS  lock         3 of 3 items passed
         PASS  record       20 of 20 items passed

Every layout and timing figure of both runs equals that of release 3.0's
runs s23 and s21 at the same grade: the worst setup path (index table bank
1 A_DOUT[27] to capture_q[91]), hold at the fast corner, port-register skew
of 0.151 ns, clock-pin slew of 114.96 ps, worst data-net slew of 0.457 ns,
static drop of 0.053 % (s25) and 0.060 % (s26) and no router, antenna, DRC
or LVS fault.
The locked testbench reads both latencies (4 and 5 cycles), 6.98 busy cycles
per record and 563.9 records per 1,000 cycles in both runs. Mutants were
caught at 90 % over all modules and 85 % in control logic, with the
survivors of s23. Line and branch coverage read 99.0 % and 98.4 % in s25,
with the decoder mask and frames testbenches, and 98.8 % and 97.9 % in s26,
whose release run counts the locked testbench alone. ``make test`` passed on
the working tree of commit 3d904f9. ``.ci/run`` passed on a clean clone of
commit f4874c5, the first commit after it, with an empty home folder in 61
minutes, and the flow of that run at 144 MHz gave the same GDS MD5.

5. Not Run
==========

The own checks on the final layout and the hand-off views were not run
again. Their inputs (final netlist, DEF, SPEF and GDS) equal those of
release 3.0 byte for byte, so the results of layout run l03 and views run
v10 stand for release 3.1. The kit's DRC with its extra rules did not run
beside these sign-off runs, because the two together need more memory than
the machine has.
