==========================================
t03: Release 1.2's Layout Timed at 144 MHz
==========================================

Run t03 times the signed-off layout of release 1.2 (sign-off run s06,
commit 6109cfc) at the 144 MHz grade, to sort the endpoints that fail by
cause before any RTL or floorplan change. It ran the sign-off command's
slack, clocks and electrical checks on the s06 build of ECO 1, with a copy
of ``signoff/sacile_t2p_144.toml`` (commit f35c3c3) whose files point at
that build: ``core_clk`` at 6.944 ns, the block's own extraction at 1.12 and
0.88 times capacitance, 5 % OCV and 0.23 ns of setup uncertainty. A second
timer session on the same database, SPEF and constraints listed every
endpoint within 0.3 ns of failing with its start point.

1. Verdict
==========

The sign-off command printed the following lines.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 264 s
   FAIL  slack        38 of 39 items passed, 265 s
           fail setup/func/slow_1p08V_125C: -0.52011 ns (at least 0), u_merge.own_dec[0]$_DFF_PN0_/Q
           to u_merge.last_write[1][1]$_DFFE_PN0P_/D; 114 of 60433 endpoints miss, by 16.04 ns in all
   PASS  clocks       16 of 16 items passed, 557 s
   figures: period_ns=6.944 setup_slack_ns=-0.52011 hold_slack_ns=0.077629

Hold, recovery, removal, the shift mode, the fast and typical corners, port
skew, clock-pin slew and Liberty's slew, load and fanout limits all pass at
6.944 ns. Only setup at the slow corner fails.

2. Failing Endpoints by Cause
=============================

The 114 failing endpoints fall into five groups. The following table gives
each group's worst slack, its count and the count of endpoints within
0.3 ns of failing.

======================================  =======  =====  ============  ============================
Start and end                           Worst    Fail   0 to 0.3 ns   Cause
======================================  =======  =====  ============  ============================
merge owner to merge write state        -0.520   62     125           logic depth, launch skew
index table bank select to dispatcher   -0.338   16     15            logic depth
fetch unit pointer to fetch byte        -0.136   3      4             wire and weak drivers
reorder-buffer bank 0 to capture 0      -0.106   32     0             macro clock lead
queue to drain register                 -0.064   1      3             logic depth
======================================  =======  =====  ============  ============================

No endpoint fails on a port budget or on slew. The nearest other groups
are the header decoders (+0.087 ns), the queue's own state (+0.134 ns) and
the other reorder-buffer and index-table macro reads (+0.162 to +0.298 ns).

3. Worst Path of Each Group
===========================

The merge's write grant runs from ``u_merge.own_dec[0]`` to
``last_write``, ``ready_q``, ``rd_c``, ``rel_c``, ``chunk_free`` and
``next_chunk``: 32 stages, 10 of them buffers or inverters, 6.34 ns of data
path. Its launch clock arrives 0.24 ns after its capture clock (2.156
against 1.916 ns of insertion), and the 0.17 ns of reconvergence credit
does not make that up. Three weak drivers on the first 1.5 ns carry
0.052 to 0.083 pF (``rebuffer34414`` and ``fanout41883``, both buf_1, and
``u_merge._06284_``, a nand2_1 at 0.597 ns of slew). The rest is the
owner compare and the grant logic of ECO 1.

.. code-block:: text

   2.156   clock network delay (propagated)
   2.612 ^ u_merge.own_dec[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   3.661 v u_merge._06284_/Y (sg13g2_nand2_1)        cap 0.062 pF, slew 0.597 ns
   5.084 v fanout41883/X (sg13g2_buf_1)              cap 0.083 pF, slew 0.431 ns
   8.950 ^ u_merge.last_write[1][1]$_DFFE_PN0P_/D    data arrival
   8.430   data required time                         slack -0.520

The index-fetch stage runs from ``u_index_table.read_bank_2_q[1]``, the
registered bank select, to the dispatcher's request queue ``req_q``: 17
stages, 7 of them buffers or inverters, with the launch 0.40 ns later than
the capture (2.373 against 1.971 ns). The fetch unit's byte multiplexer
runs from ``read_ptr_q[2]`` to ``out_byte_q[0]`` in 12 stages, the same
path that runs t01 and t02 traced to long wires along the south edge. The
reorder-buffer read has one stage: the macro's clock arrives at 1.629 ns
and the capture register's at 1.969 ns, a lead of 0.34 ns against the
0.75 ns that the two-port macro needs at 144 MHz (design review, SG-01).

4. Consequences
===============

The table decides the work of release 2.0. The merge's write grant and the
index-fetch stage need less logic in their cycle, the first without a
register inside its loop and the second without a new register on the
fixed lookup latency. The fetch unit's cells must be kept together, the
macro clock leads set per macro type from the read slack, and the merge's
and the index stage's launch registers must not stand on late branches of
the clock tree.
