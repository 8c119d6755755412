==================================
e03 to e07 ECO 2 on Release 2.1
==================================

ECO 2 adds DEC_MASK to release 2.1's routed layout from its spare cells
(specification, section 14.1). Each run is ``flow/eco2.tcl`` on release 2.1's
final database, rebuilt by make from commit 3c3e740's scripts (GDS MD5
92d103fd9cb410bd8618f80478228851), on eight threads. The edits come from
``flow/eco2_plan.py``, which finds every net of the plan on release 2.1's
netlist by its function. The stage takes about two minutes, of which the
detailed route takes under ten seconds.

1. Runs
=======

The following table gives each run, its change and what it showed.

=====  ==========================================  ===============================================
Run    Change                                      Result
=====  ==========================================  ===============================================
e03    first plan (38 cells); the detailed         the router's layer bound routed anew the 11,325
       router bounded to Metal2 to Metal4, then    nets with wire above Metal4 (136,934 violations
       left at the flow's layers                   at the first pass, stopped); unbounded, clean,
                                                   flow setup +0.168 ns and hold +0.071 ns, and
                                                   one slew miss, 0.66 ns at the response error
                                                   mux's input behind the register file's o21ai_1
                                                   over 271 um
e04    an inverter pair of group 096 carries that  0 router and antenna violations, slews in
       term (39 cells); group ties left without a  hand; the frozen check counted the 5 cut ties
       load cut from their nets                    as removed cells, and Metal5 and Via4 changed
                                                   on the mask wires
e05    ties keep their nets; global routes held    guides of every touched net on Metal1 to
       off Metal5 and TopMetal1 by their capacity  Metal4, yet the detailed route put Metal5 on
                                                   the mask wires
e06    the touched nets' own layer range Metal2    32 of the 76 touched nets on Metal5; the plan
       to Metal4; the plan's cut moved to the      no longer touches the four nets of release 2.1
       request gates' outputs, and its taps off    that had Metal5 wire
       nets with Metal5 wire
e07    detailed route without timing, then also    28 and 44 touched nets on Metal5
       with the touched nets routed first
=====  ==========================================  ===============================================

The detailed router lifts the long new nets to Metal5 whatever their global
routes and layer range say, and its own top-layer bound reroutes every net
that has wire above it. The stage was therefore bounded to Metal2 to Metal5
(commit 9212b63), which TopVia1 to TopMetal2 keep clear of. Holding every
other net as special wiring in a scratch session, routing the touched nets
there alone and splicing their wires back was not tried.

2. Adopted Stage
================

The build of commit 00cfdb8 (plan of 9212b63) gave the following, from the
stage's log and sign-off's frozen, slack, electrical, routing and antenna
checks at 144 MHz on its layout.

=====================================  ==============================================
Figure                                 Result
=====================================  ==============================================
Pin edits, spare cells, groups         109 edits, 39 cells from 18 groups
Nets routed again                      76 by the stage, 85 by the frozen check
Cells added, removed, resized, moved   0, 0, 0, 0 (frozen check)
Router and antenna violations          0 and 0
Layers that change                     Metal1 to Metal5, Via1 to Via4 (GDS
                                       comparison); Metal1 only under Via1
Flow timing, final stage               setup +0.167 ns, hold +0.071 ns
Sign-off slack at 144 MHz              setup +0.185 ns, hold +0.073 ns
Worst new-net slew, slow corner        0.322 ns (``eco2_mask_1_a``)
Mask to the assignment at 144 MHz      +3.379 ns (slow corner)
prec_ready through the cut, 144 MHz    +0.993 ns (slow corner), against
                                       +1.733 ns on release 2.1
=====================================  ==============================================

The path and slew figures come from ``make eco2-report`` on the final
extraction. Release 2.1's figure for the same paths was read by static
timing on run s14's layout and slow extraction, through the four request
gates' inputs. The landing check (``make eco2-check-flow``) passes on the routed database,
with release 2.1's global-route overflow shown as pending. The GDS
comparison with release 2.1 (``make eco2-compare-gds``) finds Metal1 to
Metal5 and Via1 to Via4 changed and every base layer and TopVia1 to
TopMetal2 equal; Metal4 differs over 2,209 um2 and Metal5 over 1,911 um2.
