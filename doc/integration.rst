=============================
SACILE-T2P Integration Notes
=============================

1. Block
========

SACILE-T2P is placed once per chip, between the fabric's AXI4 router and the
Tier-1 decoder array, with the control processor on APB. It is one hardened
level, ``sacile_t2p``, with an L-shaped outline whose northeast notch holds the
key store. Its ports, registers and formats are in the interface document
(SACILE-T2P Interface), and its clocks, resets, floorplan and budgets in the
specification (SACILE-T2P Tier-2 Packet Parser).

2. Resets
=========

The block has three resets, each active low and asserted asynchronously at the
pin.

* ``core_rst_n`` resets the core. The block samples it at core_clk edges, so
  ``core_clk`` must run while it is asserted.
* ``m_axi_aresetn`` is a new input. It must be connected to the same ARESETn
  that resets the fabric port this block reads from. It clears the AR output
  register and the outstanding-burst counts, and resets the core as well.
* ``presetn`` resets the APB side.

Any order of assertion and release is allowed, and each reset may be asserted
alone. Two rules hold for the chip:

* ``m_axi_aresetn`` must reset the fabric port whenever it is asserted. The
  block then forgets every burst it had outstanding, so a fabric that still
  returns data after this reset would deliver beats that no requester expects.
* ``core_rst_n`` asserted alone, with the fabric running, is safe in any cycle
  of any transfer. The block discards the beats it is still owed and holds a
  presented AR until the fabric accepts it.

Each reset has a minimum length in the specification (section 7.2). After
``core_rst_n`` is released, APB accesses wait with PREADY low for a few pclk
cycles until the core is seen ready, and software needs no delay of its own.

3. Clocks
=========

``core_clk`` runs at 128 MHz and ``pclk`` at 50 MHz, asynchronous to each
other. In scan shift both clock pins run at 25 MHz. The block's clock tree
balances its own sinks from the pin, and the block's Liberty model gives the
insertion delay of each clock pin. ``core_clk`` enters on the south edge and
``pclk`` on the north edge with the APB pins.

4. Pins and Edges
=================

The following table gives the edge of each interface. No pin is on the notch's
two edges.

=======================  ================================  ==========================================
Interface                Edge                              Faces
=======================  ================================  ==========================================
AXI4 read master         south                             fabric router (3.5 ns external budget)
core_clk, core_rst_n,    south
m_axi_aresetn
Descriptors              west, at the arms' junction       Tier-1, which abuts (2.8 ns)
APB, pclk, presetn,      north, west of the notch          control processor across the die (11 ns)
apb_irq
Scan                     north, west of the notch          test controller
=======================  ================================  ==========================================

The pin order written by the flow is the hand-off's pin order file.

5. Notch
========

The notch (one third of the bounding box's width by half its height, at the
northeast corner) is a full keep-out in the block: no cell, wire, supply strap
or pin. The LEF abstract describes the block as an L with an obstruction-free
notch, so the key store and its own fence can be placed there. Routing of the
chip over the notch does not cross the block.

6. Power
========

The block's supply pins are its TopMetal1 straps over the whole L, and the
chip's TopMetal2 grid lands on them by vias. The block draws no TopMetal2 and
keeps all its signals at TopMetal1 and below. The chip grid must keep 5 um
between TopMetal2 lines where one is wider than 5 um and they run side by side
for over 50 um. The block's static drop is limited to 3% per rail, its share of
the chip's budget.

7. Hand-off Views
=================

The following views are delivered, all built by the repository's Makefile.

==========================  ================================================================
View                        Content
==========================  ================================================================
GDS                         layout merged with the standard cells and SRAM macros
LEF abstract                L outline with the notch, pins, TopMetal1 supply straps
Liberty timing model        functional mode at the slow and fast corners
Netlist                     Verilog after the last routed ECO, with scan stitched
SPEF                        parasitics of the routed block
SDC                         constraints by mode (func, shift)
Pin order                   the flow's pin list by edge
==========================  ================================================================
