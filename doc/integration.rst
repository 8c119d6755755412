=============================
SACILE-T2P Integration Notes
=============================

1. Block
========

SACILE-T2P is placed once per chip, between the fabric's AXI4 router and the
Tier-1 decoder array, with the control processor on APB. It is one hardened
level, ``sacile_t2p``, with an L-shaped outline whose northeast notch holds the
key store. Its ports, registers and formats are given in the interface
document (SACILE-T2P Interface), and its clocks, resets, floorplan and budgets
in the specification (SACILE-T2P Tier-2 Packet Parser).

These notes describe release 3.1, the block at 144 MHz and 128 MHz.
Release 3.1 (commit 3d904f9) is release 3.0 with one assertion of the RTL
mended (SACILE-T2P Design Review, section 10). The assertion is not
synthesized, and a clean checkout of release 3.1 rebuilt release 3.0's GDS,
DEF, SPEF and netlists byte for byte, so every figure below holds for both
releases. Release 3.1 passed sign-off runs s25 at 128 MHz and s26 at
144 MHz, the second a release run.

Release 3.0's layout, layout run l03 of commit ced3aff, passed sign-off run
s21 at 144 MHz.
A build from a clean checkout, which gave the same GDS, DEF and netlist byte
for byte, passed sign-off run s23 at 128 MHz. The hand-off views of both
grades are views run v10, built from that layout. Release 3.0 is a new layout
of release 2.2's RTL, in which DEC_MASK (section 1.1) is now part of the RTL,
with three faults of release 2.2 mended (SACILE-T2P Design Review, section 9).
The outline, ports, pin shapes, pin layers, pin order and supply straps are
those of release 2.2 (section 2.4), which equal those of releases 2.1, 2.0 and
1.2, so the block's place in the chip's floorplan and the chip's wiring to its
pins stay. Inside the outline every cell is placed and every net routed anew,
so every mask changes (section 3.4). Sections 3 to 7 give release 3.0's
figures, read from views run v10, sign-off runs s21 and s23 and the own checks
of the final layout (``make own-checks`` on layout run l03), and each table
names its run once.

Release 3.0 keeps the ports and both fixed latencies (index-table lookup to
AR request 4 cycles, in-order record to descriptor 5 cycles, as
``LAT_INDEX_AR`` and ``LAT_RECORD_DESC`` read them in the testbench of
sign-off runs s21 and s23), and with DEC_MASK at 0 the testbench reads 563.9
records per 1,000 cycles, as in release 2.2. Since release 2.0 the merge
takes the owner of the expected packet from its own precinct FIFO only, so a
precinct that the dispatcher hands over while no later precinct is queued
owns one cycle later than in release 1.2 (specification, section 4.4). At
the ports this can only delay the first records of such a precinct by a
cycle.

Two of the three mends change what software sees, and so does a rule for
the first APB access after a core reset. The third mend keeps the AXI AR
output register from loading in the cycle in which the core reset tree clears
the requesters (section 7.1). Software sees the following changes against
release 2.2.

* STATUS.busy is high from the FRAME_START write that queues a frame until
  its frame_done or the marker reader's event that drops it, and a frame
  that a bus or header error stops stays in flight until the next core reset
  (SACILE-T2P Interface, section 3.3). Release 2.2 could read idle with a
  frame in flight, during a Tier-1 stall, for a frame without descriptors
  and while a parsed frame waited for the dispatcher.
* frame_done comes once the frame's last packet header is decoded and its
  last descriptor, if any, is transferred, and IRQ_STATUS.frame_done and
  FRAME_COUNT change at the second core_clk edge after it (SACILE-T2P
  Interface, section 3.4). In release 2.2 a frame whose last records went
  straight from the queue's append register, with Tier-1 stalled, could
  complete one descriptor early, and that descriptor carried the base of the
  next frame of the same parity.
* Software waits 5 pclk cycles after the release of ``core_rst_n`` before its
  first APB access, because an access whose setup falls within 5 pclk edges
  of the release may end with PSLVERR and no effect (SACILE-T2P Interface,
  section 4, and section 7.1). The notes of release 2.2 asked for no wait.

Release 3.0 keeps the clock gating and the 137 spare groups that release 2.1
brought (specification, section 14), and every spare group is unused again
(section 3.2). The final netlist of layout run l03 holds 1,222 clock gates
(the ``sg13g2_slgcp_1`` instances of ``build/flow/6_final.v``), 137 of them in
the spare groups (``spare_NNN_clock_gate``), as release 2.2's did. The
abstract keeps release 2.2's outline, pin shapes, obstructions and pin order,
and its antenna figures follow the new routing (section 2.4). The following
table gives the power by grade at the typical corner (section 4).

==========  ============================  ============================
Grade       Release 2.2 (runs s15, s16)   Release 3.0 (runs s21, s23)
==========  ============================  ============================
144 MHz     81.0 mW (clock 21.7 mW)       81.1 mW (clock 22.1 mW)
128 MHz     72.1 mW (clock 19.3 mW)       72.1 mW (clock 19.7 mW)
==========  ============================  ============================

