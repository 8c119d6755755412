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

These notes describe release 2.2, the block at 144 MHz and 128 MHz. Its
layout on commit 604de4f passed sign-off run s15 at 144 MHz and
sign-off run s16 at 128 MHz, and its hand-off views of both grades are views
run v09, built from that layout. Release 2.2 is release 2.1 (commit 3c3e740,
sign-off run s14, views run v08) with one more register, DEC_MASK (section
1.1), which ECO 2 made in the metal and via layers alone from release 2.1's
spare cells (section 3.2). Every cell keeps its place and orientation, and
the outline, ports, pin shapes, pin layers, pin order, supply straps and
clock tree are those of release 2.1 (section 2.4), which equal those of
releases 2.0 and 1.2. Release 2.2 is therefore a drop-in for these releases,
and the block's place in the chip's floorplan and the chip's wiring to its
pins stay. Sections 3 to 7 give release 2.2's figures, read from views run
v09 and sign-off runs s15 and s16, and each table names its run once.

Release 2.2 keeps the ports and both fixed latencies (index-table lookup to
AR request 4 cycles, in-order record to descriptor 5 cycles, as
``LAT_INDEX_AR`` and ``LAT_RECORD_DESC`` read them in the testbench of
sign-off runs s15 and s16). With DEC_MASK at 0 it behaves as release 2.1.
Since release 2.0 the merge takes the owner of the expected packet from its
own precinct FIFO only, so a precinct that the dispatcher hands over while
no later precinct is queued owns one cycle later than in release 1.2
(specification, section 4.4). At the ports this can only delay the first
records of such a precinct by a cycle, and the largest ``LAT_RECORD_DESC``
sample does not change.

Release 2.1, the base of release 2.2, changed the block inside its outline
alone. It added 137 groups of spare cells for metal-only fixes (section 3.2),
and every register bank of 8 bits or more that loads under an enable, and the
queue's free map, loads through a clock gate of its own (specification,
section 14). The final netlist of sign-off run s14 holds 1,222 clock gates,
137 of them in the spare groups, against 887 in release 2.0 (run s11). Release
2.2 adds no cell. Its final netlist (sign-off runs s15 and s16) holds the same
1,222 clock gates, four of the spare ones now clocking DEC_MASK. Release 2.1's
abstract keeps the outline, pin shapes and pin order of releases 1.2 and 2.0,
with antenna figures and obstructions that follow its new routing, and release
2.2's abstract and pin order file are identical to release 2.1's (section
2.4). The following table gives the power by grade at the typical corner
(section 4).

==========  ========================  ========================  ===========================
Grade       Release 2.0 (run s11)     Release 2.1 (run s14)     Release 2.2 (runs s15, s16)
==========  ========================  ========================  ===========================
144 MHz     118.3 mW (clock 34.7 mW)  81.0 mW (clock 21.7 mW)   81.0 mW (clock 21.7 mW)
128 MHz     105.2 mW (clock 30.9 mW)  72.1 mW (clock 19.3 mW)   72.1 mW (clock 19.3 mW)
==========  ========================  ========================  ===========================

Release 2.1 draws less power on the workload than release 2.0. Release 2.2
draws the same as release 2.1 within 0.01 mW (81.006 against 80.999 mW at
144 MHz, 72.069 against 72.063 mW at 128 MHz).

1.1 Decoder Mask
----------------

Release 2.2 adds the register DEC_MASK at APB address 0x030. While bit d of
its field [3:0] is set, the dispatcher offers no new precinct to header
decoder d, and the other decoders share the frame. Its fields, reset and
access rules are given in the interface document (SACILE-T2P Interface,
section 3.5). In earlier releases the address answers PSLVERR.

The register's paths are one ``core_clk`` cycle long. The path and slew
report of ECO 2 on the final layout gives at least 0.993 ns of setup slack
(``prec_ready`` through the cut into the request, 144 MHz, slow corner) and
0.159 ns of hold slack (fast corner) at both grades and every corner, and at
most 0.322 ns of slew on the new nets. The worst data-net slew of sign-off
runs s15 and s16 is now 0.583 ns against the slow corner's limit of 0.6 ns,
at the input of the mux2 that cuts decoder 2's request. Release 2.1's worst
was 0.462 ns at an SRAM data pin whose limit is 0.595 ns (run s14).

