====================================
c01: Cell Library and Extraction
====================================

Run t01 found that the flow's copy of the kit and sign-off read the same
layout 0.117 ns apart (+0.262 and +0.379 ns). Run c01 finds the two causes
and times the final layout of release 1.2 (``build/s06/eco1/6_final``) at
6.944 ns with the flow's final stage before and after the change. The
sign-off figures come from ``signoff run --only slack`` of the same layout
at 6.944 ns (run t03), which was read and not run again.

1. Causes
=========

Sign-off's slack step writes one script a mode and corner
(``timing/func/CORNER/sta.tcl``). Its library list names the open flow's
platform Liberty of the standard cells
(``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_*.lib``, revision
0.1.3) and the project's kit copy of the three SRAM views. The flow's kit
copy took the cells from the kit's ``libs.ref`` (revision 0.1.4). The two
revisions have the same delay tables within 0.7 % and the same limits, but
0.1.4 gives about 200 input pins a capacitance range (for example 2.61 to
3.02 fF on a pin of 2.83 fF), whose upper end the timer takes for late
paths and whose lower end for early ones.

Sign-off extracts in its own session with OpenRCX, the kit's rules
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, equal to the
platform's ``rcx_patterns.rules``) and the technology LEF's via resistance
(Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm), which the flow
already sets. It writes one SPEF and reads it with ``*C_UNIT`` 1.12, 1.0
and 0.88 for the slow, typical and fast corners, resistance unchanged. The
flow's final stage extracted with the layout tool's current engine, which
read 2.9 % more wire capacitance than sign-off's SPEF (1,489 against
1,448 pF over 130,906 nets), and read its SPEF at 1.0 at both corners.

2. Change
=========

* ``scripts/setup_kit.py`` copies the cells' Liberty from the platform
  folder, so synthesis, every layout stage, the clock checks and the
  landing check read sign-off's library.
* ``tools/pnr_options.tcl`` selects the layout tool's extraction engine of
  release e6c046fa, which read 1,451 pF (0.26 % over sign-off's, nets
  within 0.87 to 1.23 times). The repairs on the routed layout use it too.
* ``flow/final.tcl`` writes ``6_final_slow.spef`` and ``6_final_fast.spef``
  at sign-off's scales and reads each for its own corner, and prints the
  worst setup and hold slack of each corner.

With sign-off's own SPEF files and library, the layout tool's timer read
every figure of the table below within 2.4 ps of sign-off's, so the timer
adds nothing to the difference.

3. Results
==========

The following table gives the worst slack of the functional mode at
6.944 ns. "Before" is the committed final stage and kit of release 1.2's
flow, "after" the changed ones, both on the same database.

=========================  =========  =========  =========  ==============
Figure                     Sign-off   Before     After      After minus
                           (t03)                            sign-off
=========================  =========  =========  =========  ==============
setup, slow corner         -0.520     -0.558     -0.530     -10 ps
hold, slow corner          +0.173     +0.150     +0.184     +11 ps
setup, fast corner         +2.278     +2.170     +2.280     +2 ps
hold, fast corner          +0.078     +0.070     +0.077     -1 ps
=========================  =========  =========  =========  ==============

The landing check (``scripts/check_flow.py``, one OpenROAD session a corner
on the final stage's corner copies) read the same four figures: -0.530,
+0.184, +2.278 and +0.077 ns. The worst setup path is sign-off's,
``u_merge.own_dec[0]`` to ``u_merge.last_write[1][1]``. The final stage
took 39 s on eight threads.

Two intermediate steps were timed on the same layout. The platform library
with the current engine and scaled copies read -0.589 ns of setup at the
slow corner, 69 ps under sign-off. The platform library with the chosen
engine's SPEF at the nominal scale read -0.235 ns of setup at the slow
corner and +0.089 ns of hold at the fast one, so the slow corner's
capacitance scale alone costs this path 0.30 ns.

4. Not Checked
==============

* The repairs on the routed layout still extract at the nominal scale for
  both corners; only the final stage and the landing check read the
  corner copies. The routed repair's setup margin of 0.45 ns stands for
  the 0.30 ns that the scale cost the worst path here.
* The placement and global-route estimates use the platform's layer values
  at every corner and were not compared with sign-off.
* The shift mode and the typical corner were not timed in this run.