Release 3.0 draws 0.08 mW more than release 2.2 at 144 MHz (81.082 against
81.006 mW) and 0.07 mW more at 128 MHz (72.134 against 72.069 mW).

1.1 Decoder Mask
----------------

DEC_MASK, at APB address 0x030, came with release 2.2 and stays. While bit d
of its field [3:0] is set, the dispatcher offers no new precinct to header
decoder d, and the other decoders share the frame. Its fields, reset and
access rules are given in the interface document (SACILE-T2P Interface,
section 3.5). Releases before 2.2 answer PSLVERR at the address.

In release 3.0 the register comes from the RTL. Its four flip-flops
(``u_apb_regs.u_core.dec_mask`` in the final netlist) are ordinary
register-file flip-flops, placed and timed as every other, and its paths are
one ``core_clk`` cycle long in sign-off's own timing. The spare cells, the
request cuts and the path report of ECO 2 are gone. The worst data-net slew
of sign-off runs s21 and s23 is 0.457 ns against the slow corner's limit of
0.6 ns (``rebuffer75629/A``), where release 2.2 read 0.583 ns at the mux2
that cut decoder 2's request.

The register's flip-flops are on the scan chains (section 8), so a scan test
can leave any mask in them, and a mask with every bit set holds the frame. A
core reset (``core_rst_n`` or ``m_axi_aresetn``) must therefore follow scan
test, before functional use, to clear the mask. ``presetn`` alone leaves it.

2. Hand-off Views
=================

2.1 Views
---------

