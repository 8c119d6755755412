===============================================
v06 Hand-off Views of Both Grades (release 1.2)
===============================================

The views were built from release 1.2's signed-off layout, the final files
of ECO 1 in sign-off run s06, by ``make views
VIEWS_FROM=build/s06/eco1/6_final KIT=build/s06/kit CPUS=8-11 THREADS=4 -j4``
with the scripts of commit 50e8689. ``make views-check-bad``, ``make
views-compare VIEWS_BASE=build/s06/views`` and ``make views-compare-bad``
ran on the same views. A first build with the scripts of commit 2fb9476,
which wrote one model for each grade, went to ``build/views_pergrade``.

Reset Bound of m_axi_aresetn
============================

The views of run v05 gave ``m_axi_aresetn`` a slack of 7.128 ns in its reset
bound at the slow corner, while sign-off run s06 gave 5.356 ns. A session of
the layout tool on the same layout, the slow corner SPEF of v05 and the
committed func SDC with ``CORE_PERIOD=7.8125`` returned one path for each
path group:

.. code-block:: text

   Startpoint: m_axi_aresetn (input port)
   Endpoint: _5530_/A1 (internal path endpoint)
   Path Group: path delay
   ...
     1    0.030    0.197    0.227    0.242 ^ port_buffer37388/X (sg13g2_buf_1)
     5    0.063    0.073    0.213    0.460 ^ load_slew47320/X (sg13g2_buf_8)
     ...  ten more buffers ...
     1    0.004    0.041    0.110    2.472 ^ rebuffer30651/X (sg13g2_buf_1)
                   0.041    0.000    2.472 ^ _5530_/A1 (sg13g2_mux2_1)
                            7.812    7.812   max_delay
                                     5.341   slack (MET)

   Startpoint: m_axi_aresetn (input port)
   Endpoint: u_fabric_reset_sync.stage_2$_DFF_PN0_
             (recovery check against rising-edge clock core_clk)
   Path Group: asynchronous
                                     7.128   slack (MET)

Sign-off's own report of the layout (``timing/func/slow_1p08V_125C``) has
the same end first, at 5.356 ns, on its own extraction. The two sessions
read the same mode: ``scan_en`` and ``test_mode`` held at 0 by case
analysis, and the reset bound ``set_max_delay 7.8125 -ignore_clock_latency
-from`` the three reset ports with no ``-to``. ``_5530_`` is the test-mode
multiplexer behind ``u_core_fabric_reset_sync``, and its ``A1`` input is the
reset pin's bypass. Case analysis blocks ``A1`` in the func mode, and a
bound without ``-to`` ends at a blocked pin, so the timer counts it.

The cause lay in the views' port report alone: it took the first path that
the timer returned, which for ``m_axi_aresetn`` was the recovery check of
the asynchronous group. For ``core_rst_n`` the blocked input of its own
multiplexer (``_5529_/A1``) came first, so that port already showed it.
The report now takes the worst path over all groups (commit 2e691b6). Only
``m_axi_aresetn`` moved in the port tables.

The model's setup arc at each reset pin read 0.47 to 1.23 ns more slack than
v05's port report, and 2.89 ns more than the block's bound of
``m_axi_aresetn`` at the slow corner, because the bound ignores clock
latency. The model session now
finds each reset pin's farthest end at eight input slews, for a rising and a
falling pin, and ``scripts/views/reset_arcs.py`` writes the delay plus the
check there into the pin's setup group as a table by input slew. The reset
pins joined the Liberty check.

The following table gives ``m_axi_aresetn`` at the slow corner and 128 MHz.

==============================  ==========  ==========  ==========
Figure                          v05         v06         s06
==============================  ==========  ==========  ==========
block, views' port report       7.128 ns    5.341 ns    5.356 ns
model in its wrapper            8.232 ns    5.340 ns    n/a
far end                         stage_2     ``_5530_``  ``_5530_``
                                recovery    ``/A1``     ``/A1``
==============================  ==========  ==========  ==========

Grades
======

The func SDC of each grade was written at each corner with the period as a
number (6.944 and 7.8125 ns), and the shift SDC once per corner. The mean
clock arrivals were the same in every func and shift session.