The register's four flip-flops are spare flip-flops of release 2.1 and stay
on their scan chains (section 8), so a scan test can leave any mask in them,
and a mask with every bit set holds the frame. A core reset (``core_rst_n``
or ``m_axi_aresetn``) must therefore follow scan test, before functional
use, to clear the mask. ``presetn`` alone leaves it.

2. Hand-off Views
=================

2.1 Views
---------

``make views`` builds every view into ``build/views`` from the final database
(``VIEWS_FROM``, by default the flow's ``6_final``). ``make signoff`` builds
release 2.1's views into ``build/views`` and, with ``make eco2-views``,
release 2.2's from the ECO's final database into ``build/eco2/views``. The
block has two speed grades, 144 MHz and 128 MHz, which differ in the
``core_clk`` period alone and share one layout. The following table lists
the files and the grades that each serves.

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

The pin order file of views run v05 is identical to that of release 1.1 (views
run v04), and the abstract differs from release 1.1's only in the antenna
figures of five input pins (``make views-compare``, section 2.4). Pin
shapes, layers, obstructions and the outline are unchanged. The port
buffers of four APB inputs are among the weak data drivers that ECO 1
resized where they stand (``sg13g2_buf_1`` to
``sg13g2_buf_2``), which raises their gate area, and the port nets of three of
them were routed again. The port net of ``scan_in[12]`` was routed again with
more Metal4 wire behind an unchanged buffer. The following table lists every
changed figure of the abstract, with areas in um2 and the ratios rounded.

====================  =====================================  ===================  =================
Pin                   Figure                                 Release 1.1 (v04)    Release 1.2 (v05)
====================  =====================================  ===================  =================
``apb_paddr[9]``      ANTENNAGATEAREA, Metal4                0.1807               0.2132
                      ANTENNAPARTIALMETALAREA, Metal4        4.137                0.053
                      ANTENNAPARTIALMETALSIDEAREA, Metal4    18.7965              0.4185
                      ANTENNAMAXAREACAR, Metal4              33.25                26.07
                      ANTENNAMAXSIDEAREACAR, Metal4          152.55               119.98
                      ANTENNAMAXCUTCAR, Via4                 0.5993               0.5080
``apb_pstrb[1]``      ANTENNAGATEAREA, Metal3                0.1807               0.2132
                      ANTENNAPARTIALMETALAREA, Metal2        2.7119               2.5439
                      ANTENNAPARTIALMETALAREA, Metal3        1.210                0.922
                      ANTENNAPARTIALMETALSIDEAREA, Metal2    12.3795              11.6235
                      ANTENNAPARTIALMETALSIDEAREA, Metal3    5.625                4.329
                      ANTENNAMAXAREACAR, Metal3              8.22                 5.69
                      ANTENNAMAXSIDEAREACAR, Metal3          38.92                27.06
                      ANTENNAMAXCUTCAR, Via3                 0.3996               0.3387
``apb_pwdata[11]``    ANTENNAGATEAREA, Metal5                0.1807               0.2132
                      ANTENNAMAXAREACAR, Metal5              63.15                52.70
                      ANTENNAMAXSIDEAREACAR, Metal5          288.05               240.24
                      ANTENNAMAXCUTCAR, TopVia1              0.7991               0.6773
``apb_pwdata[22]``    ANTENNAGATEAREA, Metal4                0.1807               0.2132
                      ANTENNAPARTIALMETALAREA, Metal4        6.153                6.321
                      ANTENNAPARTIALMETALSIDEAREA, Metal4    27.8685              28.6245
                      ANTENNAMAXAREACAR, Metal4              61.28                54.61
                      ANTENNAMAXSIDEAREACAR, Metal4          278.66               247.73
                      ANTENNAMAXCUTCAR, Via4                 0.5993               0.5080
``scan_in[12]``       ANTENNAPARTIALMETALAREA, Metal4        2.961                12.511
                      ANTENNAPARTIALMETALSIDEAREA, Metal4    13.5045              56.6595
                      ANTENNAMAXAREACAR, Metal4              151.92               74.28
                      ANTENNAMAXSIDEAREACAR, Metal4          687.52               338.18
====================  =====================================  ===================  =================

A chip that checks antennas with the abstract must read the figures of
release 2.2 (views run v09), which equal release 2.1's and differ from
release 2.0's in 1,748 antenna and obstruction figures (section 2.4).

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

The following table gives the results on the layout of release 2.2 (views
run v09). Each Liberty row holds the checks of both grades, which gave the
same differences. The largest differences of release 2.1 (views run v08)
were 3.3, 4.2 and 5.5 ps at the fast, typical and slow corners.

==================  ========  ====================  =================================  ===============================
Check               Corner    Compared              Largest difference                 Result
==================  ========  ====================  =================================  ===============================
LEF                 all       360 pins, outline,    none                               pass
                              notch
Liberty             fast      665 slacks,           3.3 ps (desc_data[75], setup)      pass at 144 and 128 MHz
                              334 ports
Liberty             typical   665 slacks,           4.3 ps (desc_data[83], setup)      pass at 144 and 128 MHz
                              334 ports
Liberty             slow      665 slacks,           5.6 ps (desc_data[64], setup)      pass at 144 and 128 MHz
                              334 ports
==================  ========  ====================  =================================  ===============================

The reset pins have a setup slack only, and agreed within 0.6 ps (section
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

``make eco2-views-compare`` compares release 2.2's views in
``build/eco2/views`` with release 2.1's in ``build/views``. The following
table gives the comparisons made so far. The base is release 1.2 (views run
v05) in the first four rows, release 2.0 (views run v07) in the fifth and
release 2.1 in the last, and release 1.1's abstract and pin order were
rebuilt from its layout in sign-off run s06 by ``make views-abstract``.

==============================  ============================================  ========
Views                           Differences listed                            Result
==============================  ============================================  ========
release 1.2 (v05), itself       none                                          pass
release 1.2 (v06)               none                                          pass
release 1.1 (s06 layout)        28 antenna figures of five input pins         pass
                                (section 2.1)
release 2.0 (v07, run s11)      1,819 antenna and obstruction figures; the    pass
                                outline, pin shapes and pin order are equal
release 2.1 (v08, run s14)      1,748 antenna and obstruction figures; the    pass
                                outline, pin shapes and pin order are equal,
                                and the pin order file is identical
release 2.2 (v09, s15, s16)     none; the abstract and the pin order file     pass
                                are identical to release 2.1's, byte for
                                byte
==============================  ============================================  ========

In the last row the base is release 2.1's views as the build of sign-off
runs s15 and s16 rebuilt them from release 2.1's layout. Their abstract and
pin order file are byte-identical to those of views run v08, and so are
release 2.2's.

3. Outline, Notch and Pins
==========================

3.1 Outline and Notch
---------------------

The bounding box is 3,719.52 x 2,479.68 um and the notch at its northeast
corner is 1,239.84 x 1,239.84 um. The L covers 7,686,016 um2, which is the
timing model's cell area. These figures, and the obstructions below, are
those of the abstract of views run v09, which is identical to that of views
run v08. The notch is a full keep-out in the block: no cell, wire, supply
strap or pin. It belongs to the key store, which keeps its own fenced
area there.

The abstract describes the L by two OVERLAP rectangles, so a placer sees the
notch as free. The obstructions on Metal1 to TopMetal1 cover the L but stop
one minimum spacing of their layer short of the notch's two edges (0.18 um on
Metal1, 0.21 um on Metal2 to Metal5 and 1.64 um on TopMetal1). The router kept
that spacing to the notch's own obstructions, so the key store may abut the
notch's edges on every layer. The abstract has no obstruction on TopVia2 or
TopMetal2. Chip routing over the notch does not cross the block.

Inside the block, the two reorder-buffer rows stand 30.6 um off the notch's
west edge (final layout of sign-off runs s15 and s16), where nets between the
two arms run north along it, and the two macros of each row stand 200 um apart
around a routing channel with a placement blockage. The decoders are held in
placement regions only until placement ends. None of this changes the
abstract.

The block carries no metal or active fill and no TopMetal2, and the TopMetal2
check of release 2.2 found no TopMetal2 shape in its GDS. The kit's density
rules (minimum density of each layer over the block and filler density in
windows) fail on the block alone and are left to the chip's fill over the
whole die. DRC run d02 gave 222 such markers on the GDS of release 1.1, and
run d04 gave 219 on the GDS of run f11, a 144 MHz layout that came before
release 2.0's. The kit's offgrid rule for Metal1 pins marks 8,704 points on
the pin shapes of the nine single-port SRAM macros (runs d02 and d04). The
macros' own layouts from the kit give the same markers when checked alone, so
a chip DRC will show them wherever these macros are used. The kit's extra
rules (run d03, release 1.1) add one Metal2 endcap marker (M2.c1) inside
``RM_IHPSG13_2P_ROWDEC7``, the row decoder cell of the two-port SRAM macros.
On release 2.1's GDS, run d07 finished every table but the extra rules and
gave 220 density markers and the same 8,704 offgrid markers. The extra rules
have not run to their end on the GDS of release 2.1 or 2.2 (runs d07 to d11),
and were left out of run d04 as well. The standard DRC of
sign-off runs s15 and s16 found no violation on release 2.2's GDS, as that of
run s14 found none on release 2.1's.

3.2 Spare Cells
---------------

Release 2.1 holds 137 groups of spare cells for metal-only ECOs, named
``spare_NNN_*``, as the specification's section on spare cells describes. Each
group's scan flip-flop is clocked through a clock gate of its own whose enable
is the flip-flop's output, so an ECO that uses the flip-flop moves that enable
to its logic or to a high level. ECO 2 takes 39 cells from 18 of these groups
for release 2.2 (specification, section 14.1). The following table gives the
groups by area of the floorplan and by placement region, from the placed
layout of sign-off run s13, which is that of run s14 because run s14 rebuilt
only the last routed repair. The floorplan check on release 2.2's final layout
counts the same groups by area and gives those that release 2.2 uses and
leaves. A group counts where its centre stands, and the decoder and fetch-unit
regions lie inside the southwest corner and the southeast arm. A group counts
as used when ECO 2 takes any of its cells.

=============================  ======  ====  ====
Area or placement region       Groups  Used  Left
=============================  ======  ====  ====
Southwest corner               74      11    63
Southeast arm                  21      1     20
Northwest arm, west part       27      6     21
Northwest arm, east part       15      0     15
Whole block                    137     18    119
decoder_0                      18      0     18
decoder_1                      16      1     15
decoder_2                      16      0     16
decoder_3                      16      6     10
fetch_unit                     5       0     5
merge_grant                    0       0     0
pclk_half                      1       0     1
=============================  ======  ====  ====

The six used groups of the northwest arm's west part stand beside the
register file and hold the mask's flip-flops and its selects (groups 095,
096, 097, 101, 102 and 103). Eight groups carry the mask wires' second and
third repeaters across the southwest corner, six of them in decoder_3
(groups 058, 059, 070, 086, 087 and 088), one in decoder_1 (group 042) and
one outside the regions (group 076). The mux2 of four groups beside the
dispatcher cuts the decoders' requests, three of them in the southwest
corner outside the regions (groups 026, 044 and 045) and one in the
southeast arm (group 046). The regions' membership was read from the
placement groups of release 2.1's placed layout.

