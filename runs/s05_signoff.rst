======================================
s05: Sign-off of Release 1.1 (97dd9d9)
======================================

Run s05 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 97dd9d9, with ``build/`` linked to an empty folder. It rebuilt the
kit copy, synthesis and the whole layout, ran the sign-off command, the own
checks, the self-tests, the landing check and the views (views run v04). It
took 58 minutes, beside the extra-rule DRC runs d02 and d03. Commit 97dd9d9
adds the port buffers and clock roots of runs p01 to p04 to release 1.0
(commit 7e909ca), and its final DEF is identical to that of run p04.

Verdict
=======

.. code-block:: text

   PASS  slack        39 of 39 items passed, 505 s
   PASS  clocks       16 of 16 items passed, 935 s
   PASS  lvs          12 of 12 items passed, 1795 s
   PASS  drc          3 of 3 items passed, 1912 s
   SIGNOFF PASS sacile_t2p: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   flow check: PASS
   liberty check slow_1p08V_125C: PASS, 662 slacks within 0.02 ns

The scan shift, four-state reset, TopMetal2, clock slew and clock report
checks at every corner and mode, the final shapes and floorplan, every
self-test, the landing check and the views' LEF and Liberty checks passed.
``--record`` renewed ``runs/signoff.csv`` with the figures below.

Then ``signoff run signoff/sacile_t2p.toml --release --out
build/signoff_release`` ran on the same build, in the same checkout, for 27
minutes. It left the kit's extra DRC rules out, as the command does for a
release of over 10,000 cells, and compared its figures with the renewed
record.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sacile_t2p: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
=======

The following table compares s05 with s04, the sign-off of release 1.0.

================================  ==================  ==================
Figure                            s04 (7e909ca)       s05 (97dd9d9)
================================  ==================  ==================
setup, slow corner                +0.570 ns           +0.379 ns
hold, fast corner                 +0.072 ns           +0.077 ns
recovery, slow corner             +1.852 ns           +1.007 ns
removal, fast corner              +0.132 ns           +0.112 ns
port skew, core_clk, slow         0.138 ns            0.162 ns
port skew, pclk, slow             0.060 ns            0.222 ns
clock-pin slew, typical           61.8 ps             62.8 ps
static drop, worst rail           0.063 %             0.051 %
power on the workload             103.2 mW            103.5 mW
placed cells                      129,458             129,520
global-route overflow             56 tracks           47 tracks
Liberty check, largest miss       39.4 ps (v03)       7.4 ps (v04)
================================  ==================  ==================

The bench, coverage, mutant and gate-level figures are those of s04, since
the RTL did not change. The landing check read setup +0.227 ns and hold
+0.059 ns on the same layout.

The worst setup path now runs inside the marker reader's fetch unit, from
``u_marker_reader.u_fetch.read_ptr_q[2]`` to ``out_byte_q[5]``, through two
``sg13g2_buf_1`` rebuffers that drive 198 and 129 fF with slews of up to
1.25 ns. The worst recovery path is the core reset's release into
``u_merge.u_capture_1``, behind its clock gate. Neither was traced back to
the changed placement.

Views run v04
=============

The views of s05 passed both checks at every corner. The Liberty model
agreed with the block within 7.4 ps (``desc_data[85]``, setup, slow corner),
2.2 ps at the fast and 3.3 ps at the typical corner. The largest input pin
load is 52 fF (``apb_psel``), ``test_mode`` and ``scan_en`` aside, and the
clock pins load 19 to 22 fF. The pin order file is the same as that of v03.
``make views-check-bad`` ran afterwards on these views, in the same
checkout, and every check refused its bad copy.

Open
====

* Commit 97dd9d9 still lists the views-liberty row in ``signoff/pending``,
  which the views of s05 no longer support. The sign-off command does not
  read that row; the commit after it removes the row.
* The setup and recovery losses are not traced to a cause. Correction, from
  run t01: the worst setup path was not new. The reports of s04 already
  name ``read_ptr_q[2]`` to ``out_byte_q[4]`` of the same fetch unit as the
  worst path (+0.570 ns). How the changed placement cost it 0.19 ns was not
  traced. The recovery loss came from hold repair's delay cells on the core
  reset synchronizer's output (t01, section 3).
* The extra-rule DRC of this GDS is recorded in d02_d03_extra_rules_drc.rst.
