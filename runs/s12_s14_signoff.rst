=====================================================
Runs s12 to s14: Sign-off of Release 2.1
=====================================================

1. Run s12: Sign-off of Commit 1509413's Layout
================================================

Run s12 ran the sign-off command at 144 MHz on a clean checkout of commit
1509413 (build of the same layout as run i21d, whose GDS it repeats to the
byte). It was stopped after the IR-drop check, once two failures had shown,
so its DRC, LVS and routing checks did not finish. Every other check passed,
among them slack (+0.049 ns setup, +0.092 ns hold), electrical, power,
gatesim, bench, coverage and equivalence, and the project's own checks
passed on the same layout.

::

    ERROR rtl          0 of 1 items passed, 202 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    FAIL  mutants      1 of 2 items passed, 677 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: the design has a loop or a cell that
                  the prover cannot model

Both come from one RTL change. The merge's 16 chunk links were written as
one array from 16 processes, each on its chunk's gated clock, and the RTL
reader of the rtl check and of the mutant prover collected them into one
memory with 16 write clocks, which it cannot map. The survivors were
therefore neither proved equivalent nor set aside, among them the reset term
of the clock-gate wrapper (mutant 94), which changes no register that has an
asynchronous reset, and the index table's idle enable (mutant 16). Each link
is now a register of its own generate block (commit ca7816f), the RTL
reader finds no memory of several clocks, and the gating proof pairs the
renamed links with release 2.0's by a name table
(tests/cases/gating/register_names.txt); it passed on the changed RTL.

2. Layouts Before Run s14
=========================

Commit ca7816f changes the netlist, so the layout was built anew, and
sign-off's slack and electrical checks were run on each final layout before
the whole run. Setup and hold passed on every one of them. The electrical
check failed on slew at the slow corner, on wires that the flow's own
extraction held under the 0.6 ns limit or that the routed repair could not
mend, and each step below changed only the last repair (flow/eco.tcl),
rerun from the same routed layout. The following table gives the steps.

=========  ==========================================  ========================================
Commit     Last repair                                 Result
=========  ==========================================  ========================================
ca7816f    resizes or splits wires over 0.6 ns          sign-off: 3 pins over, worst 0.729 ns on
                                                       600 um of Metal4 behind a buf_1
06f5ea0    acts on wires over 0.45 ns                   stopped: a driver's output pin taken as
                                                       a load to split
c219692    splits at load pins only                     sign-off: 8 pins over, worst 0.819 ns
                                                       behind a flip-flop loaded by a buf_8
                                                       split halfway
60c2eac    a split away from macros takes a buf_4       flow: 0.98 ns at an SRAM data pin on the
           an eighth of the way from the driver         far edge of its macro, not taken as a
                                                       crossing
c777a7f    driver and load found by their pins          flow: 0.80 ns, a gap taken halfway
                                                       across the free rows, 1.8 mm away
f84acf0    a gap at most 20 um off the macro            flow: 0.80 ns, the gap taken in the
                                                       20 um strip at the notch, 2 mm around
2447d58    the notch's placement blockage bounds       flow: the same, because the channel
           the gaps                                     between the reorder macros is a
                                                       placement blockage too
5426f95    only macros and the notch's routing          run s13 (section 3): 3 pins over, worst
           keep-out bound the gaps                      0.729 ns on the test_mode net
416b705    lifts the case analysis on test_mode         sign-off: 1 pin over, 0.711 ns behind a
           while it looks for misses                    buf_4 of the scan-enable tree, held
                                                       against repair
3c3e740    may size up a test tree's buffer             flow: no miss; run s14 (section 4)
=========  ==========================================  ========================================

The wires in question run from the reorder buffer's channel across its
lower macro row, which no signal layer crosses, so the router takes them
round through the channel between the row's two macros, or through the
strip at the notch, and in three cases to an index-table address pin. The
final repair puts a buf_8 at each end of the channel beside the crossed
macro, no more than 20 um off its edge, and any other split a buf_4 an
eighth of the way from its driver.

3. Run s13: Sign-off of Commit 5426f95's Layout
================================================

Run s13 ran the sign-off command at 144 MHz on commit 5426f95's layout. It
passed every check up to the IR-drop check, mutants (27 of 30 and 17 of 20)
and power among them, but electrical failed, and it was stopped before its
DRC, LVS and routing checks to rebuild the layout:

