===================================
s03 and s04 Whole Sign-off Runs
===================================

Each run is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of its
commit: the kit copy, synthesis and the layout to GDS on eight threads, every
check of the sign-off command on the final DEF and GDS with the extra DRC
rules left out, then the project's own checks and the hand-off views. The
flow repeats exactly, so both commits build the same layout; commit 7e909ca
changes only the pending list, the documents and two unused settings.

s03 on commit 2871a28
=====================

The verdict was SIGNOFF FAIL with 28 checks passed. The clocks check passed
all its items and failed only on its pending row, under which nothing failed
any longer.

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 838 s
           fail pending/*: nothing fails under the pending row sacile_t2p:clocks: remove the row
   port_skew/func/slow_1p08V_125C/core_clk pass 0.13762 ns (at most 0.5), u_queue.s_we[1] at 2.22, mean 2.082
   slew/func/typ_1p20V_25C pass 61.849 ps (at most 150); 0 of 29358 pins over
   recovery/func/slow_1p08V_125C 1.8518 ns, u_core_fabric_reset_sync.stage_2/Q to ...u_zero_bp.q[8]/RESET_B
   removal/func/fast_1p32V_m40C 0.13242 ns, u_core_reset_sync.stage_2/Q to u_drain.u_skid.q[20]/RESET_B
   hold/func/fast_1p32V_m40C 0.072081 ns, u_marker_reader.idx_wdata_q[40]/Q to u_index_table.u_bank_0/A_DIN[40]

The own clock report passed at every corner on this layout with the bound
of the specification's section 9; its smallest margin is at the fast corner,
a lead of 0.239 ns against a bound of 0.227 ns. The landing check read setup
+0.383 ns and hold +0.062 ns (fast corner) and listed the 56 tracks of
global-route overflow as pending. The views' Liberty check missed at the APB
inputs (views run v03).

s04 on commit 7e909ca
=====================

The pending rows of the clocks check and the clock report were taken off,
and the views' miss was listed. The first sign-off step of this run was
stopped by the machine's out-of-memory killer after 1,095 s, while other
jobs ran beside it; it was run again by the same ``make signoff`` on the
layout that the clean checkout had built, alone but for the extra-rule DRC.
The verdict was SIGNOFF PASS.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 588 s
   PASS  clocks       16 of 16 items passed, 948 s
   PASS  routing      6 of 6 items passed, 1366 s
   PASS  lvs          12 of 12 items passed, 1685 s
   PASS  drc          3 of 3 items passed, 1800 s
   PASS  rtl          7 of 7 items passed, 2014 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS sacile_t2p: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv holds s04's record. The table below gives the main figures
of both runs, which are equal, as the same layout gives.

==============================  ============  ============
Figure                          s03           s04
==============================  ============  ============
verdict                         FAIL (row)    PASS
setup slack, slow               +0.570 ns     +0.570 ns
hold slack                      +0.072 ns     +0.072 ns
port-register skew, core_clk    0.138 ns      0.138 ns
clock-pin slew, typical         61.8 ps       61.8 ps
power                           103.2 mW      103.2 mW
static IR drop                  0.063 %       0.063 %
line and branch coverage        98.8 / 97.8   98.8 / 97.8
mutants, all and control        86.7 / 85.0   86.7 / 85.0
==============================  ============  ============

Not done or not judged in these runs: the kit's extra DRC rules and metal
density (recorded separately), a full proof of 8 of 92,023 equivalence
compare points in the merge's free counts, which rest on 20,000 random
cycles, and glitch power, which the activity without cell delays leaves out.

Release run on commit 7e909ca
=============================

The release run is ``signoff run signoff/sacile_t2p.toml --release`` on the
build that s04 made, with its own output folder. It judges every check again
with the release bars and compares the figures with runs/signoff.csv.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1831 s
   PASS  rtl          7 of 7 items passed, 2078 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sacile_t2p: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks of s04 passed but for the views' Liberty check, which missed
its tolerance at the APB inputs at every corner (views run v03; listed as
pending). The extra-rule DRC on the release GDS is run d01.
