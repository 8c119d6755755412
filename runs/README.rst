====
Runs
====

The table below lists every run that decided something; each has a record
beside this file. Figures are at the slow corner with 5 % OCV and 0.23 ns of
setup uncertainty.

=====  =========  ==============  =========  ==========  ======  ===========  =====  ===========
Run    Commit     Stage reached   WNS (ns)   TNS (ns)    Hold    Overflow     DRC    Cells
=====  =========  ==============  =========  ==========  ======  ===========  =====  ===========
r01    ea53f25    synthesis       n/a        n/a         n/a     n/a          n/a    270,369
r02    ea53f25    placement       -8.34      -6,720      -0.68   not run      n/a    270,369
r03    eccfa5d    synthesis       -0.65 est  n/a         n/a     n/a          n/a    122,763
r04    10ce630    global route    -0.006     -0.006      +0.051  26,660       n/a    100,999
r05    9408ae1    detailed route  +0.002     0           +0.002  446          0      101,012
r06    922d7a6+   final stage     -0.819     -45.73      +0.080  221          0      101,012
r07    67c99d3-   final stage     -0.126     -3.79       +0.080  286          0      100,868
r08    67c99d3-   final stage     -1.926     -320.05     +0.004  142          0      100,868
r09    67c99d3    final stage     -0.237     -2.52       +0.062  147          0      100,868
r10    fade8ad-   final stage     -1.694     -1.69       +0.036  136          0      100,868
r11    fade8ad    final stage     +0.482     0           +0.080  322          0      100,868
r12    b692d43    final stage     +0.269     0           +0.078  433          0      100,868
r14    f7fc886+   final stage     +0.530     0           +0.080  298          0      100,868
r15    f7fc886+   final stage     -0.965     -3,110      +0.070  358          0      100,868
r16    556309b-   global route    -1.115     n/a         -0.610  120          n/a    100,868
r17    556309b    final stage     +0.248     0           +0.080  116          0      100,868
r18    fbcfd01-   final stage     +0.471     0           +0.080  12           0      100,868
r19    fbcfd01    final stage     +0.484     0           +0.081  45           0      100,868
r20    2871a28-   final stage     -0.122     n/a         +0.080  63           0      100,868
r21    2871a28-   global route    -0.681     n/a         -0.957  24           n/a    100,868
r22    2871a28-   global route    -0.266     n/a         -0.280  56           n/a    100,868
r23    2871a28-   final stage     +0.486     0           +0.080  7            0      100,868
r24    2871a28-   final stage     +0.567     0           +0.081  30           0      100,868
r25    2871a28+   final stage     +0.913     0           +0.080  41           0      100,868
r26    2871a28+   final stage     +0.790     0           +0.080  41           0      100,868
p01    c075886+   final stage     +0.799     0           +0.080  83           0      100,868
p02    c075886+   stopped         n/a        n/a         n/a     n/a          n/a    100,868
p03    c075886+   final stage     +0.763     0           +0.080  15           0      100,868
p04    c075886+   final stage     +0.656     0           +0.081  47           0      100,868
e02    6109cfc    ECO 1 final     +0.311     0           +0.070  47           0      100,920
c01    7ecb7b5    final stage     -0.530     -18.16      +0.077  47           0      100,920
f01    b4542b6    global route    -0.065     -1.21       -0.145  30           n/a    101,701
f02    b4542b6+   clock tree      n/a        n/a         n/a     n/a          n/a    101,701
f03    b4542b6+   global route    -0.743     -33.57      -0.543  776          n/a    101,701
f04    b4542b6+   global route    -0.007     -0.05       -0.103  39           n/a    101,701
f05    b6f2516    placement       -1.113     -267.90     n/a     n/a          n/a    101,701
i01    4ae18d5    placement       -1.400     -269.60     -0.684  not run      n/a    101,296
i02    78049e1    placement       -0.522     -257.13     -0.676  not run      n/a    101,054
i03    39bb0ae    placement       -0.523     -257.28     -0.677  not run      n/a    101,462
i04    6d11553    placement       -0.997     -257.92     -0.670  not run      n/a    101,103
f06    818eed1*   global route    -0.228     -4.06       -0.041  23           n/a    101,701
f07    fc83458*   placement       -0.525     -266.57     n/a     n/a          n/a    101,701
f08    fc83458*   final stage     -0.380     -22.84      +0.094  49           0      101,054
m01    4ae18d5    placement       -1.400     -269.60     -0.684  not run      n/a    n/r
m02    0e22b8b    placement       -0.523     -266.72     n/r     not run      n/a    n/r
m03    e7638c1    placement       -0.629     -272.67     n/r     not run      n/a    n/r
m04    03c856e    placement       -0.524     -268.86     n/r     not run      n/a    n/r
m05    58f3553    placement       -0.523     -266.44     -0.675  not run      n/a    102,336
m06    f8b1661    placement       -0.531     -267.44     -0.678  not run      n/a    102,306
f09    6ecee90    final stage     +0.205     0           +0.094  277          0      101,116
f10    9011b89    final stage     +0.278     0           +0.097  66           0      101,116
f11    d551206    final stage     +0.273     0           +0.097  74           0      101,116
f12    16941ab    final stage     +0.133     0           +0.093  40           0      102,008
f13    9a79fa1    final stage     +0.137     0           +0.093  n/r          0      102,008
f15    b353b0a    final stage     +0.325     0           +0.095  49           0      102,008
sp01   48f1644    global route    -0.426     -3.30       -0.024  92           n/a    102,008
sp02   a741032-   global route    -0.124     -0.71       -0.129  154          n/a    102,008
sp03   a741032    global route    -0.223     -0.78       -0.031  38           n/a    102,008
a02    41c412b    global route    -0.446     -6.16       -0.484  42           n/a    102,008
a03    ffab5f5    global route    -0.227     -1.15       -0.083  57           n/a    102,008
k00    d568d74    global route    -0.279     -2.81       -0.171  312          n/a    98,283
k01    d568d74+   clock tree      +0.214     0           +0.095  not run      n/a    102,008
k03    d568d74+   global route    -0.116     -0.46       -0.072  445          n/a    98,283
k04    d568d74+   clock tree      +0.199     0           +0.095  not run      n/a    98,283
k05    e2873ac    global route    -0.124     -0.64       -0.119  245          n/a    98,283
i21a   d568d74    final stage     +0.193     0           +0.094  312          0      n/r
i21b   2e52f97+   global route    -1.004     -76.63      -0.138  5,423        n/a    n/r
i21c   2e52f97+   global route    -7.143     -457.53     -0.180  41,563       n/a    n/r
rg01   720ffed    global route    -0.191     -1.32       -0.074  591          n/a    n/r
i21d   dae065b    final stage     +0.033     0           +0.091  98           0      n/r
i21e   dae065b+   global route    -0.185     n/r         -0.106  530          n/a    n/r
i21f   dae065b+   final stage     +0.234     0           +0.097  402          0      n/r
s13    5426f95    final stage     +0.184     0           +0.099  105          0      98,270
s14    3c3e740    final stage     +0.184     0           +0.073  105          0      98,270
c02    3c3e740    final stage     n/r        n/r         n/r     n/r          n/r    n/r
e03    a0d4c9a-   ECO 2 route     +0.168     0           +0.071  105          0      98,270
e04    a0d4c9a    ECO 2 final     +0.168     0           +0.071  105          0      98,270
e05    a0d4c9a+   ECO 2 route     +0.168     0           +0.071  105          0      98,270
e06    9212b63-   ECO 2 route     +0.167     0           +0.071  105          0      98,270
e07    9212b63-   ECO 2 route     +0.167     0           +0.071  105          0      98,270
l01    e02c7db    final stage     +0.164     0           +0.097  419          0      n/r
l02    0f00656    final stage     +0.175     0           +0.076  499          0      n/r
l03    ced3aff    final stage     +0.219     0           +0.078  106          0      98,871
=====  =========  ==============  =========  ==========  ======  ===========  =====  ===========