``make views`` builds every view into ``build/views`` from the final database
(``VIEWS_FROM``, by default the flow's ``6_final``), and ``make signoff`` runs
it after the sign-off runs and the own checks. The block has two speed grades,
144 MHz and 128 MHz, which differ in the ``core_clk`` period alone and share
one layout. The following table lists the files and the grades that each
serves.

=============================================  ============================================================  ==========
File                                           Content                                                       Grade
=============================================  ============================================================  ==========
``gds/sacile_t2p.gds``                         layout merged with the standard cells and SRAM macros          both
``lef/sacile_t2p.lef``                         abstract of the L with the notch free (section 3)              both
``lib/sacile_t2p_CORNER.lib``                  timing model of the func mode, one per corner (section 6)      both
``netlist/sacile_t2p.v``                       Verilog after the last routed repair, scan stitched            both
``netlist/sacile_t2p.pg.v``                    the same with every cell's VDD and VSS connected, for LVS      both
``spef/sacile_t2p_CORNER.spef``                parasitics of the routed block, one per corner                 both
``sdc/sacile_t2p_func_GRADE_CORNER.sdc``       stand-alone constraints of the func mode (section 5.3)         144, 128
``sdc/sacile_t2p_shift_CORNER.sdc``            stand-alone constraints of the shift mode                      both
``pins/sacile_t2p_pins.txt``                   every pin by edge in order, with position, layer and width     both
=============================================  ============================================================  ==========

Every view of the layout is common to the two grades, because both use the
same layout. The period enters only the functional constraints, as the ``core_clk``
period and as the one-period bound of the crossings and resets, so the func
SDC is written once for each grade (``GRADE`` is 144 or 128). In the shift
mode both clocks carry the tester's 40 ns clock in either grade. The timing
model holds delays and checks against the clock pins, none of which depends
on the period: the models that views run v06 wrote from the two grades'
SDCs were equal but for the library name at every corner. One model per
corner is therefore delivered, written from the 144 MHz grade's SDC, and
the Liberty check (section 2.3) times it against the block with each
grade's SDC.

The three corners are slow (``slow_1p08V_125C``), typical (``typ_1p20V_25C``)
and fast (``fast_1p32V_m40C``). The netlist with supplies leaves out only the
filler cells, which hold no device. The kit names its fast SRAM views at
-55 C and its fast cell views at -40 C, and the block was timed with both.

The pin order file of views run v10 is identical to release 2.2's, and the
abstract differs from release 2.2's only in 1,641 antenna figures of 328
pins (section 2.4). Pin shapes, layers, obstructions and the outline are
unchanged. A chip that checks antennas with the abstract must read the
figures of release 3.0.

2.2 Parasitics
--------------

Each corner's SPEF is the nominal extraction of the final stage with its
``*C_UNIT`` scaled by 1.12 at the slow corner and by 0.88 at the fast corner,
which is how the sign-off command derives its corner parasitics. Resistance is
the same in all three files. The corner SPEFs are therefore scaled estimates,
not extractions with minimum and maximum RC rules.

2.3 Checks
----------

Two checks run with ``make views`` and stop it on a miss. The LEF check
compares the abstract with the final DEF: the size, the OVERLAP outline
against the die less the notch, nothing in the notch or on its edges, every
pin's shapes and layer, the pin edges of the specification and the supply pins
on TopMetal1 alone. The Liberty check times the model of each corner in a
wrapper with the stand-alone func SDC of each grade at that corner, and
compares the worst setup and hold slack at every AXI, descriptor, APB, scan
and reset port with the block's full timing at the same corner, with the same
SDC and the corner's SPEF. The two must agree within 0.02 ns. ``make
views-check-bad`` shows each check refusing a spoiled copy.

The following table gives the results on the layout of release 3.0 (views
run v10). Each Liberty row holds the checks of both grades, which gave the
same differences. The largest differences of release 2.2 (views run v09)
were 3.3, 4.3 and 5.6 ps at the fast, typical and slow corners.

==================  ========  ====================  =================================  ===============================
Check               Corner    Compared              Largest difference                 Result
==================  ========  ====================  =================================  ===============================
LEF                 all       360 pins, outline,    none                               pass
                              notch
Liberty             fast      665 slacks,           3.1 ps (scan_out[2], setup)        pass at 144 and 128 MHz
                              334 ports
Liberty             typical   665 slacks,           4.4 ps (scan_out[2], setup)        pass at 144 and 128 MHz
                              334 ports
Liberty             slow      665 slacks,           5.5 ps (desc_data[83], setup)      pass at 144 and 128 MHz
                              334 ports
==================  ========  ====================  =================================  ===============================

The reset pins have a setup slack only, and agreed within 0.5 ps (section
7.2).

2.4 Comparison with a Base Release
----------------------------------

``make views-compare VIEWS_BASE=FOLDER`` compares the abstract and the pin
order file of ``build/views`` with those of an earlier release's views folder
and lists every difference: the outline, each pin's shapes, layers and
direction, the pin order and pin places on each edge, the supply straps,
the antenna figures and the obstructions. A difference in the outline, in a
pin's direction, shape, layer or place, in a supply strap or in the pin order
fails it, because the chip's floorplan and wiring rest on them. Antenna figures and obstructions follow
the routing inside the block and are listed only. ``make views-compare-bad``
shows it refusing a pin moved by one track, a pin on another layer, a wider
box, two swapped pins and a missing file.

Views run v10 compared release 3.0's views with release 2.2's, rebuilt from
release 2.2's commit in a build folder of their own, whose GDS has release
2.2's MD5 (05da8e361fc59f5f8eb2e7ba5cb48042). The following table gives the
last two comparisons. Earlier releases, compared in the same way (views runs
v05 to v08), differed from the release before them in antenna and
obstruction figures alone.

==============================  ============================================  ========
Views                           Differences listed                            Result
==============================  ============================================  ========
release 2.2 (v09, s15, s16)     none against release 2.1; the abstract and    pass
                                the pin order file are identical, byte for
                                byte
release 3.0 (v10, s21, s23)     1,641 antenna figures of 328 pins against     pass
                                release 2.2; the outline, pin shapes,
                                obstructions and pin order are equal, and
                                the pin order file is identical
==============================  ============================================  ========

3. Outline, Notch and Pins
==========================

3.1 Outline and Notch
---------------------

The bounding box is 3,719.52 x 2,479.68 um and the notch at its northeast
corner is 1,239.84 x 1,239.84 um. The L covers 7,686,016 um2, which is the
timing model's cell area. These figures, and the obstructions below, are
those of the abstract of views run v10, whose outline and obstructions equal
release 2.2's. The notch is a full keep-out in the block: no cell, wire,
supply strap or pin. It belongs to the key store, which keeps its own fenced
area there.

The abstract describes the L by two OVERLAP rectangles, so a placer sees the
notch as free. The obstructions on Metal1 to TopMetal1 cover the L but stop
one minimum spacing of their layer short of the notch's two edges (0.18 um on
Metal1, 0.21 um on Metal2 to Metal5 and 1.64 um on TopMetal1). The router kept
that spacing to the notch's own obstructions, so the key store may abut the
notch's edges on every layer. The abstract has no obstruction on TopVia2 or
TopMetal2. Chip routing over the notch does not cross the block.

Inside the block, the two reorder-buffer rows stand 30.6 um off the notch's
west edge (final DEF of layout run l03, the places of release 2.2), where
nets between the two arms run north along it, and the two macros of each row
stand 200 um apart around a routing channel with a placement blockage. The
decoders are held in placement regions only until placement ends. None of
this changes the abstract.

