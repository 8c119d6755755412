=======================================
s07 to s11: Sign-off of Release 2.0
=======================================

Runs s07 to s11 are the whole sign-off of release 2.0's layout at both
grades, each from a clean checkout of its commit with a build folder of its
own. The first four stopped on faults of the layout's names, pins,
antennas and slew, each fixed at its cause before the next. Run s11
is the release.

1. Failed Runs
==============

The following table gives each run's commit, what stopped it and the fix.

=====  =========  ======================================================  ==================================================
Run    Commit     What failed                                             Fix
=====  =========  ======================================================  ==================================================
s07    43994d4    parasitics at every corner (753 tie nets without        each local tie's net named apart from its cell
                  parasitics), and every check that reads the final       (commit 5bfe44a)
                  netlist (``local_tie_56`` declared as net and cell)
s08    5bfe44a    rtl, structure, equiv and crossings: ten SRAM clock     every net that the layout steps create named
                  buffers and 86 far test-tree buffers shared their       apart from its cell, and a check of the final
                  names with their nets                                   DEF that refuses a shared name (commit 059d71a)
s09    059d71a    nothing at 144 MHz (SIGNOFF PASS, 29 passed), but its   every signal pin placed from release 1.2's pin
                  abstract differed from release 1.2's in 795 pin         table (commit c0d205f); s09 was stopped in its
                  places, so it was no drop-in                            128 MHz run
s10    c0d205f    antenna (an SRAM address net at a ratio of 238.5        a diode on every SRAM address pin, slew counted
                  against 200) and electrical (two pins at 0.691 and      in the routed repair rounds and a miss left
                  0.609 ns against 0.6 ns)                                after them sized up (commits 14586f6, 8bb3d44)
=====  =========  ======================================================  ==================================================

The fixes of s10 were tried on a copy of s10's routed layout before s11
started: the last repair stage put 153 diodes on the address pins and
resized one buffer, and sign-off's antenna, electrical and slack checks
then passed at 144 MHz (+0.223 ns setup, +0.092 ns hold).

2. Run s11
==========

Run s11 ran on a clean checkout of commit 8bb3d44 with a build folder of
its own: ``make cases`` and ``make flow route final`` on eight threads, then
``signoff run signoff/sacile_t2p_144.toml --record`` and ``signoff run
signoff/sacile_t2p.toml --record``, then ``make -k own-checks
check-selftest check-flow check-floorplan`` and ``make views``, the steps of
``make signoff``. The two sign-off runs were first started side by side and
the out-of-memory killer stopped both after about 25 minutes, so they ran
again one after the other on the same build. The flow gave the following
figures: final stage +0.227 ns setup at the slow corner and +0.092 ns hold
at the fast one, 0 router and 0 antenna violations, 92 tracks of global
route overflow, 153 SRAM address diodes and one buffer sized for slew.

The 144 MHz configuration gave the following lines.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  bench        16 of 16 items passed, 62 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  grid         7 of 7 items passed, 119 s
   PASS  antenna      1 of 1 items passed, 125 s
   PASS  crossings    5 of 5 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  macros       15 of 15 items passed, 365 s
   PASS  parasitics   3 of 3 items passed, 409 s
   PASS  electrical   19 of 19 items passed, 411 s
   PASS  corners      12 of 12 items passed, 421 s
   PASS  slack        39 of 39 items passed, 424 s
   PASS  coverage     3 of 3 items passed, 440 s
   PASS  gatesim      24 of 24 items passed, 615 s
   PASS  exceptions   3 of 3 items passed, 771 s
   PASS  clocks       16 of 16 items passed, 772 s
   PASS  sdc          21 of 21 items passed, 773 s
   PASS  constrained  19 of 19 items passed, 774 s
   PASS  power        4 of 4 items passed, 779 s
   PASS  mutants      2 of 2 items passed, 905 s
   PASS  ir           2 of 2 items passed, 978 s
   PASS  routing      6 of 6 items passed, 1152 s
   PASS  rtl          7 of 7 items passed, 1296 s
   PASS  lvs          12 of 12 items passed, 1359 s
   PASS  drc          3 of 3 items passed, 1435 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sacile_t2p_144: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: period_ns=6.944 setup_slack_ns=0.22327 hold_slack_ns=0.091645 power_mw=118.27

The 128 MHz configuration on the same build gave every check of the 144 MHz
run with the same verdicts and the following last lines.

.. code-block:: text

   SIGNOFF PASS sacile_t2p: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup +1.092 ns at the slow corner, hold +0.092 ns, power 105.2 mW (clock tree 30.9 mW)

The project's own checks on the final layout all passed: scan shift through
every chain, the four-state reset check, TopMetal2, clock slew and the clock
report at every corner and mode, the floorplan of the placed layout (placed
utilization 62.3 %, listed) and of the final one, the release shapes and
the landing check (92 tracks of overflow, listed). The check-selftest
target failed on one expected figure of the clock report's bad case
(-0.507 against the -0.512 ns that it looked for, after the flow took
sign-off's cell library), and its pattern was widened in commit 7f68017.

The hand-off views of both grades (views run v07, ``make views``) passed the
LEF check and the Liberty check at every corner and both grades (665 slacks
within 0.02 ns at each), and ``make views-compare`` against release 1.2's
views (v05) found the outline, pin shapes and pin order equal, with 1,819
antenna and obstruction figures listed.

3. Not Run
==========

* The kit's DRC with its extra rules (see run d04).
* A second whole build of the same commit, to show that the layout repeats;
  the flow's figures equal those of the repair trial on s10's layout.

4. Release Run
==============

``signoff run signoff/sacile_t2p_144.toml --release`` on the build of s11
gave the following last lines. A first release run stopped with two checks
in error while the disk was full, and was run again.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sacile_t2p_144: 30 passed; not applicable: frozen, rebuilt, levels, faults
