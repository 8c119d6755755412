==============================================
Runs i21d to i21f: Candidate Layouts of 2.1
==============================================

1. Runs
=======

Run i21a was the first layout of release 2.1 (gated RTL, spare groups,
setup repair of late paths at placement, no crosstalk cures, the builder's
own leaf aim, no write-grant region). It routed clean, with every own check
passing, but global routing left 312 tracks of overflow, which run i21a's
record traces to the queue's free map in the segment store's channel. Runs
i21d to i21f take it to the end of the flow with the changes that the
records of runs k00 to k05, i21b, i21c and rg01 point to. All four ran the
RTL and spares of commit d568d74 or later and its synthesis, which is the
same at any thread count. The following table gives the changes of each
run.

=====  ===========================================  ===========================
Run    Tree                                         Placement
=====  ===========================================  ===========================
i21a   builder's aim, SRAMs on tree nets            no write-grant region
i21d   0.18 ns leaf aim, SRAM feed from the port    write-grant region and its
                                                    first placement kept
i21e   as i21d                                      as i21d, plus the free-map
                                                    region of run rg01
i21f   builder's aim, SRAM feed from the port       as i21d
=====  ===========================================  ===========================

2. Results
==========

The following table gives the figures at global routing and after the last
repair (flow timing at the slow corner on corner-scaled extraction), and
sign-off's figures where its slack, electrical and power checks ran on the
final layout.

=================================  ==========  ==========  ==========  ==========
Figure                             i21a        i21d        i21e        i21f
=================================  ==========  ==========  ==========  ==========
placed utilization                 61.7 %      61.7 %      not read    not read
setup after the tree (ns)          +0.250      +0.134      +0.128      not read
global-route overflow (tracks)     312         98          530         402
setup / hold at global route (ns)  -0.279 /    -0.350 /    -0.185 /    -0.514 /
                                   -0.171      -0.080      -0.106      -0.067
setup / hold, final (ns)           +0.193 /    +0.033 /    not run     +0.234 /
                                   +0.094      +0.091                  +0.097
router violations                  0           0           not run     0
slew misses left by the repair     0           1           not run     1 (0.84 ns)
sign-off setup / hold (ns)         not run     +0.049 /    not run     stopped
                                               +0.092
sign-off power at 144 MHz (mW)     87.9        81.6        not run     stopped
clock power (mW)                   28.1        22.2        not run     stopped
=================================  ==========  ==========  ==========  ==========

Run i21a's own checks (scan shift, four-state reset, TopMetal2, clock slew
and clock report at every corner and mode, release shapes, final floorplan,
landing check) all passed. Its power run on the workload read 87.9 mW
against release 2.0's 118.3 mW, with sequential power down from 61.4 to
37.1 mW.

Overflow moves a great deal between runs that differ in the tree alone
(run k03 read 445 tracks on k05's placement), and the free-map region of
rg01 made it worse with and without the merge's own region (591 and 530
tracks). Keeping the write-grant region and the placement that places it
brought the figure to 98 tracks, which is the best of the runs and close to
release 2.0's 92. It stays over the 47 tracks of releases 1.x.

3. Slew Misses After the Last Repair
====================================

Sign-off's electrical check failed on run i21d's final layout with two pins
over the 0.6 ns limit at the slow corner:

::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew108979/A 0.716 ns
         (at most 0.6), load_slew108981/A 0.6027 ns (at most 0.6)

Both are repeater chains of the merge (``u_capture_1.q[17]`` and
``own_valid``) that cross the lower reorder-buffer row, with a buf_16 driving
295 um of wire to the next repeater. The routed repair resizes the driver of
such a miss to the largest buffer of its kind, which these already were, so
the miss stayed. The repair now splits such a wire with a buffer halfway
between driver and pin (flow/eco.tcl). Rerun from the routed database of
i21d, it split both wires, and sign-off's slack and electrical checks were
run on the result (section 4).

4. Decision
===========

The release takes run i21d's settings with the wire split: the filled tree
saves 6.3 mW of power against i21a and its 0.052 mm2 of tree cells, every
SRAM stays inside its lead window, and the write-grant region brings the
overflow to about release 2.0's figure. Its thin setup margin at the slow
corner (+0.049 ns at sign-off) is met; the release build is a fresh run of
these settings at eight threads, whose figures the sign-off record gives.