A used group keeps its other cells for a later fix. ECO 2 took the
``sg13g2_buf_4`` of 14 of the 18 groups and the mux2 of nine, and the
flip-flop and clock gate of the four groups that hold the mask. The 119
unused groups are as in release 2.1, with every cell on its ties and each
flip-flop's clock gate shut in the functional mode.

On the placed layout of run s13 a logic cell lies 72 um from the nearest
group's centre on average and 273 um at most (a port buffer at the die's
edge), and 99.6 % of the logic cells lie within 150 um of one. On the final
layout of run s14, with the buffers of the last routed repair, the mean is
73 um and the largest 287 um (``rebuffer6229``), and 99.6 % of the logic
cells still lie within 150 um of a group. The floorplan check on release
2.2's final layout gives the same three figures, because it measures to
every group's centre, used or not. The reach of the 119 unused groups alone
was not measured.

3.3 Pins
--------

Every signal pin is a 0.2 x 0.72 um shape on the die edge, on Metal2, Metal3
or Metal4. The following table gives the edge of each interface, with the
extent of its pins in the layout of release 2.2 (pin order file of views run
v09, identical to that of release 2.1 and equal to those of releases 1.2 and
2.0). The north pins lie west of the notch, and no pin is on the east edge
or on the notch's two edges.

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