Runs l01 to l03 are the layouts of release 3.0's RTL, recorded in
l01_l03_release_3_0_layout.rst with the frames testbench runs fr01 and fr02
(release 2.2's RTL and release 3.0's) and the reset clear check c03 on l03.
Their WNS and hold are the flow's own figures after the last repair at
144 MHz. The sign-off runs of l03 are s21 to s24, recorded in
s21_s24_signoff.rst. Release 3.1 rebuilt l03 byte for byte from commit
3d904f9, and its runs are recorded in s25_s26_release_3_1.rst: the frames
testbench on release 3.0's RTL (fr03), on release 3.1's RTL (fr04) and on its
final netlist (fr05), the synthesis and equivalence run n01, and sign-off
runs s25 and s26.

Runs e03 to e07 are ECO 2 on the routed layout of s14 (release 2.1), recorded
in e03_e07_eco2_stage.rst; their overflow is release 2.1's, which the ECO
keeps, and their cells are those of release 2.1's synthesis, which the ECO
neither adds to nor removes from.

Run e02 is ECO 1 on the routed layout of p04 (release 1.1), recorded in
e02_eco1_stage.rst with the trials that led to it; its overflow is that of
release 1.1's global routing, which the ECO keeps. Run e01, the cause of
every idle merge cycle of the back end's unit test, is recorded in
e01_merge_stall_causes.rst. Run u01, the same monitor on the folded merge of
release 2.0 and the merge's rate with the chunk pool exhausted, is recorded in
u01_pool_recovery.rst. Runs t01 and t02, the timing traces of the
layouts of releases 1.1 and 1.2, are recorded in t01_t02_timing_trace.rst.

