====
Runs
====

The table below lists every run that decided something; each has a record
beside this file. Figures are at the slow corner with 5 % OCV and 0.23 ns of
setup uncertainty.

=====  =========  ==============  =========  ==========  ======  ===========  =====  ===========
Run    Commit     Stage reached   WNS (ns)   TNS (ns)    Hold    Overflow     DRC    Cells
=====  =========  ==============  =========  ==========  ======  ===========  =====  ===========
r01    ea53f25    synthesis       n/a        n/a         n/a     n/a          n/a    270,369
r02    ea53f25    placement       -8.34      -6,720      -0.68   not run      n/a    270,369
r03    eccfa5d    synthesis       -0.65 est  n/a         n/a     n/a          n/a    122,763
r04    10ce630    global route    -0.006     -0.006      +0.051  26,660       n/a    100,999
r05    9408ae1    detailed route  +0.002     0           +0.002  446          0      101,012
=====  =========  ==============  =========  ==========  ======  ===========  =====  ===========

The r04 WNS and hold are the clock-tree stage's; at placement the WNS was
-0.79 ns, and the global-route timing is not read because of the overflow. The
r05 figures are the route stage's, on extracted parasitics after the router's
repair; its overflow is that of global routing, which the router resolved.