3.4 Layers Changed by Release 2.2
---------------------------------

Release 2.2 differs from release 2.1 in the metal and via layers from Metal1
to Metal5 alone, so its masks are release 2.1's but for those nine layers.
The following table gives the layer-by-layer comparison of the two GDS files
(``make eco2-compare-gds`` in the build of sign-off runs s15 and s16), with
the area of each layer's difference. The pin and label shapes of every
metal layer are equal.

=====================================  ==========================  ====================
Layers                                 Result                      Difference (um2)
=====================================  ==========================  ====================
Metal1                                 changed                     47.3
Metal2                                 changed                     248.8
Metal3                                 changed                     617.8
Metal4                                 changed                     2,209.5
Metal5                                 changed                     1,910.9
Via1, Via2, Via3, Via4                 changed                     5.4, 11.8, 6.6, 5.7
TopVia1, TopMetal1                     equal                       0
TopVia2, TopMetal2                     no shape in either file     0
Base layers (Activ to prBoundary)      equal                       0
=====================================  ==========================  ====================

The touched nets are routed on Metal2 to Metal5, so Metal1 changes only where
a new Via1 lands on a cell pin. The plan aimed at Metal2 to Metal4, but the
router lifts the long mask wires to Metal5 (runs e03 to e07). The frozen
check of sign-off runs s15 and s16 found no change against release 2.1's
final layout in the ports, pin shapes, pin order, outline, base layers,
clock tree or TopVia1 to TopMetal2, so every cell stands as in release 2.1.

