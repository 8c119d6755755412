========================
v02 Hand-off Views (r12)
========================

The views were built by ``make views VIEWS_FROM=build/r12_final/6_final
CPUS=12-14`` from a copy of the final database of layout run r12 (commit
b692d43), the layout of sign-off run s02, and then ``make views-check-bad``
ran on them. The scripts are those of the commit that adds this record.

What was built
==============

The following table lists the views and the session that made each.

==========================  ==============================================================
View                        Made by
==========================  ==============================================================
GDS, netlist                copies of the final stage's files
Netlist with supplies       the layout tool, from the final database, fillers left out
LEF abstract                the layout tool's abstract, rebuilt by ``abstract_lef.py``
                            with the OVERLAP L, its own obstructions and TopMetal1
                            supply pins
Pin order                   ``pin_order.py``, from the pin shapes of the final database
SPEF, 3 corners             the nominal extraction with ``*C_UNIT`` at 1.12, 1 and 0.88
Stand-alone SDC, 6          ``standalone_sdc.py``, from the committed SDC and the mean
                            arrivals of a session for each mode and corner
Liberty, 3 corners          one session a corner, fast, typical, slow
==========================  ==============================================================

The layout tool's own abstract obstructs the whole box on every layer, the
notch and TopMetal2 included, so only its pins are kept. Its model gives the
cell an area of 7,355,079 um2, which is not the footprint, and the build
replaces it by the L's 7,686,016 um2.

The mean clock arrivals at the registers were the following. The func and
shift sessions gave the same figures.

=========  ==========  ==========
Corner     core_clk    pclk
=========  ==========  ==========
slow       2.8578 ns   0.6378 ns
typical    1.8643 ns   0.4129 ns
fast       1.2917 ns   0.2877 ns
=========  ==========  ==========

Check results
=============

The LEF check passed: outline, notch, 360 pins on their edges and layers,
obstructions on Metal1 to TopMetal1. The Liberty check passed at every corner,
with 662 slacks of 331 ports compared against the block's full timing.

.. code-block:: text

   interface    checks   worst setup (ns) port               worst hold (ns) port
   AXI             236            -0.0041 m_axi_araddr[0]            -0.0025 m_axi_rdata[11]
   descriptor      192            -0.0099 desc_data[28]              -0.0024 desc_data[83]
   APB             170            -0.0038 apb_psel                   -0.0021 apb_paddr[11]
   scan             64            -0.0098 scan_out[2]                -0.0024 scan_in[0]
   liberty check slow_1p08V_125C: PASS, 662 slacks within 0.02 ns

The first model was timed with the block's derates switched off on its
instance, on the assumption that its arcs held them. Inputs then agreed
within 2.5 ps, but every output read 0.09 to 0.26 ns more slack for both
setup and hold at the slow corner (desc_data[30]: +0.241 ns setup, +0.236 ns
hold). Both moving the same way showed that the clock-to-output arcs sit
between the early and late times, that is, without derates. With the SDC's
5% cell derates left on the instance, the outputs agreed within 9.9 ps, and
the integration notes now ask for the chip's derates on the block.

``make views-check-bad`` passed: the LEF check refused a pin moved onto the
notch's west edge, a Metal3 obstruction touching that edge, a pin on
TopMetal2, a ``PROPERTY`` statement and a missing file, and the Liberty check
refused a model with 0.1 ns more setup at desc_ready (difference -0.102 ns),
a table line that it could not read and a missing table.

The following table gives the wall times with three threads on CPUs 12 to 14.

==============================================  =========
Run                                             Wall time
==============================================  =========
``make views``, one job                         2 min 41 s
``make views -j3``                              1 min 40 s
``make views-check-bad`` on built views         4 s
==============================================  =========

Misses and what was not done
============================

* The reset pins are left out of the Liberty check. The block bounds them by
  ``set_max_delay -ignore_clock_latency``, and the model turns that into a
  setup check against the clock pin that reads 0.25 to 1.68 ns more slack
  than the block (core_rst_n at slow: 8.594 against 6.913 ns). The
  integration notes give the block's own figures for the chip to use.
* The stand-alone SDC counts from the mean arrival, as the specification's
  budgets do, while the committed SDC takes the derated early or late arrival
  of a reference register. Its port slacks are up to 0.166 ns larger at the
  slow corner and up to 0.045 ns smaller on a few outputs.
* The corner SPEFs are scaled copies of one nominal extraction, not
  extractions with minimum and maximum RC rules.
* No one has read the abstract into a chip floorplan or router, and the
  netlist with supplies has not been through LVS against the GDS.
* The views are of the r12 layout, which is not signed off (s02 failed on
  clock skew and slew). They must be built again from the layout that signs
  off.