Run c01 times release 1.2's final layout at 6.944 ns with the final stage
alone, after the flow took sign-off's cell library and an extraction that
agrees with sign-off's; it is recorded in c01_library_correlation.rst. From
c01 on, figures are at 144 MHz and the final stage reads its extraction at
sign-off's scale for each corner. Run c02 times release 2.1's final layout with
``scripts/reset_bound.tcl`` before and after it propagates the clocks, beside
the views' reset bounds, and reads no slack of the layout as a whole; it is
recorded in c02_reset_bound_clocks.rst. Runs f01 to f05 take the flow at 144 MHz
to global routing with the regions of the pclk half, the fetch unit and the
merge grant, recorded in f01_f05_floorplan_144.rst; their WNS and hold are
those of global routing on the nominal capacitance, f05's that of
placement.

Runs f06 to f08 time every stage after the tree on each corner's
capacitance scale and take the flow to the final stage at 144 MHz, f08 on
the merged index-fetch stage; they are recorded in f06_f08_routed_144.rst.
Their WNS is at the slow corner and hold at the fast one, on the scaled
estimates or parasitics of the stage reached (f07's of placement). No single
commit on main holds the flow and RTL of any of the three. f06 ran the flow
of commit 818eed1 (whose layout tool part is commit e6421c2) and f07 that of
commit fc83458, both on the RTL of f05 (commit b6f2516). f08 ran the flow of
commit fc83458 on the RTL of commit 39bb0ae, the RTL of run i02 (commit
78049e1) unchanged. Every commit of main from 6d11553 on, 818eed1 and
fc83458 among them, carries the index table's bank registers in its RTL.

Runs f09 to f11 hang each SRAM clock on a branch that gives the lead at its
pin, let placement see the leads, start and end every scan chain beside its
scan pins and mend the test trees' leaves, and f12 is the same flow on the
back end's RTL; they are recorded in f09_f12_sram_leads_back_end.rst, with
the same kind of figures as f06 to f08.
Run f13, the sweep of constant nets on f12's routed layout, and f14, the
whole flow with local ties at placement, are recorded in
f13_f14_local_ties.rst. Run f15, the layout of release 2.0, is recorded in
f15_release_layout.rst.
Runs a02 and a03 take release 2.0's flow to global routing with placement's
setup repair kept to late paths, clock tree leaves aimed at 0.18 ns of
slew and no merge write-grant region, and a01 is the set of single-stage
trials on the databases of sign-off run s11 that chose them; all three
are recorded in a01_a03_repair_and_tree_area.rst, with the global-route
figures of a02 and a03 on the scaled estimates.

Runs k00 to k05 compare the builder's own leaf aim with leaves aimed at
0.18 ns of slew and a feed of their own for the SRAM clocks, on release
2.1's placement from the main flow; k01 is a 0.12 ns aim on a03's
placement and k02 a feed that was stopped after the tree. They are
recorded in k01_k05_sram_clock_feed.rst.
Run rg01 adds placement regions for the queue's free map and the merge's
own logic to release 2.1's flow, recorded in rg01_free_map_merge_regions.rst.
Runs i21d to i21f are the candidate layouts of release 2.1, recorded in
i21d_i21f_release_candidates.rst. Sign-off's power check on the workload at
144 MHz (``--only power`` with an output folder of its own) read 87.9 mW on
run i21a's final layout and 81.6 mW on run i21d's, against release 2.0's
118.3 mW (run s11); runs i21e and i21f did not reach it.

Run b01, the power breakdown of release 2.0 (sign-off run s11) by unit and
cell class with its ranked fixes, is recorded in b01_power_breakdown.rst.

Run pr02 puts each decoder's record store behind a coarse gate that closes
with no precinct held, on a copy of the RTL, and shows the locked testbench
hanging in all twelve runs and the gating proof reporting the difference;
it is recorded in pr02_coarse_gate_probe.rst.

Run i21a is release 2.1's first flow, and i21b and i21c hold the macro
channels' density with partial placement blockages on its synthesis and
floorplan; all three are recorded in i21b_i21c_macro_channel_congestion.rst.
Both blockages were taken out again. Runs i21a and k00 are one run, the
first full flow of release 2.1 at d568d74 (build int1).

Runs sp01 to sp03 take release 2.0's RTL at 128 MHz to global routing
without spare cells and with release 2.1's spare groups, placed by equal
cell count (sp02) and then with k-means rounds (sp03); they are recorded in
sp01_sp03_spare_cells.rst. Their WNS and hold are those of global routing at
the slow corner.

Runs i01 and i02 are trial placements of release 2.0 at 144 MHz with ideal
clocks, before and after the change to the index-fetch stage, recorded in
i01_i02_index_fetch_stage.rst. Runs i03 and i04 are the same before and
after the index table's bank registers, recorded in
i03_i04_index_bank_registers.rst.

Runs m01 to m06 are trial placements at 144 MHz (ideal clocks, 6.944 ns)
of the back end's RTL steps for release 2.0, recorded in
m01_m06_back_end_144.rst. Their WNS is the whole block's, set by a scan
input port in m01 and by the reorder-buffer reads, which have no clock lead
at placement, from m02 on; n/r marks a figure that was not read.

Runs r14 to r26 are described in r14_r25_clock_closure.rst, and p01 to p04,
which put a buffer at every port pin and the clock roots beside their pins,
in p01_p04_port_buffers.rst. Commit 97dd9d9 builds the layout of p04. Runs r22 to r26
carried repeaters on the reset trees' upper nets that were not committed, so
commit 2871a28 builds the layout of sign-off run s03, not that of r25.

The r04 WNS and hold are the clock-tree stage's; at placement the WNS was
-0.79 ns, and the global-route timing is not read because of the overflow. The
r05 figures are the route stage's, on extracted parasitics after the router's
repair; its overflow is that of global routing, which the router resolved.

From r06 on, the figures are the final stage's, on the flow's own extraction
with the technology LEF's via resistance; r06 to r12 are described in
r06_signoff_correlation.rst. A commit marked + or - is the working tree just
after or just before it, with the change that the record names, and one
marked * is that commit's flow on another commit's RTL, which its record
names. Cells are those of
synthesis.

The whole sign-off runs are listed below; each ran ``make signoff`` from a
clean checkout of its commit, which rebuilt the layout from synthesis (s11
ran the same steps one by one, as its record says). Their
records are in s01_s02_signoff.rst, s03_s04_signoff.rst, s05_signoff.rst,
s06_signoff.rst, s07 to s11 in s07_s11_signoff.rst, s12 to s14 in
s12_s14_signoff.rst, and s15 to s18 in s15_s16_signoff.rst. Runs s12 to
s14 ran the sign-off command on builds made stage by stage, as that record
says, and runs s15 to s18 on one clean build, s15 and s16 through ``make
eco2-signoff``.

=====  =========  =======  ============================================================
Run    Commit     Layout   Verdict
=====  =========  =======  ============================================================
s01    67c99d3    r09      SIGNOFF FAIL, 21 passed, 8 failed
s02    b692d43    r12      SIGNOFF FAIL, 28 passed, clocks failed
s03    2871a28    s03      SIGNOFF FAIL, 28 passed, clocks failed on its stale pending row
s04    7e909ca    s03      SIGNOFF PASS, 29 passed
rel    7e909ca    s03      ``--release`` on the build of s04: SIGNOFF PASS, 30 passed
s05    97dd9d9    p04      SIGNOFF PASS, 29 passed, own checks and views pass
rel    97dd9d9    p04      ``--release`` on the build of s05: SIGNOFF PASS, 30 passed
s06    6109cfc    e02      SIGNOFF PASS, 30 passed, for release 1.1 (layout p04) and for
                           ECO 1, own checks, equivalence and views pass
rel    6109cfc    e02      ``--release`` of ECO 1 on the build of s06: SIGNOFF PASS, 31 passed
s07    43994d4    s07      stopped: 753 tie nets without parasitics, final netlist unread
s08    5bfe44a    s08      stopped: net and cell names shared in the final netlist
s09    059d71a    s09      SIGNOFF PASS at 144 MHz, 29 passed; pins not those of release
                           1.2, stopped in its 128 MHz run
s10    c0d205f    s10      stopped: one antenna ratio of 238.5, two pins over 0.6 ns
s11    8bb3d44    s11      SIGNOFF PASS at 144 MHz and at 128 MHz, 29 passed each, own
                           checks and views pass
rel    8bb3d44    s11      ``--release`` at 144 MHz on the build of s11: SIGNOFF PASS, 30 passed
s12    1509413    i21d     144 MHz: rtl check error and mutants 25 of 30 on the merge's
                           chunk links; stopped after the IR check
s13    5426f95    s13      144 MHz: electrical failed on the test_mode net (0.729 ns);
                           stopped after the IR check
s14    3c3e740    s14      SIGNOFF PASS at 144 MHz with the power goal and at 128 MHz,
                           29 passed each, own checks and views pass
rel    3c3e740    s14      ``--release`` at 144 MHz on the build of s14: SIGNOFF PASS, 30 passed
s15    604de4f    ECO 2    SIGNOFF PASS at 144 MHz with the power goal, 30 passed, own
                           checks, mask testbench and views pass (ECO 2 on release 2.1)
s16    604de4f    ECO 2    SIGNOFF PASS at 128 MHz, 30 passed, on the layout of s15
rel    604de4f    ECO 2    ``--release`` at 144 MHz on the build of s15: SIGNOFF PASS, 31 passed
s17    604de4f    s14      release 2.1 at 144 MHz on the build of s15: SIGNOFF PASS, 30 passed
s18    604de4f    s14      release 2.1 at 128 MHz on the build of s15: SIGNOFF PASS, 30 passed
q01    e02c7db    l01      144 MHz, slack, electrical and clocks only: the pclk root buffer's
                           fanout of 13 failed electrical
s19    0f00656    l02      144 MHz: crossings (core_rst_n through the bypass gates) and
                           electrical (frame_addr[17] slew 0.7235 ns) failed
s21    ced3aff    l03      SIGNOFF PASS at 144 MHz with the power goal, 29 passed, own
                           checks, extra testbenches on the final netlist and views pass
s22    ced3aff    l03      128 MHz: every check passed but the record (release 2.1's rows)
s23    8f41ed0    l03      clean checkout, same GDS: SIGNOFF PASS at 128 MHz, 28 passed, lock
                           not applicable there, then a lock-only run passed
s24    8f41ed0    l03      ``--release`` at 144 MHz on the clean checkout: SIGNOFF PASS, 30 passed
s25    3d904f9    l03      release 3.1, clean checkout, same GDS: SIGNOFF PASS at 128 MHz,
                           30 passed, lock and record pass
s26    3d904f9    l03      ``--release`` at 144 MHz on the same checkout: SIGNOFF PASS, 30
                           passed, lock and record pass
=====  =========  =======  ============================================================

The hand-off view runs are listed below, with their records beside this
file.

=====  =========  =======  ============================================================
Run    Commit     Layout   Result
=====  =========  =======  ============================================================
v02    7cd7dfb    r12      views built, LEF and Liberty checks pass at every corner
v03    2871a28    s03      views built, LEF check passes, Liberty check fails at APB
                           inputs at every corner (up to 39.4 ps)
v04    97dd9d9    p04      built by s05, LEF and Liberty checks pass at every corner
                           (within 7.4 ps)
v05    6109cfc    e02      built by s06 from ECO 1, LEF and Liberty checks pass at every
                           corner (within 4.4 ps)
v06    50e8689    e02      both grades, reset pins in the Liberty check, LEF and Liberty
                           checks pass at every corner and grade (within 4.4 ps)
v07    8bb3d44    s11      release 2.0, both grades, LEF and Liberty checks pass at every
                           corner and grade, abstract and pin order equal to v05's
v08    3c3e740    s14      release 2.1, both grades, LEF and Liberty checks pass at every
                           corner and grade, abstract and pin order equal to v07's
v09    604de4f    ECO 2    release 2.2, both grades, LEF and Liberty checks pass at every
                           corner and grade, abstract and pin order equal to release
                           2.1's rebuilt views, no antenna or obstruction difference
v10    ced3aff    l03      release 3.0, both grades, LEF and Liberty checks pass at every
                           corner and grade, outline, pin shapes and pin order equal to
                           release 2.2's (v09 rebuilt), 1,641 antenna and obstruction
                           differences
=====  =========  =======  ============================================================

Run v06 is recorded in v06_views_grades.rst, with the trace of the reset
bound of ``m_axi_aresetn`` and the comparison with release 1.2's abstract.
Run g01, two GDS streams of one DEF that now repeat byte for byte, is
recorded in g01_gds_repeat.rst.

The runs of the kit's DRC with its extra rules are d01, on the GDS of
release 1.0, recorded in d01_extra_rules_drc.rst, and d02, d02a and d03, on the
GDS of release 1.1, recorded in d02_d03_extra_rules_drc.rst. Run d04, every table but the extra rules on the GDS of the 144 MHz layout
f11, is recorded in d04_extra_rules_drc_144.rst. Runs d07 to d11, on the
GDS files of releases 2.1 and 2.2, are recorded in
d07_d11_extra_rules_drc.rst. Run d12, on the GDS of release 3.1, which is
release 3.0's, finished every table but the extra rules, which were stopped
after 226 minutes; it is recorded in d12_extra_rules_drc.rst.