=========  ==========  ==========
Corner     core_clk    pclk
=========  ==========  ==========
slow       2.1221 ns   1.1708 ns
typical    1.3868 ns   0.7681 ns
fast       0.9654 ns   0.5412 ns
=========  ==========  ==========

In the first build, the models written from the 144 MHz and the 128 MHz SDCs
were equal at every corner once the library names were set aside (``diff``
found no other line). Apart from the reset pins and their table template,
the slow model also equals v05's, which came from the 128 MHz SDC. One model
per corner is now written from the 144 MHz SDC and checked at both grades.
It carries a ``core_clk`` minimum period of 7.743 ns at the slow corner,
which is longer than the 144 MHz period on this layout.

Check Results
=============

The LEF check passed: outline and notch, 360 pins on their edges and layers,
obstructions on Metal1 to TopMetal1. The Liberty check passed at the three
corners and both grades, with 665 slacks of 334 ports each. The following
lines are from the slow corner at 144 MHz.

.. code-block:: text

   interface    checks   worst setup (ns) port               worst hold (ns) port
   reset             3            -0.0011 m_axi_aresetn              +0.0000 -
   AXI             236            -0.0037 m_axi_arlen[5]             -0.0021 m_axi_rdata[16]
   descriptor      192            -0.0044 desc_data[26]              +0.0016 desc_data[95]
   APB             170            -0.0039 apb_prdata[14]             -0.0026 apb_paddr[7]
   scan             64            -0.0040 scan_out[5]                -0.0023 scan_in[15]
   liberty check slow_1p08V_125C, 144 MHz: PASS, 665 slacks within 0.02 ns

The following table gives the largest difference of each check.

=========  ==================================  ==================================
Corner     144 MHz                             128 MHz
=========  ==================================  ==================================
fast       2.2 ps (apb_prdata[9], setup)       2.2 ps (apb_prdata[9], setup)
typical    3.0 ps (desc_data[63], setup)       3.0 ps (desc_data[63], setup)
slow       4.4 ps (desc_data[26], setup)       4.4 ps (desc_data[83], setup)
=========  ==================================  ==================================

The reset slacks at 128 MHz agreed within 1.1 ps: 6.424, 5.341 and 6.259 ns
at the slow corner for ``core_rst_n``, ``m_axi_aresetn`` and ``presetn`` in
the block, against 6.424, 5.340 and 6.258 ns from the model. At 144 MHz
each is 0.8685 ns smaller. The smallest port setup slack at the slow corner
was 0.438 ns at 144 MHz and 1.306 ns at 128 MHz, both at ``desc_ready``.

``make views-check-bad`` passed: each LEF check refused its bad copy, and
the Liberty check refused the model with 0.1 ns more setup at desc_ready
(difference -0.102 ns at 144 MHz), an unread line and a missing table.

The LEF, pin order file and GDS of v06 are byte for byte those of v05, and
``make views-compare`` against v05 listed no difference. ``make
views-compare-bad`` passed on these views. Release 1.1's abstract and pin
order, rebuilt by ``make views-abstract VIEWS_FROM=build/s06/flow/6_final``
in 2 s, passed the comparison with v05 and listed the 28 antenna figures of
five input pins that the integration notes give. ``make views-compare``
failed, as it must, against a base folder holding a copy with ``desc_valid``
moved by 0.48 um and two south pins swapped (5 differences listed).

The whole build took 80 s on CPUs 8 to 11 with four jobs, the first build
76 s. A second build with the scripts of commit 693b1da, which changed only
comments, wrote the same Liberty, SDC, LEF, pin order, SPEF and netlist
files byte for byte in 78 s, and ``make views-check-bad``, ``make
views-compare-bad`` and the comparison with v05 passed on it again.

Open
====

* The ``_5530_/A1`` and ``_5529_/A1`` ends are blocked in the func mode. The
  figures count them because sign-off does, so the bound of
  ``m_axi_aresetn`` is pessimistic by 1.68 ns against the farthest end that
  the func mode uses (7.020 ns at the slow corner). The constraints were
  not changed.
* The reset arcs hold the bound without clock latency. A chip that times
  them as ordinary setup checks with latency reads a pessimistic figure.
* The views are of release 1.2's layout. No layout of release 2.0 existed,
  and no chip has read the model at 144 MHz.