4. Power
========

The block's supply pins are its TopMetal1 straps over the whole L, 51 for VDD
and 51 for VSS (pin order file of views run v09). Each strap is 3.2 um wide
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
(sign-off runs s15 at 144 MHz and s16 at 128 MHz). Each equals release 2.1's
at the precision given (run s14).

==============================  ==========================  ==========================
Figure                          144 MHz                     128 MHz
==============================  ==========================  ==========================
Static drop, VDD (worst rail)   0.061 % (0.732 mV)          0.054 % (0.651 mV)
Static drop, VSS                0.048 % (0.573 mV)          0.042 % (0.509 mV)
Limit, each rail                3 %                         3 %
Power on the workload           81.0 mW (clock 21.7 mW)     72.1 mW (clock 19.3 mW)
==============================  ==========================  ==========================

The drop was computed with the supply fed over every TopMetal1 strap, which
is the best case of the chip's grid. A sparse TopMetal2 grid raises it. The
power is that of the typical corner alone, with switching activity from a
simulation without cell delays, so glitch power is left out. Section 1
compares it with releases 2.0 and 2.1.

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
own from the ``core_clk`` pin. The block's clock report on the final layout
of sign-off runs s15 and s16 found every SRAM clock pin within its bound at
the three corners, with the smallest margin at the fast corner (a lead of
0.335 ns against a bound of 0.243 ns, index table banks 0 and 1), as on
release 2.1's layout (run s14). The root buffers stand beside their clock
pins, so the load of the ``pclk`` pin is its tree's root buffer and a short
wire, and that of the ``core_clk`` pin is two root buffers, of the register
tree and of the SRAM feed, and a short wire.

The following table gives the clock arrivals at each corner (views run v09).
The mean is that of the register clock pins, midway between early and late,
with 5% OCV, as the stand-alone SDC states it. The earliest and latest are
the model's clock tree paths at the smallest input slew, rise and fall, and
the pin load is the model's pin capacitance.

=========  =================  ===================  =================  =================  ==============
Corner     core_clk mean      core_clk earliest,   pclk mean          pclk earliest,     Pin load
                              latest                                  latest             core_clk, pclk
