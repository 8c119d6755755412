=====================================================
Runs s15 to s18: Sign-off of Release 2.2
=====================================================

1. Build
========

A clean checkout of commit 604de4f, with a build folder of its own, ran
``make build/flow/6_final.gds`` and then ``make eco2-signoff
SIGNOFF_ARGS=--record``. The first rebuilt release 2.1 from synthesis in
about 20 minutes, and its GDS, DEF and netlist equal run s14's byte for byte
(GDS MD5 92d103fd9cb410bd8618f80478228851). The second ran the ECO stage on
that layout, whose GDS (MD5 05da8e361fc59f5f8eb2e7ba5cb48042) equals the
ECO's GDS of the working build, then both ECO configurations, the own
checks, the ECO's path report, the GDS comparison, the mask testbench on
both netlists, and the views of both grades with their comparison against
release 2.1's. ``--record`` wrote the rows of both levels into
runs/signoff.csv, which the later release run compares.

An earlier start of the same steps on commit 00cfdb8 was stopped after its
144 MHz run, which failed the equiv check at ``u_dispatcher.offer_q[3]``
alone while the rtl check passed. The edited synthesized netlist had kept
``u_dispatcher._3879_/B1`` on decoder 1's unmasked request, where the
layout's repairs feed that pin through an inverter of the edited net
(design review, ER-02). The fix in ``scripts/eco_netlist.py`` and the
register names of the used spare flops came before commit 604de4f.

2. Verdicts
===========

The following lines are the verdicts and figure lines of both runs and of
the release run on the same build.

::

    SIGNOFF PASS sacile_t2p_eco2_144: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sacile_t2p_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  record       20 of 20 items passed        (release run)
    SIGNOFF PASS sacile_t2p_eco2_144: 31 passed; not applicable: rebuilt, levels, faults

The own checks of ``make eco2-signoff`` printed the following, among
others.

::

    scan shift: PASS
    xcheck: PASS                     (patched RTL, its synthesis, the ECO's layout netlist)
    TopMetal2 check: PASS
    clock slew, clock report: PASS   (every corner and mode)
    release shapes: PASS
    floorplan check: PASS            (18 spare groups used, 119 unused)
    gds compare: PASS                (changed layers: Metal1 to Metal5, Via1 to Via4)
    eco2 runs: 0 failed              (mask testbench on the RTL and on both netlists)
    lef check: PASS; liberty check: PASS at every corner and grade (views run v09)
    views compare: PASS, outline, pin shapes and pin order equal; 360 pins,
                   358 in the order file, antenna and obstruction differences: 0

The views comparison failed at first because release 2.1's views had not
been built in that folder (``make eco2-signoff`` runs after release 2.1's
part of ``make signoff``); ``make views`` on release 2.1's layout and ``make
eco2-views-compare`` then passed on the same build.

3. Figures
==========

The following table gives the main figures of both runs beside run s14's
on release 2.1.

=====================================  ================  ================  ================  ================
Figure                                 s15 (144 MHz)     s14 (144 MHz)     s16 (128 MHz)     s14 (128 MHz)
=====================================  ================  ================  ================  ================
setup slack, slow corner               +0.185 ns         +0.184 ns         +1.053 ns         +1.053 ns
hold slack, fast corner                +0.073 ns         +0.073 ns         +0.073 ns         +0.073 ns
port-register skew                     0.238 ns          0.236 ns          0.238 ns          0.236 ns
power on the workload                  81.006 mW         80.999 mW         72.069 mW         72.063 mW
clock tree power                       21.73 mW          21.72 mW          19.33 mW          19.32 mW
static IR drop                         0.061 %           0.061 %           0.054 %           0.054 %
synthesized cells (files.synth)        98,316            98,270            98,316            98,270
line and branch coverage               99.0 %, 98.1 %    99.0 %, 98.1 %    99.0 %, 98.2 %    99.0 %, 98.2 %
mutants caught, all and control        90 %, 85 %        90 %, 85 %        90 %, 85 %        90 %, 85 %
cells added, removed, resized, moved   0, 0, 0, 0        n/a               0, 0, 0, 0        n/a
nets routed again                      85                n/a               85                n/a
=====================================  ================  ================  ================  ================

The synthesized netlist of runs s15 and s16 is release 2.1's with the ECO's
edits (``make eco2-synth``): its 46 more cells are the 39 used spare cells and
the inverters that carry inverted layout nets. The worst data-net slew, 0.583
ns against the limit of 0.6 ns at the slow corner, stands at
``spare_026_mux2/A0``, decoder 2's request net, which the ECO lengthened to
the mux2 of group 026; release 2.1's worst was 0.462 ns. The ECO's own report
(``make eco2-report``) reads 0.322 ns at most on the new nets, 3.379 ns of
setup slack on the mask's paths and 0.993 ns on the paths from
``prec_ready`` through the cut at 144 MHz, 4.247 and 1.861 ns at 128 MHz,
and 0.159 ns of hold slack at the fast corner.

4. Release 2.1 on the Same Build
================================

After the release run, release 2.1's two configurations ran on the same
clean build, whose layout of release 2.1 equals run s14's byte for byte
(runs s17 and s18, 144 and 128 MHz).

::

    SIGNOFF PASS sacile_t2p_144: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sacile_t2p: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run s17 read setup +0.184 ns, hold +0.073 ns and 80.999 mW, as run s14, and
its record check passed with 20 of 20 figures equal to runs/signoff.csv.
