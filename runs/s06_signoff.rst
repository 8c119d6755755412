========================================
s06: Sign-off of Release 1.2 (6109cfc)
========================================

Run s06 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 6109cfc, with ``build/`` linked to an empty folder. It rebuilt the kit
copy, synthesis and the whole layout of release 1.1, ran ECO 1 on that
layout (run e02), signed off both layouts with their own checks and built the
views of the ECO's layout (views run v05). It took 117 minutes. The final DEF
of release 1.1 equals that of s05, and the final DEF of ECO 1 equals that of
e02.

.. image:: ../doc/figures/sacile_t2p_routed.png
   :width: 480

The picture is the final layout of ECO 1 in this run (``make eco1-picture``,
reduced to 720 x 480). It cannot be told from release 1.1's at this scale:
the ECO's 1,755 new cells lie in the merge, in the northwest arm.

Verdicts
========

Release 1.1, ``signoff/sacile_t2p.toml``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 489 s
   PASS  drc          3 of 3 items passed, 1881 s
   PASS  rtl          7 of 7 items passed, 2123 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sacile_t2p: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO 1, ``signoff/sacile_t2p_eco1.toml``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 410 s
   PASS  slack        39 of 39 items passed, 438 s
   PASS  gatesim      24 of 24 items passed, 674 s
   PASS  clocks       16 of 16 items passed, 785 s
   PASS  frozen       6 of 6 items passed, 793 s
   PASS  drc          3 of 3 items passed, 1855 s
   PASS  rtl          7 of 7 items passed, 2090 s
   SIGNOFF PASS sacile_t2p_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed on both layouts: the scan shift, four-state reset,
TopMetal2, clock slew and clock report checks at every corner and mode, the
final shapes and floorplan, the landing check, and on release 1.1 the
self-tests. The equivalence check proved the ECO's netlist equal to the
patched RTL. ``--record`` added the rows of ``sacile_t2p_eco1`` to
``runs/signoff.csv``.

Then ``signoff run signoff/sacile_t2p_eco1.toml --release --out
build/signoff_release_eco1`` ran on the same build, in the same checkout, for
36 minutes, while the own checks and views of the ECO's layout ran beside it.
It left the kit's extra DRC rules out, as the command does for a release of
over 10,000 cells, and compared its figures with the renewed record.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 788 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sacile_t2p_eco1: 31 passed; not applicable: rebuilt, levels, faults

Figures
=======

The following table compares the two sign-offs of run s06.

================================  ==================  ==================
Figure                            Release 1.1         Release 1.2
================================  ==================  ==================
setup, slow corner                +0.379 ns           +0.348 ns
hold, fast corner                 +0.077 ns           +0.078 ns
recovery, slow corner             +1.007 ns           +1.564 ns
removal, fast corner              +0.112 ns           +0.111 ns
port skew, core_clk, slow         0.162 ns            0.161 ns
port skew, pclk, slow             0.222 ns            0.028 ns
clock-pin slew, typical           62.8 ps             62.9 ps
static drop, worst rail           0.051 %             0.051 %
power on the workload             103.5 mW            103.9 mW
placed cells                      129,520             130,095
records per 1,000 cycles          560.8               563.9
busy cycles per record            7.0                 6.98
branch coverage                   97.8 %              97.9 %
Liberty check, largest miss       7.4 ps (v04)        4.4 ps (v05)
================================  ==================  ==================

The frozen check compared the ECO's layout with release 1.1's: ports, pin
shapes, pin order, outline and placement kept, 1,755 cells added, 1,180
removed (each listed as an exception), 308 resized in place, none moved,
4,782 nets routed again. The worst setup path of release 1.2 runs through
the ECO's copied logic in the merge, from ``u_merge.own_dec[0]`` to
``u_merge.last_write[1][1]`` (run t02).

Views run v05
=============

The views of the ECO's layout passed both checks at every corner. The
Liberty model agreed with the block within 4.4 ps (``desc_data[83]``, setup,
slow corner), 3.0 ps at the typical and 2.2 ps at the fast corner. The pin
order file equals that of v04, and the LEF differs from v04's only in the
antenna figures of five input pins (integration notes, section 2.1).
``make views-check-bad`` ran afterwards on these views, in the same checkout,
and every check refused its bad copy.

Open
====

* The extra-rule DRC ran on the GDS of release 1.1 (d02, d03), not on this
  one.
* Over seeds 1 to 30 the unit test's phase after a stall reads 0.995 or
  0.996 in 9 seeds (DR-32), and one guard of the chunk pool is reached by no
  test (DR-33).