=========  =================  ===================  =================  =================  ==============
slow       2.2026 ns          0.787, 2.453 ns      0.3993 ns          0.339, 0.365 ns    35.5, 19.9 fF
typical    1.4010 ns          0.500, 1.542 ns      0.2563 ns          0.220, 0.241 ns    37.4, 20.6 fF
fast       0.9397 ns          0.339, 1.032 ns      0.1781 ns          0.155, 0.168 ns    39.6, 21.5 fF
=========  =================  ===================  =================  =================  ==============

Sign-off run s15 took its own mean over the port registers and read 2.235,
1.422 and 0.953 ns for ``core_clk`` and 0.399, 0.256 and 0.178 ns for
``pclk`` (slow, typical, fast), within 0.032 ns of the table. The func and
shift modes gave the same means in both runs. Release 2.1's means were at
most 0.0006 ns smaller (views run v08, sign-off run s14), and its earliest
and latest arrivals and pin loads equal the table but for a latest
``core_clk`` arrival of 2.452 ns at the slow corner.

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
run v09, as that of run v08, gives the largest data input load at the slow
corner as 21.7 fF (``m_axi_arready``). The port buffer of ``scan_in[11]``,
which the last routed repair sized up to a ``sg13g2_buf_16``, loads its pin
with 24.3 fF. The largest of all is ``scan_en`` with 48.8 fF, which switches
only in test, and ``test_mode``, which must be a static level, loads its pin
with 7.9 fF.

The port registers are placed at the mean arrival. After the tree, early
port registers take delay cells ahead of their clock pins and late ones move
to an earlier branch, and every scan chain starts and ends on a flip-flop
outside the clock gates, because those flip-flops are port registers too. In
sign-off run s15 the port registers lay within 0.238 ns of the mean for
``core_clk`` (limit 0.5 ns, 268 registers) and 0.004 ns for ``pclk`` (limit
0.6 ns, 88 registers) at the slow corner, and the register clock pins saw
at most 113.27 ps of slew at the typical corner (limit 150 ps). Release 2.2
keeps release 2.1's clock tree, whose figures were 0.236 ns and the same
113.27 ps (run s14). Release 2.0 read 0.101 ns and 55.15 ps (run s11).
Release 2.1's tree aims its leaves at 0.18 ns of slew at the slow corner and
takes smaller buffers (specification, section 14).

5.3 Stand-alone SDC
-------------------

The committed SDC finds the mean arrival with the sign-off command's helper,
which integration does not have. Each file in ``build/views/sdc`` (for release
2.2 ``build/eco2/views/sdc``) is that SDC with the helper left out and every
port delay written as a number, the budget plus the mean arrival of its clock
at that corner for inputs and the budget less it for outputs. The arrival
stands in a comment above each interface. The committed func SDC takes the
``core_clk`` period from its mode, so each grade's func file states its own
period (6.944 or 7.8125 ns) as a number. The func and shift modes and both
grades gave the same arrivals (views run v09).

The committed SDC refers each delay to the register nearest the mean, whose
early or late arrival it takes with the derates. The stand-alone SDC takes
the mean itself. In views run v09 its port slacks at the inputs were up to
0.110 ns larger than those of the committed SDC at the slow corner, 0.070 ns
at typical and 0.047 ns at fast, and at the outputs up to 0.022 ns smaller
at the slow corner (``m_axi_araddr[0]``, hold), 0.013 ns at typical and
0.004 ns at fast, at both grades. Views run v08 gave the same figures.
Sign-off judges the block with the committed SDC.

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

The model of views run v09 carries a minimum ``core_clk`` period of
6.790 ns at the slow corner, 4.145 ns at typical and 2.765 ns at fast, so the
144 MHz period of 6.944 ns meets it at every corner. Release 2.1's model
carried the same periods within 0.0002 ns (views run v08), release 2.0's
6.717 ns at the slow corner (views run v07), and release 1.2's 7.743 ns
(views run v06), longer than the 144 MHz period.

6.1 Agreement with the Block
----------------------------

The model agrees with the block's full timing within 5.6 ps at every AXI,
descriptor, APB, scan and reset port, every corner and both grades (section
2.3, views run v09), against the check's tolerance of 0.02 ns. The tolerance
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
paths leave in that bound at 128 MHz (views run v09, stand-alone SDC). At
144 MHz each figure is 0.8685 ns smaller. Sign-off run s16 gave the same
ends, within 0.009 ns, and views run v08 gave the same figures on release
2.1's layout.

