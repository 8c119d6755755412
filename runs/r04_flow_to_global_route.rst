=================================
r04 Flow to Global Route, 10ce630
=================================

A clean run of the flow on commit 10ce630 (100,999 cells, four decoders) took
3 min 48 s on 8 threads from synthesis to global routing. Its outline, from the
placed cell area after scan (2.11 mm2 synthesized plus 0.42 mm2 of scan) and
1.883 mm2 of macros at 62 %, was a box of 3,629 x 2,419 um with a notch of
1,210 um; the L is 7.19 mm2.

The stage reports gave the following figures.

====================  ==========  ===========  ==============================
Stage                 WNS (ns)    TNS (ns)     Note
====================  ==========  ===========  ==============================
detailed placement    -0.79       -39.4        ideal clocks
clock tree            -0.006      -0.006       hold +0.051 ns, both corners
global route          -35.3       -16,750      26,660 tracks of overflow
====================  ==========  ===========  ==============================

Every region was under 60 % before the tree (decoder regions 59.3 to 59.4 %,
southwest corner 56.2 %, arms 44.9 to 51.1 %), and the placed utilization over
the L was 63.5 %.

The worst placed path ran from a decoder's record output to the merge's read
and write pointers (21 to 23 cells), and the worst after the tree from a
decoder's record-store pick to its tag-tree target (21 cells): both are logic
depth in the RTL. The overflow lies in a band where the decoder corner meets the
northwest arm, around the lower reorder-buffer row that reaches 72 um into the
corner, and along the AXI strip of the south edge, mostly on Metal2 and Metal3.
The timing at global route comes from detoured wires and is not read.

The landing check (scripts/check_flow.py), with the functional case analysis
and removal checks, read the same clock-tree layout as setup -0.868 ns
(decoder tgt_inc_q) and hold -0.842 ns (reset removal behind a decoder's clock
gate), and found 13,504 supply pins of the cells inserted by the tree stage on
no net. The difference from the stage report's -0.006 ns setup has not been
explained yet.
