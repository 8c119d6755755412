=====================================
f15: The Layout of Release 2.0
=====================================

Run f15 is ``make final`` from an empty build folder on commit b353b0a,
which holds the frozen RTL of release 2.0 (commit 238b6c1) and the flow of
runs f09 to f14, with eight threads. Sign-off run s07 builds the same
layout from a clean checkout of commit 43994d4, which differs from b353b0a
in the pending list alone.

1. Stages
=========

The following table gives each stage's figures. Setup is at the slow corner
and hold at the fast one, on the stage's scaled estimates or extraction.

==================  ==========  ========  ==========  =====================================
Stage               Setup (ns)  Hold      Wall time   Note
==================  ==========  ========  ==========  =====================================
synthesis           n/a         n/a       17 s        102,008 cells
placement           n/a         n/a       60 s        placed utilization 62.3 %
clock tree          +0.160      +0.097    157 s
global route        -0.248      -0.169    14 s        49 tracks over capacity (estimates)
detailed route      +0.325      +0.095    338 s       0 violations
last repair         +0.325      +0.095    32 s        0 violations, 0 antenna violations
final stage         +0.325      +0.095    44 s        slow hold +0.161, fast setup +2.323
==================  ==========  ========  ==========  =====================================

The landing check passed with the overflow listed (setup +0.324 ns, hold
+0.095 ns, no unrouted net, no illegal macro, no unconnected supply), and
the floorplan check passed with placed utilization 62.3 % listed in the
pending list (starting utilization of the synthesized netlist 58.7 %).

2. Sign-off Timing
==================

The sign-off command's slack, clocks and electrical checks on f15's final
layout gave the following lines at the two grades.

.. code-block:: text

   sacile_t2p_144
   PASS  electrical   19 of 19 items passed, 235 s
   PASS  slack        39 of 39 items passed, 237 s
   PASS  clocks       16 of 16 items passed, 532 s
   figures: period_ns=6.944 setup_slack_ns=0.32245 hold_slack_ns=0.09631

   sacile_t2p
   PASS  electrical   19 of 19 items passed, 241 s
   PASS  slack        39 of 39 items passed, 243 s
   PASS  clocks       16 of 16 items passed, 527 s
   figures: period_ns=7.8125 setup_slack_ns=1.1909 hold_slack_ns=0.09631

The flow's final stage read +0.325 ns and sign-off +0.322 ns, so the two
agree within 3 ps at 144 MHz.

3. Layout
=========

.. image:: ../doc/figures/sacile_t2p_routed.png

The floorplan is that of release 1.2 with the regions of the ``pclk``
half (312 cells, 33 % full, below the APB pins), the fetch unit (3,370
cells, west of the index table) and the merge's write grant. The last now
finds only 10 cells, because its query takes the owner registers, the
write-grant registers and the cells on the paths between them, and with
the grant terms loaded a cycle ahead few cells remain on those paths. The
region was left as it is, since no path of the merge is near failing.

4. Not Run or Open
==================

* Global routing leaves 49 tracks over capacity on 45 edges, about 21 of
  them in the strip along the notch and about 10 around the segment
  store's channel. The router cleared them with no violation.
* The placed utilization stays over the 62 % bound, listed with its cause.
