===================================
s01 and s02 Whole Sign-off Runs
===================================

Each run is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of its
commit. It rebuilds the kit copy, synthesis and the layout to GDS (about seven
minutes on eight cores), runs every check of the sign-off command on the final
DEF and GDS with the extra DRC rules left out, and then the project's own
checks. A whole sign-off run took 33 minutes (s01) and 27 minutes (s02).

s01 on commit 67c99d3 (layout of run r09)
=========================================

The verdict was SIGNOFF FAIL, with 21 checks passed. DRC, LVS, routing,
power, IR drop, equivalence, the RTL match and coverage passed at the first
attempt. The failures were these.

.. code-block:: text

   FAIL  structure    16 constant outputs not listed (m_axi_ar* attributes, m_axi_rready,
                      desc_data[79], desc_data[86])
   FAIL  antenna      u_index_table.u_bank_2._012_ on Metal2 at A_ADDR[3] (ratio 215.29, at most 200.00)
   FAIL  crossings    presetn to u_apb_reset_sync.stage_1 ... feeds scan_out[15], u_apb_reset_sync.stage_2
   FAIL  electrical   2 pins over the 300 fF load limit (327.3 fF)
   FAIL  slack        setup -0.49032 ns, u_marker_reader.u_fetch.read_ptr_q[1] to out_byte_q[4]
   FAIL  gatesim      0 of 20: [desc] desc_valid withdrawn before desc_ready at 12 ns
   FAIL  clocks       port_skew 0.52386 ns (at most 0.5); clock-pin slew 162.88 ps at typical on 20 pins
   FAIL  mutants      the pending row had nothing under it (26 of 30 and 17 of 20 caught)

Each was followed up. The constant outputs are listed with their reason in
the configuration, the antenna and load misses led to diodes and wider
margins, the chain end to the stitch fix, the timing misses to runs r10 to
r12 (r06_signoff_correlation.rst), and the gate-level failure to the
testbench, whose monitors judged the ports before the first reset. Of the
own checks, the clock report found three SRAM clock pins leading the
register tree by less than 0.3 ns at the slow corner, and the final
floorplan check stopped on the routed database.

s02 on commit b692d43 (layout of run r12)
=========================================

The verdict was SIGNOFF FAIL, with 28 checks passed and one failed.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.5968 ns (at most 0.5),
                u_drain.lat_rd_valid/CLK at 2.253, mean 2.85; 4 of 268 port registers over
           fail slew/func/typ_1p20V_25C: 150.64 ps (at most 150), g_dec[3].u_dec.u_zbp_path.q[0]/CLK;
                3 of 29358 pins over
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL sacile_t2p (not signed off): 28 passed; failed: clocks

The main figures of s02 are below.

===============================  ==========================
Figure                           s02
===============================  ==========================
Setup slack, slow corner         +0.342 ns
Hold slack, worst corner         +0.052 ns (slow)
Port-register skew               0.597 ns (limit 0.5 ns)
Clock-pin slew, typical          150.6 ps (limit 150 ps)
Power, workload                  109.7 mW (clock 34.2 mW)
Static IR drop                   0.38 % (4.6 mV)
Coverage, lines and branches     98.7 %, 97.5 %
Mutants, all and control         86.7 %, 85.0 %
Synthesized cells                100,868
Placed cells, fillers aside      139,035
Wire length                      10.85 m
DRC, LVS, router violations      0, clean, 0
===============================  ==========================

Of the own checks on s02, the scan shift through all 16 chains, the
four-state reset check on the RTL, the synthesized and the stitched
netlists, the TopMetal2 check on the GDS, the clock-path slew check at each
corner and mode, the release-shape check, the self-tests and the landing
check passed. The clock report failed at the fast corner, where two SRAM
clock pins led the register tree by 0.224 and 0.283 ns (own bound 0.3 ns);
slow and typical passed. The final floorplan check stopped on the routed
database (an unreadable wire bounding box); it was mended afterwards and
reads 64.6 % over the L on the same layout.
