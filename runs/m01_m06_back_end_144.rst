===========================================
m01 to m06: Back End at 144 MHz, Placement
===========================================

Runs m01 to m06 are trial placements of the whole block at 6.944 ns, one
before the back end's RTL changes of release 2.0 and one after each step.
Each is ``make CPUS=8-11 THREADS=4 place`` (synthesis to detailed placement
with scan flip-flops and clock gates, setup repair with no margin, ideal
clocks, placement parasitics), about 70 s. The slacks below were read from
``3_3_detail_place.odb`` with the layout tool's timer at the slow corner,
worst path per group of endpoints after the placement's own repair.

1. Cause
========

Sign-off timing of release 1.2's layout at 6.944 ns failed 62 endpoints
behind ``u_merge.own_dec[0]``, worst -0.520 ns into ``last_write`` (the
merge's write grant, a same-cycle loop from the decoders' valid to
``ready_q``). In the fresh placement of m01 the same loop passes, because
its cells stand together, but it is still 29 cells and 5.8 ns deep:

.. code-block:: text

   u_merge.own_valid/Q          0.352  (3 loads, then 126 fF on an inv_1, 0.79 ns slew)
   ... 27 cells ...
   u_merge.last_write[0][1]/D   6.189  slack +0.194

It runs through the owner decode, the release and count tests, the
precinct end, the chunk allocation and then the bank grant, two round-robin
picks in series. After the first step the worst path started at the
dispatcher's input (``bprec_ready`` to ``bp_push`` and the next owner's
decoder): the dispatcher stands about 1.2 mm from the merge, and an and4_2
of the loop drove 0.234 pF there. After the second step it started at a
decoder's ``rec_valid``, which arrives about 1.8 ns after the clock from the
decoder grid.

2. Steps
========

The following table gives the steps, in the order of their commits.

=====  =========  ===============================================================
Run    Commit     Change
=====  =========  ===============================================================
m01    4ae18d5    release 2.0 start, ECO 1 folded in
m02    0e22b8b    register-only terms of the grant loaded a cycle ahead, bank
                  grant beside the allocation, both precinct-end outcomes
m03    e7638c1    owner from the merge's precinct FIFO only (a precinct handed
                  over with nothing queued owns a cycle later)
m04    03c856e    per-decoder grant terms loaded a cycle ahead, owner registers
                  for both pointer places, late selects for the queue's ready
m05    58f3553    drain zero bit-plane lookup and queue look-ahead test moved
m06    f8b1661    queue group take without a re-decode, two-word test as a
                  tree, record counts stepped by a late select
=====  =========  ===============================================================

3. Results
==========

The following table gives the worst slack into each group of the merge's
registers, and the worst of the back end outside the macro reads and the
reset release (ns).

========================  ======  ======  ======  ======  ======  ======
Endpoints                 m01     m02     m03     m04     m05     m06
========================  ======  ======  ======  ======  ======  ======
``last_write``            +0.194  +0.439  +0.721  +1.282  +1.297  +1.213
``ready_q``               +0.362  +0.562  +0.387  +1.458  +1.449  +0.927
``rd_c``                  +0.462  +0.679  +0.965  +1.304  +1.172  +1.190
``rd_off``                +0.494  +0.673  +1.127  +1.418  +1.105  +1.142
``cnt_avail``             +0.362  +0.519  +0.325  +0.429  +0.549  +0.578
``chunk_free``            +0.784  +1.198  +1.049  +1.554  +1.642  +1.941
``rel_c``                 +1.003  +0.939  +1.735  +2.125  +1.770  +1.636
``u_drain.u_drain_reg``   +0.763  +1.657  +1.468  +1.541  +0.718  n/r
cells on ``last_write``   29      24      25      21      18      n/r
back end, worst           n/r     n/r     -0.164  +0.268  +0.448  +0.540
========================  ======  ======  ======  ======  ======  ======

In m03 the new flag ``avail_any`` was loaded from the zero test of the
record count's sum (-0.164 ns), which m04 replaced by a test of the count's
flags. The worst back-end paths of m05 are the precinct FIFO's ready through
the queue's ready (+0.448 ns) and the drain's output address (+0.513 ns). Synthesis gave 102,336 cells
at m05.
The whole block read -1.400 ns at m01 (a scan input port) and -0.52 ns from
m02 on (reorder-buffer reads, which need the macro clock lead and have no
logic), neither in the back end's logic. At every run, the only failing
endpoints of the merge and the queue in ``placed_paths.txt`` are the capture
registers of their macros.

Placement varies from run to run by several tenths of a nanosecond on one
path: two placements of the RTL between m05 and m06, which did not change
the merge's count logic, read ``cnt_avail`` at +0.721 and +0.109 ns, and
the queue's two-word test at +0.745 and +0.151 ns. The last of them led to
the tree of m06.

The clock tree stage (``make cts``, propagated clocks with the macro clock
lead, placement parasitics, its own repair) was run on m05 and m06. The
whole block then read +0.009 and +0.078 ns, and the back end as follows.

========================  ======  ======
Endpoints, after the tree m05     m06
========================  ======  ======
``last_write``            +1.111  +1.172
``ready_q``               +1.289  +0.917
``rd_c``                  +1.365  +1.425
``cnt_avail``             +0.695  +0.647
back end, worst           +0.240  +0.607
========================  ======  ======

The worst of m05 after the tree was the queue's group take into the free
map (+0.240 ns), which m06 shortened. The worst of m06 is the drain's
latency probe (+0.607 ns), then the queue's ready into the merge's precinct
pointer (+0.623 ns).

4. Checks
=========

Each step kept ``make unit-test`` at its lowest rates (1.000, 1.000, 1.001,
1.002, 1.002, 1.000, 1.000, and 0.592 in the unjudged pool phase), made
``make unit-test-bad`` fail as it must, and kept the locked bench at
``record_to_desc`` 5 and ``index_to_ar`` 4 cycles. Steps m02, m04, m05 and m06
change no output of the merge, queue or drain in any cycle: the unit test's
per-cycle trace of the back end's ports and drain register was compared
with that of the previous commit (seeds 1 to 3 or 4). The merge alone was
run in lockstep on random and on in-order traffic (8 and 4 decoders, 2.4
million cycles each), in m02 against the merge of m01, and in m04 and m06
against that of m03. A merge with a
round-robin fault (the bank order without its last winner) failed the
lockstep run within 310 cycles. Step m03 changes when a precinct becomes the
owner, so its lockstep run against release 1.2's merge differs within the
first cycles of traffic, as expected. It was checked instead by the order of
the released records against the plan of the traffic (2.4 million cycles,
198 handovers of a decoder's next precinct in the cycle of its precinct end)
and by the merge's assertions of the new rule, which a merge taking the
wrong FIFO entry as owner failed at once.

5. Not Checked
==============

* No run went past the clock tree stage, so routed wire and sign-off's
  extraction are not in these figures.
* Placement varies between runs, and ``n/r`` marks a figure that was not
  read. The groups are those named in the table, not every register.
* The lockstep and trace harnesses ran from a folder outside the
  repository and are not committed. The unit test and the bench, which are,
  cover the same RTL only through their own traffic.
