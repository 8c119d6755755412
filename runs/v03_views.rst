========================
v03 Hand-off Views (s03)
========================

The views were built from the final files of sign-off run s03 (commit
2871a28), copied to ``build/s03_final``, by ``make views
VIEWS_FROM=build/s03_final/6_final VIEWS=build/views_s03``. That build stopped
at the first Liberty miss, at the fast corner. A second build, ``make -k
views`` with the same settings and ``CPUS=8-11``, then ran the typical and
slow checks. Both builds ran one job on CPUs 8 to 11. Commit 7e909ca builds
the same layout. The view scripts are those of commit 7cd7dfb, unchanged
since run v02.

What was built
==============

Every view of the hand-off list was written: GDS, netlist and netlist with
supplies, the LEF abstract, the pin order file, SPEF and Liberty for the
three corners and the stand-alone SDC of both modes at each corner. The pin
order file lists 135 south, 125 north and 98 west pins and 102 supply straps.
Each model's area is the L's 7,686,016 um2.

The mean clock arrivals at the registers were the following. The func and
shift sessions gave the same figures.

=========  ==========  ==========
Corner     core_clk    pclk
=========  ==========  ==========
slow       2.0931 ns   1.1846 ns
typical    1.3641 ns   0.7804 ns
fast       0.9489 ns   0.5432 ns
=========  ==========  ==========

The scan chains of the final netlist were also traced with
``scripts/scan_shift_sim.py --trace-only`` on CPUs 12 to 14. They agreed with
the stitching log of s03: chains 0 to 14 hold 1,950 or 1,951 flip-flops on
``core_clk``, chain 15 holds 99 on ``pclk``, and none is inverted.

Check results
=============

The LEF check passed: outline, notch, 360 pins on their edges and layers,
obstructions on Metal1 to TopMetal1.

The Liberty check failed at all three corners, at APB inputs only. The AXI,
descriptor and scan ports agreed within the tolerance of 0.02 ns. The
following lines are from the slow corner's log.

.. code-block:: text

   interface    checks   worst setup (ns) port               worst hold (ns) port
   AXI             236            -0.0035 m_axi_arlen[4]             -0.0022 m_axi_rdata[22]
   descriptor      192            -0.0071 desc_data[29]              -0.0021 desc_data[26]
   APB             170            -0.0394 apb_paddr[0]               +0.0322 apb_paddr[0]
   scan             64            -0.0165 scan_out[15]               -0.0138 scan_in[15]
   FAIL: apb_paddr[0] setup: model +7.4249 ns, block +7.4643 ns, differ by -0.0394 ns (at most 0.02)
   FAIL: apb_paddr[0] hold: model +0.8564 ns, block +0.8242 ns, differ by +0.0322 ns (at most 0.02)
   liberty check slow_1p08V_125C: FAIL, 8 misses

The following table gives the misses of each corner, as the model's slack
less the block's.

=========  ======  ===============================================  ================================
Corner     Misses  Setup                                            Hold
=========  ======  ===============================================  ================================
fast       1       apb_paddr[0] -21.7 ps                            none (largest +15.1 ps)
typical    6       apb_paddr[0] -32.5, [1] -22.9, [2] -27.5,        apb_paddr[0] +23.9, [2] +20.0 ps
                   [4] -21.3 ps
slow       8       apb_paddr[0] -39.4, [1] -25.1, [2] -32.0,        apb_paddr[0] +32.2, [1] +21.8,
                   [4] -26.1 ps                                     [2] +26.7, [4] +21.8 ps
=========  ======  ===============================================  ================================

The model is pessimistic for setup and optimistic for hold at these inputs.
The ``pclk`` insertion delay at the slow corner rose from 0.64 ns (v02, layout
of s02) to 1.17 ns (sign-off run s03), and the only other ports near the
tolerance, the scan ports of chain 15, are timed against ``pclk`` as well.
The cause is not established. One explanation, not tested, is that the 5%
instance derate applied to the model also scales the ``pclk`` latency folded
into its setup and hold arcs. The miss is listed among the pending items as
views-liberty. SACILE-T2P Integration Notes, section 6.1, gives
integrators a hold margin at the APB inputs or timing against the block's
own SDC and SPEF.

The reset pins were left out of the check, as in v02. The model reads 0.47 to
1.39 ns more slack at them than the block (core_rst_n at slow: 7.826 against
6.440 ns).

The following table gives the wall times, read from the files' times.

===============================================  =========
Run                                              Wall time
===============================================  =========
``make views``, one job, to the fast miss        2 min 25 s
``make -k views``, typical and slow checks       44 s
===============================================  =========

Misses and what was not done
============================

* The Liberty check fails at APB inputs at every corner, as above. No model
  was built with another derate setting to test the explanation.
* ``make views-check-bad`` was not run on these views. The checks were last
  seen to refuse bad copies in v02, with the same scripts.
* The corner SPEFs are scaled copies of one nominal extraction, not
  extractions with minimum and maximum RC rules.
* No one has read the abstract into a chip floorplan or router, and the
  netlist with supplies has not been through LVS against the GDS.
* The layout is not signed off: s03 failed on a stale pending row, and the
  sign-off of commit 7e909ca (s04) had not finished when this was written.