The block carries no metal or active fill and no TopMetal2, and the TopMetal2
check of the own checks found no TopMetal2 shape in release 3.0's GDS. The
kit's density rules (minimum density of each layer over the block and filler
density in windows) fail on the block alone and are left to the chip's fill
over the whole die. The kit's offgrid rule for Metal1 pins marks 8,704 points
on the pin shapes of the nine single-port SRAM macros (runs d02 and d04). The
macros' own layouts from the kit give the same markers when checked alone, so
a chip DRC will show them wherever these macros are used. The kit's extra
rules add one Metal2 endcap marker (M2.c1) inside ``RM_IHPSG13_2P_ROWDEC7``,
the row decoder cell of the two-port SRAM macros (run d03, release 1.1). On
release 2.1's GDS, run d07 gave 220 density markers and the same offgrid
markers. The kit's own DRC with these tables was not run on release 3.0's GDS,
and its extra rules have not run to their end on the GDS of releases 2.1, 2.2
and 3.0 (runs d07 to d11 on the first two). The standard DRC of sign-off runs
s21 and s23 (590 rules, density not checked) found no violation on release
3.0's GDS.

3.2 Spare Cells
---------------

Release 3.0 holds 137 groups of spare cells for metal-only ECOs, named
``spare_NNN_*``, as the specification's section on spare cells describes, and
none is in use. Each group's scan flip-flop is clocked through a clock gate of
its own whose enable is the flip-flop's output, so an ECO that uses the
flip-flop moves that enable to its logic or to a high level. Every cell is on
its ties, and each flip-flop's clock gate is shut in the functional mode. The
following table gives the groups by area of the floorplan, from the floorplan
check on the final layout, and by placement region, counted in the final DEF
of layout run l03 with each group at the mean of its cells' centres, as the
floorplan check places it. A group counts where its centre stands, and the
decoder and fetch-unit regions lie inside the southwest corner and the
southeast arm.

=============================  ======
Area or placement region       Groups
=============================  ======
Southwest corner               74
Southeast arm                  22
Northwest arm, west part       26
Northwest arm, east part       15
Whole block                    137
decoder_0                      18
decoder_1                      19
decoder_2                      17
decoder_3                      15
fetch_unit                     5
merge_grant                    0
pclk_half                      0
=============================  ======

On the final layout a logic cell lies 72 um from the nearest group's centre on
average and 244 um at most (``rebuffer6463``), and 99.7 % of the logic cells
lie within 150 um of one (floorplan check, layout run l03).

3.3 Pins
--------

Every signal pin is a 0.2 x 0.72 um shape on the die edge, on Metal2, Metal3
or Metal4. The following table gives the edge of each interface, with the
extent of its pins in the layout of release 3.0 (pin order file of views run
v10, identical to that of release 2.2 and equal to those of releases 1.2 to
2.1). The north pins lie west of the notch, and no pin is on the east edge or
on the notch's two edges.

=================================  ======  ==================================  ==============================
Interface                          Edge    Pins                                Faces
=================================  ======  ==================================  ==============================
core_clk                           south   x = 1,603.68 um                     clock source
AXI4, core_rst_n, m_axi_aresetn    south   x = 1,761 to 2,502 um               fabric router (3.5 ns budget)
Descriptors                        west    y = 1,194 to 1,490 um, at the       Tier-1, which abuts (2.8 ns)
                                           arms' junction
APB, pclk, presetn, apb_irq        north   x = 19 to 442 um                    control processor (11 ns)
Scan, scan_en, test_mode           north   x = 11 to 401 um                    test controller
=================================  ======  ==================================  ==============================

The pin order file lists all 358 signal pins by edge (135 south, 125 north,
98 west) from the lower coordinate of each edge, and then the supply straps.
It is written from the final database, so it follows the released layout.

3.4 Masks
---------

Release 3.0 is a new layout, placed and routed anew inside release 2.2's
outline, so every mask changes against release 2.2.

4. Power
========

The block's supply pins are its TopMetal1 straps over the whole L, 51 for VDD
and 51 for VSS (pin order file of views run v10). Each strap is 3.2 um wide
and runs north to south, VDD and VSS alternate 37.8 um apart, and each net
repeats every 75.6 um. The straps of
the southeast arm end 1.64 um below the notch. Two of each net are short
straps beside the notch's west edge (VDD at x = 2,461.64 um, VSS at
2,468.20 um), level with the two reorder rows from y = 1,239 to 1,490 um and
from 1,633 to 1,875 um. The chip's TopMetal2 grid lands
on them by vias and must cover both nets over the whole L. The block draws no
TopMetal2 and keeps all its signals at TopMetal1 and below.

