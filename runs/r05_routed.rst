==============================
r05 Congestion Cleared, Routed
==============================

Run r04 overflowed global routing by 26,660 tracks. The congestion map showed a
band where the decoder corner meets the northwest arm, one along the south AXI
strip and one across the lower reorder-buffer row, which hung 72 um into the
corner. The cause was the decoder placement regions: they act as fences, so
every clock, reset and scan_en tree buffer serving a decoder was placed
outside its region (none stood inside in r04), and thousands of fanout-8 nets
ran back across the region edges, 1,114 of them across one horizontal line.

The fixes went into one run. Tree and repair buffers join the region of the
decoder they serve before each legalization. The outline is the plan's sum on
the placed cell area after scan (2.54 mm2 at synthesis, 2.70 mm2 placed) plus
1.883 mm2 of macros at 62 %, which gives a square side of 1,239.84 um, so the
reorder buffer fits inside its arm. Macro channels are sized from the Metal3
and Metal5 tracks (segment store 204 um, reorder buffer 170 um), Metal2 and
Metal3 keep 0.5 and 0.3 of their capacity, and the route stage repairs timing
on extracted parasitics.

The flow on commit 9408ae1 gave the following figures (slow corner for setup,
both corners for hold; the route stage's figures are on extracted parasitics).

====================  ==========  ==========  ===========  ========
Stage                 Setup (ns)  Hold (ns)   Overflow     Time (s)
====================  ==========  ==========  ===========  ========
detailed placement    -0.918      -0.682      n/a          11
clock tree            -1.432      +0.095      n/a          32
global route          -2.166      -0.645      446 tracks   15
detailed route        +0.002      +0.002      n/a          102
====================  ==========  ==========  ===========  ========

The router left 0 violations and the antenna check 0; the floorplan check
passes with 60.7 % placed over the L. The picture is doc/figures. Metal fill,
GDS and a whole sign-off run were not run. A commit of the merge's owner
hand-over (6533356) had routed at -2.42 ns in u_merge after the repair and was
returned to its earlier text before this run.