::

    FAIL  electrical   17 of 19 items passed, 376 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst load_slew128263/A 0.7286 ns
                 (at most 0.6), load_slew128262/X 0.7268 ns (at most 0.6)

That net is a chain of buf_1 that design repair put on ``test_mode`` across
the die. The layout steps hold ``test_mode`` at 0 by case analysis, so no
repair saw its slew, while sign-off judges every net. The flow's and
sign-off's parasitics of the net agree (95 fF and 476 ohm against 93 fF and
475 ohm), so the miss is the constant alone. The last repair now lifts the
case analysis on ``test_mode`` while it looks for misses (commit 416b705),
and may size up a test tree's buffer (commit 3c3e740), after sign-off read
0.711 ns on the scan-enable tree's wire behind a buf_4 on the next layout.


4. Run s14: Sign-off of Release 2.1
===================================

Run s14 judged commit 3c3e740's layout. Its build holds the stages up to
detailed routing from commit 06f5ea0 (the same scripts for those stages) and
the last repair, final stage and GDS of commit 3c3e740, each made by ``make``
in that build folder at eight threads. The steps of ``make signoff`` then ran
one by one: the sign-off command at 144 MHz with ``--record``, the own
checks, the views of both grades and their comparison with release 2.0's
(views run v08), and the sign-off command at 128 MHz with ``--record``.

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals
    SIGNOFF PASS sacile_t2p_144: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run at 128 MHz (``signoff/sacile_t2p.toml``) gave SIGNOFF PASS with 29
checks passed on the same build, its first attempt having been stopped by
the machine's memory while another run shared it. The following table gives
the main figures at 144 MHz beside release 2.0's.

=====================================  ==================  ==================
Figure                                 Release 2.1 (s14)   Release 2.0 (s11)
=====================================  ==================  ==================
setup / hold, slow and fast corners    +0.184 / +0.073 ns  +0.223 / +0.092 ns
power on the workload                  81.0 mW             118.3 mW
clock / sequential / macro power       21.7 / 36.8 / 13.8  34.7 / 61.4 / 13.8
synthesized cells                      98,270              101,995
final cell area                        2.925 mm2           2.945 mm2
placed utilization over the L          61.7 %              62.3 %
global-route overflow                  105 tracks          92 tracks
clock-pin slew, typical corner         113.3 ps            55.1 ps
port-register skew                     0.236 ns            0.101 ns
static IR drop                         0.061 %             0.068 %
coverage, lines and branches           99.0 % / 98.1 %     98.9 % / 98.0 %
mutants, all and control               90 % / 85 %         90 % / 90 %
=====================================  ==================  ==================

Every own check passed on the same layout: scan shift through the 16 chains
with the 137 spare flops in, the four-state reset check, TopMetal2, clock
slew and the clock report at every corner and mode, the floorplan check on
the placed and the final layout, release shapes and the landing check. Views
run v08 built the LEF and Liberty views of both grades, whose checks passed
at every corner, and ``make views-compare`` against release 2.0's views
found the outline, pin shapes and pin order equal (360 pins) and 1,748
antenna and obstruction figures changed.

A clean checkout of commit 3c3e740 with an empty build folder then rebuilt
the layout from synthesis with ``make final`` at eight threads. Its final
GDS, DEF, netlist and slow and fast extractions equal run s14's byte for
byte (GDS MD5 92d103fd9cb410bd8618f80478228851), so run s14's verdicts
stand for a clean build of that commit.

At 128 MHz the same layout reads +1.053 ns of setup, +0.073 ns of hold,
72.1 mW on the workload with 19.3 mW in the clock tree (release 2.0: 105.2
and 30.9 mW), and 0.054 % of static IR drop.

The release run of the sign-off command on the same build (``signoff run
signoff/sacile_t2p_144.toml --release``, in an output folder of its own)
gave SIGNOFF PASS with 30 checks passed, its record equal to
runs/signoff.csv:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sacile_t2p_144: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's DRC with its extra rules did not run to its end on this GDS: it
takes about 217 minutes on one core (run d03). Run d05 on release 2.0's GDS
was stopped after 150 minutes in the extra rules, and run d06 on the GDS of
commit 5426f95's layout was stopped at its start, when that layout was
replaced and the rest of the session could no longer hold the run.