==============  ==========  ==========  ==========  ==========================================
Reset           slow        typical     fast        Farthest end
==============  ==========  ==========  ==========  ==========================================
core_rst_n      6.779 ns    7.198 ns    7.425 ns    ``u_core_reset_sync.stage_1``, D
m_axi_aresetn   6.727 ns    7.152 ns    7.381 ns    ``u_core_fabric_reset_sync.stage_1``, D
presetn         7.354 ns    7.541 ns    7.640 ns    ``u_apb_reset_sync.stage_1``, RESET_B
==============  ==========  ==========  ==========  ==========================================

Every farthest end is the first stage of a reset synchronizer, which the
func mode uses. The bound has no ``-to``, so the timer also ends it at
multiplexer inputs that the func mode's constants block. On release 2.1's
layout, as on release 2.0's, every such end leaves more slack than the first
stage, so the views' bound of each reset, ``m_axi_aresetn`` included, is
that of the paths that the func mode uses and holds no margin for a blocked
end. The following table gives both at the slow corner and 128 MHz, measured
by ``scripts/reset_bound.tcl`` in the static timer on the final netlist and
the views' slow parasitics with the committed func SDC and propagated clocks
(run c02, on release 2.1's layout). Its bounds equal those of the table
above within 0.0005 ns. On sign-off's own slow extraction of the same layout
the script reads 6.771, 6.720 and 7.356 ns, the slacks of sign-off's func
timing at 128 MHz on that layout. The script was not run on release 2.2's
layout.

==============  ==========  =================  ==============================================
Reset           Bound       Through used ends  Nearest blocked end
==============  ==========  =================  ==============================================
core_rst_n      6.779 ns    6.779 ns           7.188 ns, ``_5603_/A1``
m_axi_aresetn   6.727 ns    6.727 ns           7.070 ns, ``u_axi_read._1553_/A1``
presetn         7.354 ns    7.354 ns           7.599 ns, ``u_apb_regs.u_port._311_/A1``
==============  ==========  =================  ==============================================

Release 1.2 differed. Its ``m_axi_aresetn`` pin reached the blocked bypass
input of a test-mode multiplexer over about 2 ns of buffers, so the bound of
its views (5.341 ns at the slow corner, views run v06) was 1.68 ns below
that of the farthest end in use (7.020 ns). In the models of releases 2.1
and 2.2 the falling ``presetn`` table ends at the blocked
``u_apb_regs.u_port._311_/A1``, with less delay than the rising table (views
runs v08 and v09).

Behind the synchronizers, the reset of every register meets recovery and
removal against its own clock. The following table gives the worst slacks of
the func mode at each grade (sign-off runs s15 and s16). Release 2.1's
slacks were within 0.0032 ns of these (run s14).

==================  ==========  ==========  ==========
Check               slow        typical     fast
==================  ==========  ==========  ==========
recovery, 144 MHz   1.958 ns    3.801 ns    4.839 ns
recovery, 128 MHz   2.827 ns    4.670 ns    5.707 ns
removal             0.927 ns    0.476 ns    0.225 ns
==================  ==========  ==========  ==========

The model gives each reset pin a setup check against its clock whose value
is the block's bound, the delay from the pin to its farthest end plus the
check there, by the input slew of the pin. A chip that bounds each reset by
a maximum delay without clock latency, as the block does, reads the figures
above from the model, within 0.6 ps (views run v09). Timed as an ordinary
setup check with clock latency, the arc is pessimistic by the block's
internal clock latency. Views up to run v05 held the setup arc that the
model writer derives, which read 0.47 to 1.23 ns more slack than their port
report, and 2.89 ns more than the bound of ``m_axi_aresetn`` at the slow
corner.

8. Test
=======

The design has full scan with 16 chains, every flip-flop on a chain, and no
chain crosses a clock domain or ends on a synchronizer's first stage. In
release 2.2 the chains hold 29,599 flip-flops, the 137 spare flip-flops among
them, with 1,966 or 1,967 on each of chains 0 to 14 and 99 on chain 15, the
same lengths as in release 2.1 (run s14). Four of the spare flip-flops now
hold DEC_MASK and keep their places on the chains, so a core reset must follow
scan test (section 1.1). The shift simulation on the final layout of sign-off
runs s15 and s16, which follows release 2.1's stitch, flushed every chain with
no error, as that of run s14 did on release 2.1. Release 2.0 held 29,462
flip-flops (run s11). The first and last flip-flops of the chains of releases
2.0 to 2.2 were not traced for these notes. The following table gives the
chains of release 1.1, with 29,358 flip-flops, as traced from ``scan_in`` to
``scan_out`` by ``scripts/scan_shift_sim.py`` on the s03 netlist in views run
v03 (trace only). Scan is stitched before the port buffers are placed, and the
stitched layout of sign-off run s05 is identical to that of run s04, which
builds the s03 layout, as is the chain table that the shift simulation of s05
generated from its own trace. That simulation flushed every chain with no
error.

=====  ========  ======  ===============================================  ==============================================
Chain  Clock     Length  First flip-flop                                  Last flip-flop
=====  ========  ======  ===============================================  ==============================================
0      core_clk  1,950   u_marker_reader.u_fetch.beat_q[267]              u_marker_reader.tlm_len_q[199]
1      core_clk  1,951   g_dec[0].u_dec.tw_low_q[4]                       g_dec[0].u_dec.pkt_mask_q[14]
2      core_clk  1,950   g_dec[0].u_dec.cur_q[1]                          u_marker_reader.plt_seen_q
3      core_clk  1,951   u_marker_reader.sod_past_q                       g_dec[0].u_dec.layer_q[0]
4      core_clk  1,951   g_dec[0].u_dec.prec_nxt_valid_q                  g_dec[1].u_dec.cur_rem_q[3]
5      core_clk  1,950   g_dec[1].u_dec.cur_rem_q[1]                      u_dispatcher.look_addr_q[5]
6      core_clk  1,951   u_dispatcher.look_addr_q[4]                      g_dec[3].u_dec.track_bytes_q[2]
7      core_clk  1,950   g_dec[2].u_dec.half_wr_q[1][1]                   g_dec[2].u_dec.track_bytes_q[9]
8      core_clk  1,951   g_dec[3].u_dec.passes_q[0]                       u_merge.bp_wr[0]
9      core_clk  1,951   u_index_table.capture_q[192]                     g_dec[3].u_dec.u_records.next_offset_q[6]
10     core_clk  1,950   g_dec[3].u_dec.u_records.next_offset_q[4]        u_merge.released_last[14]
11     core_clk  1,951   u_merge.released_last[13]                        u_merge.rel_off[2][5]
12     core_clk  1,950   u_drain.tzbp[1][9]                               u_queue.sweep_mask[2]
13     core_clk  1,951   u_queue.cb_live[36]                              u_queue.scan_mask[1]
14     core_clk  1,951   u_queue.scan_mask[5]                             u_queue.s_we[1]
15     pclk      99      u_apb_regs.u_port.apb_prdata[4]                  u_apb_reset_sync.stage_2
=====  ========  ======  ===============================================  ==============================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The flip-flop names are
those of the netlist without the cell suffix the synthesis adds.

ECO 1 adds no register and keeps every chain, so the stitched chains of
release 1.2 are those of release 1.1. The same trace on the netlists of views
runs v04 and v05 gives the same 16 chains, flip-flop for flip-flop in the
same order, with 29,358 flip-flops and none inverted, and the shift
simulation of sign-off run s06 on ECO 1's layout flushed every chain with
no error.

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

* every timing figure read from the Liberty model, within 0.0056 ns of the
  block's full timing at every AXI, descriptor, APB and scan port, and at
  the reset pins within 0.0006 ns where the chip bounds them as the block
  does (views run v09, section 7.2),
* the slow and fast corner SPEFs, which scale the nominal extraction,
* the static drop, which assumes the supply fed over every TopMetal1 strap.

Two figures are of the typical corner alone: the power on the workload, with
activity from a simulation without cell delays, and the clock-pin slew,
which the specification limits at that corner. Every macro has slow, typical
and fast Liberty views, so no timing figure rests on a typical-only view.
