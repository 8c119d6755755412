=====================================================
Runs s19 to s24: Sign-off of Release 3.0
=====================================================

1. Builds
=========

Run s19 judged layout l02 at 144 MHz on the working build and failed two
checks, which layout l03 mended (runs/l01_l03_release_3_0_layout.rst). A run
at 128 MHz queued behind it was not started. Runs s21 and s22 judged layout
l03 (commit ced3aff) on the working build, s21 at 144 MHz with ``--record``.

A clean checkout of commit 8f41ed0 with an empty build folder then ran
``make final`` on eight threads. Its GDS, DEF, SPEF, final netlist and
synthesized netlist equal the working build's byte for byte (GDS MD5
5b2665400d220ddd510d3d38bbae568c). Run s23 judged it at 128 MHz with
``--record`` and run s24 ran ``--release`` at 144 MHz. The lock folder is
found beside the checkout's parent, and none stood beside the clean
checkout when s23 ran, so its lock check was not applicable. A lock-only run
on the same checkout, with the lock in reach, passed, and s24 ran with it.

2. Verdicts
===========

The following lines are the verdicts and the main figures.

::

    s19  SIGNOFF FAIL sacile_t2p_144: 27 passed; failed: crossings, electrical
    s21  SIGNOFF PASS sacile_t2p_144: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
         setup +0.236 ns, hold +0.089 ns, 81.08 mW (clock 22.13 mW), 98,871 synthesized cells
    s22  SIGNOFF FAIL sacile_t2p: 29 passed; failed: record
         fail excepted_endpoints: 60288, recorded as 60246 (within 0.02)
         fail wire_length_um: 1.0369e+07, recorded as 1.0704e+07 (within 2.14e+05)
    s23  SIGNOFF PASS sacile_t2p: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
         setup +1.104 ns, hold +0.089 ns, 72.13 mW (clock 19.68 mW)
         PASS  lock         3 of 3 items passed       (lock-only run on the same checkout)
    s24  SIGNOFF PASS sacile_t2p_144: 30 passed; not applicable: frozen, rebuilt, levels, faults
         PASS  lock         3 of 3 items passed
         PASS  record       20 of 20 items passed

Run s22's record rows of the 128 MHz level were still release 2.1's, because
release 2.2's build recorded both levels of its ECO configurations and s21
wrote the 144 MHz rows alone. s23 wrote the 128 MHz rows.

The figures of s22 and s23 are equal, and so are s21's and the 144 MHz
figures of s24 (the record comparison). The following items come from s21
and s23.

=============================  ==================================  ==================================
Item                           144 MHz (s21)                       128 MHz (s23)
=============================  ==================================  ==================================
worst setup path               index table bank 1 A_DOUT[27] to    same path
                               capture_q[91]
recovery, slow corner          +1.663 ns (fabric reset to          +2.532 ns
                               u_axi_read.rem_len_q[1])
port-register skew, core_clk   0.151 ns of 0.5, 268 registers      same
clock-pin slew, typical        114.96 ps of 150                    same
worst data-net slew            0.457 ns of 0.6 (rebuffer75629/A)   same layout
static drop, VDD and VSS       0.060 % and 0.054 %                 0.053 % and 0.048 %
coverage, lines and branches   99.0 % and 98.2 %                   99.0 % and 98.4 %
mutants, all and control       27 of 30, 17 of 20                  27 of 30, 17 of 20
=============================  ==================================  ==================================

The survivors of the mutant draw are mutants 6, 29, 30, 107, 108 and 109,
those of release 2.1's draw (design review, section 6).

3. Own Checks and Views
=======================

On the working build, ``make own-checks check-selftest check-flow``,
``make mask-gate-test frames-gate-test GATE_NETLIST=build/flow/6_final.v``
and ``make views`` with ``make views-compare`` against release 2.2's views
(rebuilt from commit 0bb5fd7) printed the following, among others.

::

    scan shift: PASS
    xcheck: PASS                     (RTL, synthesized and final netlists)
    TopMetal2 check: PASS
    clock slew, clock report: PASS   (every corner and mode)
    release shapes: PASS
    floorplan check: PASS            (137 spare groups, 0 used)
    reset clear check: PASS          (slow, typical and fast)
    flow check: PASS                 (PENDING flow-overflow: 106 tracks)
    check-selftest: every check refused its bad case and accepted its good one
    mask runs: 0 failed; frames runs: 0 failed   (final netlist at 6.944 ns)
    lef check: PASS; liberty check: PASS at every corner and grade (views run v10)
    views compare: PASS, outline, pin shapes and pin order equal; 360 pins,
                   358 in the order file, antenna and obstruction differences: 1641

Not run on release 3.0: the kit's DRC with its extra rules, density and
offgrid tables (pending row drc-extra), ``scripts/reset_bound.tcl`` and the
power breakdown.
