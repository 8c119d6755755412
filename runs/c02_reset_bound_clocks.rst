====================================
c02: Reset Bound Script and Views
====================================

The integration notes gave the reset bounds twice at the slow corner and
128 MHz: from the hand-off views (views run v08) and from
``scripts/reset_bound.tcl``, whose bounds lay up to 0.030 ns lower. Run c02
runs both on release 2.1's final layout (a build whose GDS has the MD5 of
release 2.1, ``92d103fd9cb410bd8618f80478228851``) with the same netlist and
the same slow parasitics, the flow's ``6_final_slow.spef``, which is the
views' slow SPEF byte for byte. The views' figure comes from
``scripts/views/port_timing.tcl`` in the layout tool with the stand-alone
func SDC of 128 MHz at the slow corner, as the views build writes it. The
script ran in the static timer with the committed func SDC and
``CORE_PERIOD=7.8125``.

1. Cause
========

Timed in one session with ideal and then propagated clocks, each reset
kept its farthest end, and only the check there changed. The script read the
committed SDC without ``::clock_tree_built``, so the common SDC left every
clock ideal. The bound is set with ``-ignore_clock_latency``, which drops
the latency but not the clock slew at the end's clock pin, and the setup
and recovery checks of the synchronizer's first stage take that slew. The
stand-alone SDC of the views, and sign-off's own timing, propagate the
clocks. The following lines are from the timer's reports of
``core_rst_n`` to ``u_core_reset_sync.stage_1``, first with ideal clocks,
then with the same session's clocks propagated::

   0.6845   data arrival time
  -0.3762   library setup time     (ideal clock)
   6.7519   slack (MET)

   0.6845   data arrival time
  -0.3486   library setup time     (propagated clock)
   6.7795   slack (MET)

For ``m_axi_aresetn`` the worst edge also changes, from a falling pin
(arrival 0.7247 ns, setup 0.3910 ns) to a rising one (0.7468 ns, 0.3387 ns),
and for ``presetn`` the recovery check moves from 0.2530 to 0.2444 ns.

The views' figure is the right one. The final layout has its clock tree,
and the reset pin of a synchronizer sees the real clock slew at its stage,
so the ideal clock only adds a check that the block never meets.

2. Fix
======

``scripts/reset_bound.tcl`` sets ``::clock_tree_built`` before it reads the
SDC, as ``scripts/sta_setup.tcl`` does for the clock checks, so the
committed SDC propagates the clocks.

3. Results
==========

The following table gives the bound of each reset pin, with its farthest
end as in the integration notes, and the nearest end that the func mode's
constants block.

==============  ==========  ==========  ==========  ============  ==========
Reset           Views       Script      Script      Script,       Blocked
                (v08)       before      after       sign-off      end, after
                                                    SPEF
==============  ==========  ==========  ==========  ============  ==========
core_rst_n      6.7790 ns   6.752 ns    6.779 ns    6.771 ns      7.188 ns
m_axi_aresetn   6.7266 ns   6.697 ns    6.727 ns    6.720 ns      7.070 ns
presetn         7.3542 ns   7.346 ns    7.354 ns    7.356 ns      7.599 ns
==============  ==========  ==========  ==========  ============  ==========

After the fix the script reads the views' figures within 0.0005 ns, which is
its rounding. The views' session, rerun on the same files, wrote the same
port table as views run v08 line for line (``block_128_slow.tsv``). The
column "sign-off SPEF" is the fixed script on sign-off's own slow
extraction of the same layout. It equals the worst slacks of sign-off's
func timing at 128 MHz on that layout (its ``sta.tsv``: 6.770824,
6.719848 and 7.355826 ns), which were read and not run again. The blocked
ends did not move, because the multiplexer inputs have no clock.

The 144 MHz grade and the typical and fast corners were not run. Their
bounds in the integration notes come from the views and did not depend on
the script.
