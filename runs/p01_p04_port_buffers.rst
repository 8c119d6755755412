===================================
p01 to p04: Port Buffers and Views
===================================

Views run v03 found the Liberty model's slack at four APB address inputs 21
to 39 ps off the block's own timing, against the tolerance of 0.02 ns. Runs
p01 to p04 traced the cause and removed it. Each started from the release
build of sign-off run s04 (commit 7e909ca) and reran the flow from
placement with ``make final`` on CPUs 0 to 7, and each built its views with
``make views``.

Cause
=====

The paths of ``apb_paddr[0]`` at the slow corner were reported in both
timing sessions of v03, the block with its SPEF and the model in its
wrapper. Two differences added up.

* The port's net had no buffer at the pin. Timing-driven placement had
  buffered it with ``rebuffer3388`` (sg13g2_buf_1) about a millimetre
  inland, and the port buffering step skips a port that already drives a
  buffer. The net carried 0.193 pF. In the block, the SDC's driving cell
  sees that load through the wire's resistance (0.183 ns, then 0.091 ns of
  wire). The model gives the net as a lumped pin capacitance, so the same
  driving cell took 0.239 ns. Eight APB inputs were in this state, with 0.11
  to 0.19 pF each.
* The ``pclk`` root buffer stood 578 um from the pin, so ``pclk`` too had a
  pin capacitance of 0.079 pF with a long wire behind it. This moved every
  ``pclk`` port slack of the model by 12 to 16 ps at the slow corner, which
  explains the offset at the APB and chain 15 ports that v03 noted. The
  ``core_clk`` root stood beside its pin.

The explanation that v03 put forward, the 5% derate applied to the model's
arcs a second time, was not needed: with both wires gone, the same view
scripts agree within 7.4 ps (p04 below).

.. code-block:: text

   block, max:  0.1832  12.3678 ^ apb_paddr[0] (in)
                0.0910  12.4588 ^ rebuffer3388/A (sg13g2_buf_1)
   model, max:  0.2390  12.4236 ^ apb_paddr[0] (in)

Runs
====

p01 set every port net that ends on a port buffer to dont_touch, after
design repair at placement. The eight APB inputs still missed, because their
rebuffers predate the step. p02 was stopped at the tree stage when p01
showed this. p03 held the nets before design repair and moved each clock
root beside its pin, with the same misses. p04 adds a buffer at the pin of
every input whose net does not end at a buffer within 20 um, then holds
each port net, and moves the roots. It added 11 buffers (eight APB inputs
and the three resets), and the tree stage moved the ``core_clk`` root 498 um
and the ``pclk`` root 78 um, since the tree itself changed with the new
placement.

The following table gives the figures of the flow's final stage at the slow
corner and the worst difference of the Liberty check over the three
corners. Cells are those of synthesis, 100,868 in each run.

=====  ================================  ==========  ======  ========  =====================
Run    Change                            WNS (ns)    Hold    Overflow  Liberty check
=====  ================================  ==========  ======  ========  =====================
s04    release 1.0 (layout of s03)       +0.818      +0.081  56        FAIL, 39.4 ps
p01    nets held after design repair     +0.799      +0.080  83        FAIL, 31.0 ps
p03    held before repair, roots moved   +0.763      +0.080  15        FAIL, 31.0 ps
p04    buffers added at pins as well     +0.656      +0.081  47        PASS, 7.4 ps
=====  ================================  ==========  ======  ========  =====================

The router left no violation in p01, p03 or p04. The largest input pin
capacitance of the model, ``test_mode`` and ``scan_en`` aside, fell from
0.193 pF (``apb_paddr[2]``) to 0.052 pF (``apb_psel``), and that of ``pclk``
from 0.079 to 0.020 pF.

Views of p04
============

``make views VIEWS_FROM=build/flow_p04/6_final VIEWS=build/views_p04`` passed
every check. The following lines are from its slow corner.

.. code-block:: text

   interface    checks   worst setup (ns) port               worst hold (ns) port
   AXI             236            -0.0037 m_axi_araddr[0]            -0.0021 m_axi_rdata[30]
   descriptor      192            -0.0074 desc_data[85]              +0.0016 desc_data[95]
   APB             170            -0.0044 apb_prdata[5]              -0.0026 apb_pstrb[0]
   scan             64            -0.0040 scan_out[5]                -0.0023 scan_in[15]
   liberty check slow_1p08V_125C: PASS, 662 slacks within 0.02 ns

``make views-check-bad`` on the same views refused each bad copy. The clock
report and the clock slew check (``make check-clock-report
check-clock-slew``, 12 minutes on CPUs 8 to 14) passed at all three corners.
The ``core_clk`` registers' arrivals spread over 1.65 ns at the slow corner,
against 1.19 ns in s03, and the ``pclk`` port registers over 0.33 ns,
against 0.08 ns. Both stay inside sign-off's bound for port registers.

Open
====

* ``test_mode`` (0.62 pF) and ``scan_en`` (0.20 pF) keep their large pin
  capacitances. ``test_mode`` is a constant in every timed mode and
  ``scan_en`` has a tree of its own; neither is buffered at its pin.
* The setup slack of the flow fell by 0.16 ns from s04 to p04. The new
  worst paths were not read.
* The ``pclk`` insertion delay stays near 1.2 ns at the slow corner for 99
  registers; its cause was not traced.