The chip grid must keep 5 um between TopMetal2 lines where one is wider than
5 um and they run side by side for over 50 um (the kit's TM2.bR), in straps
and rings too. The block adds no TopMetal2 shape that this rule could meet.

The static drop limit of 3% per rail is the block's own share. The chip's
drop up to the landing vias adds to it, so the chip's budget must leave the
block its 3%. The following table gives the block's figures at each grade
(sign-off runs s21 at 144 MHz and s23 at 128 MHz). Release 2.2's worst drop
was 0.061 % at 144 MHz and 0.054 % at 128 MHz (runs s15 and s16).

==============================  ==========================  ==========================
Figure                          144 MHz                     128 MHz
==============================  ==========================  ==========================
Static drop, VDD (worst rail)   0.060 % (0.721 mV)          0.053 % (0.641 mV)
Static drop, VSS                0.054 % (0.643 mV)          0.048 % (0.571 mV)
Limit, each rail                3 %                         3 %
Power on the workload           81.1 mW (clock 22.1 mW)     72.1 mW (clock 19.7 mW)
==============================  ==========================  ==========================

The drop was computed with the supply fed over every TopMetal1 strap, which
is the best case of the chip's grid. A sparse TopMetal2 grid raises it. The
power is that of the typical corner alone, with switching activity from a
simulation without cell delays, so glitch power is left out. Section 1
compares it with release 2.2.

5. Clocks
=========

5.1 Clock Pins
--------------

``core_clk`` runs at 144 MHz (6.944 ns) or 128 MHz (7.8125 ns) by grade and
``pclk`` at 50 MHz (20 ns),
asynchronous to each other. ``core_clk`` enters on the south edge and ``pclk``
on the north edge with the APB pins. In scan shift both clock pins carry the
tester's 25 MHz clock (40 ns). The block's trees balance their own sinks from
the pin. The SRAM clock pins are fed ahead of the register tree, by a lead
whose bound the specification (section 9) derives at each corner from the read
and hold paths that the lead serves. The SRAM clocks take a feed of their
own from the ``core_clk`` pin. The clock report of the own checks on the
final layout found every SRAM clock pin within its bound at the three
corners, with the smallest margin at the fast corner (a lead of 0.349 ns
against a bound of 0.300 ns, index table bank 1, and 0.350 ns at bank 0).
The root buffers stand beside their clock
pins, so the load of the ``pclk`` pin is its tree's root buffer and a short
wire, and that of the ``core_clk`` pin is two root buffers, of the register
tree and of the SRAM feed, and a short wire.

The following table gives the clock arrivals at each corner (views run v10).
The mean is that of the register clock pins, midway between early and late,
with 5% OCV, as the stand-alone SDC states it. The earliest and latest are
the model's clock tree paths at the smallest input slew, rise and fall, and
the pin load is the model's pin capacitance.

=========  =================  ===================  =================  =================  ==============
Corner     core_clk mean      core_clk earliest,   pclk mean          pclk earliest,     Pin load
                              latest                                  latest             core_clk, pclk
=========  =================  ===================  =================  =================  ==============
slow       2.1609 ns          0.839, 2.312 ns      0.3946 ns          0.335, 0.363 ns    36.7, 18.7 fF
typical    1.3796 ns          0.558, 1.461 ns      0.2521 ns          0.216, 0.237 ns    38.5, 19.5 fF
fast       0.9343 ns          0.393, 1.011 ns      0.1742 ns          0.152, 0.164 ns    40.6, 20.6 fF
=========  =================  ===================  =================  =================  ==============

Sign-off run s21 took its own mean over the port registers and read 2.190,
1.395 and 0.947 ns for ``core_clk`` and 0.394, 0.252 and 0.174 ns for
``pclk`` (slow, typical, fast), within 0.029 ns of the table. The func and
shift modes gave the same means in both runs. Release 2.2's ``core_clk``
means were up to 0.042 ns later (views run v09).

5.2 Port Budgets
----------------

The specification's port delays count from the mean clock arrival at the
block's registers, not from the clock pin. Counted from the clock edge at the
block's pin, an input may therefore arrive up to the budget plus the mean
arrival after the edge, and an output leaves the outside logic the budget less
the mean arrival before the next edge. The following table gives the budgets, which the
specification derives in its section 12.

==========================  ===============  ===============  =====================
Interface                   Input delay      Output delay     Clock
==========================  ===============  ===============  =====================
AXI4 read master            3.5 ns, min 0    3.5 ns, min 0    core_clk
Descriptors                 2.8 ns, min 0    2.8 ns, min 0    core_clk
APB and apb_irq             11 ns, min 0     11 ns, min 0     pclk
scan ports of chains 0-14   3.5 ns, min 0    3.5 ns, min 0    core_clk (func mode)
scan ports of chain 15      11 ns, min 0     11 ns, min 0     pclk (func mode)
Every port, shift mode      10 ns, min 0     10 ns, min 0     its chain's clock
==========================  ===============  ===============  =====================

Each input is driven by a ``sg13g2_buf_4`` and each output carries 10 fF.
Every data and reset input reaches a single buffer beside its pin, and every
output that logic drives leaves a buffer beside its pin. The model of views
run v10 gives the largest data input load at the slow corner as 27.3 fF
(``desc_ready``). The largest of all is ``scan_en`` with 46.2 fF, which
switches only in test, and ``test_mode``, which must be a static level, loads
its pin with 8.1 fF.

The port registers are placed at the mean arrival. After the tree, early
port registers take delay cells ahead of their clock pins and late ones move
to an earlier branch, and every scan chain starts and ends on a flip-flop
outside the clock gates, because those flip-flops are port registers too. In
sign-off run s21 the port registers lay within 0.151 ns of the mean for
``core_clk`` (limit 0.5 ns, 268 registers) and 0.005 ns for ``pclk`` (limit
0.6 ns, 88 registers) at the slow corner, and the register clock pins saw
at most 114.96 ps of slew at the typical corner (limit 150 ps). Release 2.2
read 0.238 ns and 113.27 ps (run s15). Since release 2.1 the tree aims its
leaves at 0.18 ns of slew at the slow corner and takes smaller buffers
(specification, section 14), and the clock slew check of the own checks read
at most 0.180 ns at the register clock pins of the final layout at that
corner.

5.3 Stand-alone SDC
-------------------

The committed SDC finds the mean arrival with the sign-off command's helper,
which integration does not have. Each file in ``build/views/sdc`` is that SDC
with the helper left out and every port delay written as a number, the budget
plus the mean arrival of its clock at that corner for inputs and the budget
less it for outputs. The arrival stands in a comment above each interface.
The committed func SDC takes the ``core_clk`` period from its mode, so each
grade's func file states its own period (6.944 or 7.8125 ns) as a number. The
func and shift modes and both grades gave the same arrivals (views run v10).

The committed SDC refers each delay to the register nearest the mean, whose
early or late arrival it takes with the derates. The stand-alone SDC takes
the mean itself. In views run v10 its port slacks at the inputs were up to
0.108 ns larger than those of the committed SDC at the slow corner, 0.069 ns
at typical and 0.047 ns at fast, and at the outputs up to 0.020 ns smaller
at the slow corner (``apb_prdata[21]``, setup), 0.005 ns at typical and
0.047 ns at fast (``desc_data[61]`` at 144 MHz and ``desc_data[64]`` at
128 MHz, setup), at both grades. Sign-off judges the block with the
committed SDC.

6. Timing Model
===============

The model is one Liberty cell ``sacile_t2p`` for each corner, written from the
routed layout and its corner SPEF in a session with that corner alone, from
the stand-alone func SDC of the 144 MHz grade without its driving cells. The
same file serves the 128 MHz grade (section 2.1). It holds setup and hold
checks at the inputs and clock-to-output arcs at the outputs against
``core_clk`` and ``pclk``, the clock pins' load and pulse-width limits, and
the L's area.

The model must be timed with the chip's 5% cell derates on its instance, as
the block was signed off. Its clock-to-output arcs are not derated, and its
setup and hold checks already hold the block's own derates. The Liberty check
of section 2.3 timed it so. Each arc appears twice, and the group with an
``sdf_cond`` holds the early times. Test-mode pins (``scan_en``,
``test_mode``) have no arc, because the func mode holds them, and
``apb_penable``, ``apb_pprot`` and the constant outputs listed in the
sign-off configuration have none either. A crossing exception that names a
``-to`` clock is left out of the model, which can only make it tighter. The
reset pins carry the block's own reset bound instead of a setup arc
(section 7.2).

The model of views run v10 carries a minimum ``core_clk`` period of
6.742 ns at the slow corner, 4.107 ns at typical and 2.743 ns at fast, so the
144 MHz period of 6.944 ns meets it at every corner. Release 2.2's model
carried 6.790 ns at the slow corner (views run v09).

6.1 Agreement with the Block
----------------------------

The model agrees with the block's full timing within 5.5 ps at every AXI,
descriptor, APB, scan and reset port, every corner and both grades (section
2.3, views run v10), against the check's tolerance of 0.02 ns. The tolerance
holds because no port has a long net behind its pin. The model gives such a
net only as a lumped pin capacitance, and in release 1.0 eight APB inputs
with 0.11 to 0.19 pF behind the pin, and the ``pclk`` pin with its root
buffer 578 um away, made the model differ by up to 39.4 ps (views run v03). A chip that times the block with the model needs no
margin beyond its own for the model's error.

7. Resets
=========

7.1 Reset Rules
---------------

The block has three resets, each active low and asserted asynchronously at the
pin.

* ``core_rst_n`` resets the core. The block samples it at core_clk edges, so
  ``core_clk`` must run while it is asserted.
* ``m_axi_aresetn`` must be connected to the ARESETn that resets the fabric
  port this block reads from. It clears the AR output register and the
  outstanding-burst counts at once, and resets the core as well. The fabric
  port must be reset whenever it is asserted, because the block then forgets
  every burst it had outstanding, and a fabric that still returned data would
  deliver beats that no requester expects.
* ``presetn`` resets the APB side.

Any order of assertion and release is allowed, and each reset may be asserted
alone. ``core_rst_n`` asserted alone, with the fabric running, is safe in any
cycle of any transfer: the block discards the beats it is still owed and holds
a presented AR until the fabric accepts it. An APB access whose setup falls
within 5 pclk edges of the release of ``core_rst_n`` may end with PSLVERR and
no effect, so software waits 5 pclk cycles after the release before its first
access.

The core reset tree clears the requesters within the cycle after a core_clk
edge, and in that cycle the AR output register, which only ``m_axi_aresetn``
clears, takes nothing from them: the last stages of both core reset
synchronizers, ahead of the tree, stop its loads (SACILE-T2P Tier-2 Packet
Parser, section 7.2). The reset clear check of the own checks traces the
clear arcs on the final layout at every corner. With those stages low, no
clear reaches any of the 150 registers that the fabric reset clears, and
with them left free, 49 are reached, at a worst slack of -1.176 ns at the
slow corner and 144 MHz.

The following table gives the minimum lengths, with both clocks running
(SACILE-T2P Tier-2 Packet Parser, section 7.2, which also gives the release
windows).

==============  ==========  =================================================
Reset           Minimum     Covers
==============  ==========  =================================================
core_rst_n      80 ns       4 pclk cycles (11 core_clk cycles)
m_axi_aresetn   80 ns       as core_rst_n
presetn         40 ns       2 pclk cycles (5 core_clk cycles)
==============  ==========  =================================================

7.2 Reset Timing
----------------

Inside the block each reset is bounded to one core_clk period (6.944 ns in
the 144 MHz grade, 7.8125 ns in the 128 MHz grade) from its pin to every
synchronizer stage it reaches, without clock latency and without a hold
check. The chip must give the path from its reset source to the pin the rest
of that period. The following table gives the slack that the block's own
paths leave in that bound at 128 MHz (views run v10, stand-alone SDC). At
144 MHz each figure is 0.8685 ns smaller. Sign-off run s23 gave the same
ends, within 0.001 ns. The farthest end of ``m_axi_aresetn`` is now
``u_fabric_reset_sync.stage_1``, where in release 2.2 it was
``u_core_fabric_reset_sync.stage_1`` (views run v09).

==============  ==========  ==========  ==========  ==========================================
Reset           slow        typical     fast        Farthest end
==============  ==========  ==========  ==========  ==========================================
core_rst_n      7.256 ns    7.475 ns    7.601 ns    ``u_core_reset_sync.stage_1``, D
m_axi_aresetn   7.100 ns    7.385 ns    7.541 ns    ``u_fabric_reset_sync.stage_1``, RESET_B
presetn         7.391 ns    7.561 ns    7.651 ns    ``u_apb_reset_sync.stage_1``, RESET_B
==============  ==========  ==========  ==========  ==========================================

Every farthest end is the first stage of a reset synchronizer, which the
func mode uses. The bound has no ``-to``, so the timer also ends it at the
pin input of each synchronizer's test-mode bypass, since release 3.0 an
instantiated mux2 cell (``u_bypass``), which the func mode's constant on
``test_mode`` blocks. On release 3.0's layout every such end leaves more slack
than the first stage, so the views' bound of each reset is that of the paths
that the func mode uses and holds no margin for a blocked end. The following
table gives both at the slow corner and 128 MHz. The bound is the views'
figure above, and the other two columns come from the func timing of
sign-off run s23. ``scripts/reset_bound.tcl`` (run c02, on release 2.1) was
not run on release 3.0's layout.

==============  ==========  =================  ==============================================
Reset           Bound       Through used ends  Nearest blocked end
==============  ==========  =================  ==============================================
core_rst_n      7.256 ns    7.256 ns           7.618 ns, ``u_core_reset_sync.u_bypass/A1``
m_axi_aresetn   7.100 ns    7.101 ns           7.337 ns, ``u_fabric_reset_sync.u_bypass/A1``
presetn         7.391 ns    7.390 ns           7.625 ns, ``u_apb_reset_sync.u_bypass/A1``
==============  ==========  =================  ==============================================

Release 1.2 differed. Its ``m_axi_aresetn`` pin reached the blocked bypass
input of a test-mode multiplexer over about 2 ns of buffers, so the bound of
its views (5.341 ns at the slow corner, views run v06) was 1.68 ns below
that of the farthest end in use (7.020 ns). In the model of release 3.0 the
falling ``presetn`` table ends at the blocked ``u_apb_reset_sync.u_bypass/A1``,
with less delay than the rising table (views run v10).

Behind the synchronizers, the reset of every register meets recovery and
removal against its own clock. The following table gives the worst slacks of
the func mode at each grade (sign-off runs s21 and s23). The worst recovery
ends are bits of ``u_axi_read.rem_len_q``, behind the fabric reset's
synchronizer. Release 2.2's recovery slacks at 144 MHz were 1.958, 3.801 and
4.839 ns (run s15).

==================  ==========  ==========  ==========
Check               slow        typical     fast
==================  ==========  ==========  ==========
recovery, 144 MHz   1.663 ns    3.574 ns    4.717 ns
recovery, 128 MHz   2.532 ns    4.443 ns    5.586 ns
removal             0.791 ns    0.455 ns    0.277 ns
==================  ==========  ==========  ==========

The model gives each reset pin a setup check against its clock whose value
is the block's bound, the delay from the pin to its farthest end plus the
check there, by the input slew of the pin. A chip that bounds each reset by
a maximum delay without clock latency, as the block does, reads the figures
above from the model, within 0.5 ps (views run v10). Timed as an ordinary
setup check with clock latency, the arc is pessimistic by the block's
internal clock latency. Views up to run v05 held the setup arc that the
model writer derives, which read 0.47 to 1.23 ns more slack than their port
report, and 2.89 ns more than the bound of ``m_axi_aresetn`` at the slow
corner.

8. Test
=======

The design has full scan with 16 chains, every flip-flop on a chain, and no
chain crosses a clock domain or ends on a synchronizer's first stage. In
release 3.0 the chains hold 29,606 flip-flops, the 137 spare flip-flops among
them, with 1,967 on each of chains 0 to 14 but 1,968 on chains 7 and 14, and
99 on chain 15 (scan shift check of the own checks). The final netlist holds
as many scan flip-flops, 28,424 ``sg13g2_sdfrbpq_1`` and 1,182
``sg13g2_sdfrbpq_2`` by cell name. Release 2.2 held 29,599 (runs s15 and
s16), four of its spare flip-flops holding DEC_MASK. Release 3.0 adds
DEC_MASK's four register-file flip-flops (``u_apb_regs.u_core.dec_mask``) and
the three of the count of frames in flight
(``u_apb_regs.u_core.frames_in_flight``). The shift simulation on the final
layout flushed every chain with no error. The following table gives the
chains of release 3.0 as traced from ``scan_in`` through the port buffers to
``scan_out`` in the final netlist of layout run l03, which agrees with the
scan stitch's log.

=====  ========  ======  ===============================================  ==============================================
Chain  Clock     Length  First flip-flop                                  Last flip-flop
=====  ========  ======  ===============================================  ==============================================
0      core_clk  1,967   u_apb_regs.u_core.u_req_sync.stage[0]            u_apb_regs.u_core.core_ready
1      core_clk  1,967   u_apb_regs.u_core.u_alive_sync.stage[0]          u_apb_regs.u_core.ack_toggle
2      core_clk  1,967   u_apb_regs.u_core.core_alive                     u_apb_regs.u_core.u_alive_sync.stage[1]
3      core_clk  1,967   u_apb_regs.u_core.u_req_sync.stage[1]            u_apb_regs.u_core.u_req_sync.stage[2]
4      core_clk  1,967   u_queue.t_read_port                              u_queue.t_we
5      core_clk  1,967   u_queue.t_en                                     u_queue.t_read_macro
6      core_clk  1,967   u_queue.pool[7]                                  u_queue.pool[4]
7      core_clk  1,968   u_queue.pool[2]                                  u_drain.lq_wp[2]
8      core_clk  1,967   u_drain.lq_wp[0]                                 u_drain.tv[2]
9      core_clk  1,967   u_queue.pool[13]                                 u_queue.pool[0]
10     core_clk  1,967   u_queue.pool[12]                                 u_queue.pool[18]
11     core_clk  1,967   u_drain.tv[0]                                    u_drain.lq_wp[1]
12     core_clk  1,967   u_queue.pool[5]                                  u_queue.pool[1]
13     core_clk  1,967   u_drain.tv[1]                                    u_queue.pool[11]
14     core_clk  1,968   u_queue.pool[3]                                  u_queue.pool[14]
15     pclk      99      u_apb_regs.u_port.u_alive_sync.stage[0]          u_apb_regs.u_port.apb_prdata[6]
=====  ========  ======  ===============================================  ==============================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The flip-flop names are
those of the netlist without the cell suffix the synthesis adds.

No chain is inverted. ``scan_en`` high makes every flip-flop take its scan
input and enables every clock gate. ``test_mode`` high makes every reset
synchronizer pass its pin directly, so the reset pins drive the flip-flops in
test. Both must be held low in the func mode, and both are high in shift.
The functional outputs are not held during shift.

The 13 SRAM macros have no test access. Their BIST inputs are tied inactive,
the bit-mask inputs high and A_DLY (and B_DLY) high inside their wrappers, so
scan covers the logic around them only and memory test is the chip's to add if
it is needed.

9. Estimates
============

The following figures rest on a model or a derivation rather than on the
block's sign-off, and are estimates:

* every timing figure read from the Liberty model, within 0.0055 ns of the
  block's full timing at every AXI, descriptor, APB and scan port, and at
  the reset pins within 0.0005 ns where the chip bounds them as the block
  does (views run v10, section 7.2),
* the slow and fast corner SPEFs, which scale the nominal extraction,
* the static drop, which assumes the supply fed over every TopMetal1 strap.

Two figures are of the typical corner alone: the power on the workload, with
activity from a simulation without cell delays, and the clock-pin slew,
which the specification limits at that corner. Every macro has slow, typical
and fast Liberty views, so no timing figure rests on a typical-only view.
