===========================
e02 ECO 1 on Release 1.1
===========================

ECO 1 changes the merge's write path (specification, section 4.4) on the
routed layout of release 1.1. Run e02 is ``make eco1`` on CPUs 0 to 7 with
the patch of commit 98d5a25, starting from ``build/flow/6_final.odb``, which
``make final`` rebuilt with the DEF of sign-off run s05 (MD5 equal). The
stage took under four minutes after the cone comparison.

1. Stage
========

The following table gives the stage's figures from its logs.

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
Cones that differ                      254 (18,763 alike in 4,096 patterns went
                                       to the miter, 19 undecided and copied)
Gates copied, layout nets used again   1,214 and 291
Gates of old cones removed             1,180, no register
Registers added                        0
New cells moved by legalization        98.3 um at most
Cells added by repair of new cells     541
Drivers resized by the repairs of t01  307 data drivers and 1 pclk buffer
Router, antenna and wiring faults      0, 0 and 0
Flow timing, final stage               setup +0.311 ns, hold +0.070 ns
=====================================  ==========================================

Equivalence checking (``make eco1-equiv``) proved the layout netlist equal to
the patched RTL, 94,581 points, with no difference.

2. Trials
=========

The stage was first built on a trial patch of 12 cones and one new register,
whose layout passed the frozen, equivalence, rtl, routing and timing checks
of sign-off with setup unchanged at +0.379 ns. The real patch then missed
setup in four ways, each fixed before the run above.

=====  ==================================================  ===================  ==========================================
Trial  Change                                              Setup, flow (ns)     Cause found
=====  ==================================================  ===================  ==========================================
a, b   copied cones, no repair                             -3.061               copied gates kept synthesis sizes, a
                                                                                nor2_1 drove 139 fF at 1.7 ns
c, d   repair of the new cells, other cells held           -0.073 to -0.022
e      repair only on nets that new cells touch            -0.150 (sign-off     the chain from a decoder's ``rec_valid``
                                                           -0.249)              through the chunk request's zero test of
                                                                                an 11-bit sum
f      zero test read from the count (patch of 98d5a25)    -2.215               copied gates started at the median of
                                                                                every cell on their nets, so an or4 on
                                                                                the owner select sat 1.6 mm away
g      inputs count their driver only, every filler out,   +0.311
       repairs of run t01
=====  ==================================================  ===================  ==========================================

The zero test of trial f replaced ``cnt_buf_next == 0`` by a test of the
count itself and the cycle's write and release, which is the same while a
release always has a record buffered (an assertion states it). In a
synthesis of the merge alone, the worst path into ``last_write`` went from
-0.858 to -0.287 ns against -0.296 ns for release 1.1.

3. Result
=========

Sign-off run s06 rebuilt the stage from a clean checkout of commit 6109cfc,
and its final DEF equals that of e02 (MD5 7f3dff03). Its sign-off of the
ECO's layout is recorded in s06_signoff.rst. The worst setup path of the
layout, +0.348 ns, runs from ``u_merge.own_dec[0]`` through 19 of the copied
gates into ``u_merge.last_write[1][1]`` (run t02): the ECO's logic is deeper
than release 1.1's path there, and no repair on the routed database shortens
a path of logic depth.

4. Not Checked
==============

* The stage's handling of removed registers, changed output ports and macro
  pins, and of a new clock gate, has not met a patch that needs it.
* The cones that the miter left undecided (19) were copied, not proved.
* A second patch on top of ECO 1 has not been tried.
