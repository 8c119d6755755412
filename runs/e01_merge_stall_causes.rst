==================================
e01 Merge Stall Causes
==================================

Run e01 is ``make unit-stalls CPUS=12-13`` on commit 822d47e, with the RTL and
the back-end unit test of that commit and the monitor
``tests/unit/t2p_back_end_stalls.sv`` bound into the test. It used seed 1 and
four rounds, and it ran in about two seconds. Its outputs are in
``build/unit_stalls`` (``stalls.txt``, ``stalls.csv``, ``sim.log``). The test's
own rates are unchanged by the monitor, and the plain ``make unit-test`` gave
the same ``RATE`` lines.

1. Measurement
==============

The monitor samples the merge, the queue and the drain at the falling edge,
where every register and decision of the cycle is stable. A cycle of a phase's
window (first to last measured record taken, as the test counts it) is idle
when it takes no measured record. Records beyond the first taken in one cycle
are counted as extra, so that the window minus the accepted records, the lost
cycles, equals idle minus extra. Each idle cycle gets exactly one cause, the
first that matches in the following order.

=====  ===============================================================================
Step   Test
=====  ===============================================================================
1      no decoder has ``rec_valid`` high (no record offered)
2      only a record outside the measured frame is taken
3      ``own_valid`` low (no owner)
4      the owner has a record and was a bypass candidate (``bypass_next``) in the cycle
       before, so the grant failed on ``rb_count`` above 3: release buffer full, split
       by the queue's latest refusal reason
5      the owner has a record and was buffered: its write-path reason in the cycle before
6      otherwise the first write-path reason, in table order, of the other decoders
       with a record
=====  ===============================================================================

The write path is judged on the cycle before, because ``rec_ready`` is the
register ``ready_q``. The following table gives each cause and the signals
behind it.

==============================  ===================================================================
Cause                           Condition in the cycle before the idle cycle
==============================  ===================================================================
every other cycle               ``xfer[d]`` high, and ``write_cand`` needs ``~xfer[d]``
  release draining              and ``push_rob`` high
  release in read latency       and ``push_rob`` low with the return FIFO empty
  release buffer full           and ``push_rob`` low with ``rb_count`` at 5
record just arrived             ``rec_valid[d]`` low
chunk full while releasing      ``space_next[d]`` low and ``push_from[d]`` high, which blocks
                                ``need_chunk[d]``
chunk went elsewhere            ``need_chunk[d]`` high and not picked
no free chunk                   ``alloc_any`` low, or ``free_count`` below 2 for a non-owner
bank write conflict             ``write_cand[d]`` high and the bank's grant to another decoder
==============================  ===================================================================

A queue refusal is a cycle with ``mq_valid`` high and ``mq_ready`` low. Its
reason is taken in the following order: a precinct end in the head/tail stage
while the previous precinct closes (``sweep_active``, else a full release
slot), ``store_stall`` (allocator short of groups), a straight record held by
``dq_ready`` (``end_wait``, ``mid_list``, else the output and skid registers
full), a record of the next precinct that entered during the sweep and can no
longer go straight (``h_new``), then the input stall ``in_stall``: the
precinct end record in the stage, the sweep not past the record's pair, a full
release slot. A full release slot is split by the drain's state in that cycle:
``desc_ready`` low with ``desc_valid`` high, a refused store read
(``sq_grant``), a refused table read (``tq_grant``), else walking lists.

A cycle that matches no cause, and a queue refusal that matches no reason, are
printed as unclassified and fail the target. So do a window that differs from
the test's count and a rate that differs from the test's ``RATE`` line.

2. Results
==========

The following table sums the four rounds of each phase.

=========================================  ======  ========  =====  =====  =====  ============
Phase                                      Window  Accepted  Idle   Extra  Lost   Lowest rate
=========================================  ======  ========  =====  =====  =====  ============
one layer, in order                        3,748   3,748     0      0      0      1.000
five layers, in order                      2,646   2,208     823    385    438    0.805
one layer, out of order                    3,899   3,795     1,086  982    104    0.970
five layers, out of order                  2,325   2,151     639    465    174    0.909
five layers, desc_ready 90 %               2,558   2,253     724    419    305    0.825
five layers, after a stall                 1,063   994       342    273    69     0.807
one layer, pairs of one, after a stall     1,648   1,634     451    437    14     0.986
=========================================  ======  ========  =====  =====  =====  ============

No cycle was unclassified and no window differed from the test's. No idle
cycle fell to a bank write conflict in the merge, to a missing owner, or to a
record-less cycle. A bank conflict can't leave a cycle idle, because the
winner of the bank was valid and is taken. In the trace of round 1 no idle
cycle of a window came in the cycle after a precinct end of the merge
(``push_prec_end``), so the change of owner and the end count cost no cycle of
their own.

The tables below give the idle cycles of each short phase by cause and round.

Five layers, in order:

=================================================================  ====  ====  ====  ====  =====
Cause                                                              R1    R2    R3    R4    Total
=================================================================  ====  ====  ====  ====  =====
buffered owner, every other cycle, release draining                22    58    77    38    195
buffered owner, every other cycle, release in read latency         44    30    120   95    289
buffered owner, every other cycle, release buffer full             16    18    14    21    69
buffered owner, chunk full while releasing                         48    38    30    38    154
owner has no record, other decoder every other cycle               2     3     0     2     7
release buffer full, queue: sweep of the closing precinct          18    28    1     23    70
release buffer full, queue: allocator short of groups              2     2     2     0     6
release buffer full, queue: straight record behind a drain list    12    12    5     4     33
=================================================================  ====  ====  ====  ====  =====

One layer, out of order:

=================================================================  ====  ====  ====  ====  =====
Cause                                                              R1    R2    R3    R4    Total
=================================================================  ====  ====  ====  ====  =====
buffered owner, every other cycle, release draining                96    75    106   76    353
buffered owner, every other cycle, release in read latency         8     0     5     5     18
buffered owner, record just arrived                                3     1     5     3     12
buffered owner, chunk full while releasing                         39    32    18    50    139
owner has no record, other decoder every other cycle               114   175   111   157   557
owner has no record, other decoder's record just arrived           1     0     4     2     7
=================================================================  ====  ====  ====  ====  =====

Five layers, out of order:

=================================================================  ====  ====  ====  ====  =====
Cause                                                              R1    R2    R3    R4    Total
=================================================================  ====  ====  ====  ====  =====
buffered owner, every other cycle, release draining                52    32    41    64    189
buffered owner, every other cycle, release in read latency         0     1     0     0     1
buffered owner, every other cycle, release buffer full             24    14    28    17    83
buffered owner, record just arrived                                1     3     0     2     6
buffered owner, chunk full while releasing                         3     12    20    19    54
owner has no record, other decoder every other cycle               62    78    72    67    279
owner has no record, other decoder's record just arrived           9     13    2     3     27
=================================================================  ====  ====  ====  ====  =====

Five layers, desc_ready 90 %:

=================================================================  ====  ====  ====  ====  =====
Cause                                                              R1    R2    R3    R4    Total
=================================================================  ====  ====  ====  ====  =====
buffered owner, every other cycle, release draining                55    70    21    3     149
buffered owner, every other cycle, release in read latency         0     22    0     52    74
buffered owner, every other cycle, release buffer full             26    15    5     0     46
buffered owner, record just arrived                                0     0     2     0     2
buffered owner, chunk full while releasing                         7     39    18    62    126
owner has no record, other decoder every other cycle               100   57    101   50    308
owner has no record, other decoder's record just arrived           0     4     5     7     16
release buffer full, queue: sweep of the closing precinct          0     1     0     0     1
release buffer full, queue: straight record, drain output full     0     2     0     0     2
=================================================================  ====  ====  ====  ====  =====

Five layers, after a stall (window from the end of the stall):

=================================================================  ====  ====  ====  ====  =====
Cause                                                              R1    R2    R3    R4    Total
=================================================================  ====  ====  ====  ====  =====
buffered owner, every other cycle, release draining                0     0     11    11    22
buffered owner, every other cycle, release buffer full             0     0     10    3     13
buffered owner, chunk full while releasing                         0     0     45    0     45
owner has no record, other decoder every other cycle               95    40    66    59    260
release buffer full, queue: straight record, drain output full     1     1     0     0     2
=================================================================  ====  ====  ====  ====  =====

One layer, pairs of one, after a stall (window up to the five-layer frame's end):

=================================================================  ====  ====  ====  ====  =====
Cause                                                              R1    R2    R3    R4    Total
=================================================================  ====  ====  ====  ====  =====
only a record of the five-layer frame taken                        42    56    19    46    163
buffered owner, every other cycle, release draining                6     0     9     0     15
buffered owner, every other cycle, release in read latency         0     0     10    0     10
buffered owner, every other cycle, release buffer full             12    12    2     0     26
buffered owner, record just arrived                                2     1     2     1     6
buffered owner, chunk full while releasing                         21    31    38    34    124
owner has no record, other decoder every other cycle               42    16    20    27    105
release buffer full, queue: straight record, drain output full     0     1     0     1     2
=================================================================  ====  ====  ====  ====  =====

3. Causes
=========

Most idle cycles come from the merge's write path into the reorder buffer.
``write_cand`` excludes a decoder that transfers in the current cycle, because
``ready_q`` is registered and the decoder's next record is not yet known, so a
decoder that is not a bypass owner is taken at most every other cycle. An owner
returns to the bypass only when ``cnt_buf_next`` is zero. While the owner keeps
offering records, its writes at one every other cycle pass the write register,
the macro and the read pipeline into the return FIFO and are released at the
same rate, so its count stays at two or three and never reaches zero. In the
trace of round 1 (``+stalls_trace``, one round) the owner of the five-layer
in-order phase's third precinct held one to three records from cycle 1203
until its precinct ended at cycle 1350, taking a record every other cycle.
Such an owner leaves the state only when its records stop,
or when its chunk fills: ``need_chunk`` needs ``~xfer`` and ``~push_from``, one
of which is high in every cycle of that pattern, so the owner gets no new
chunk, stops writing and drains (chunk full while releasing).

An owner with nothing buffered is never a write candidate (``~bypass_next``).
When ``rb_count`` is above 3 it waits at its decoder instead of writing into
the reorder buffer, and that backlog is what later turns the next owner into a
buffered owner.

The phases read as follows.

* Five layers, in order: queue refusals start it (109 of 823 idle cycles: the
  sweep of the closing precinct 70, a straight record waiting while the drain
  sends a list 33, the allocator 6). The backlog they leave at the owner's
  decoder makes the next precinct's decoder write its first records into the
  reorder buffer, after which each owner stays buffered at one record every
  other cycle (553) or stalls on a full chunk (154).
* Both out-of-order phases: two precincts' records arrive interleaved, so the
  records of the precinct that does not own the release go through the write
  path at one every other cycle while the owner has none (557 and 279), and
  the owner itself is often buffered. The queue refused no record in the
  one-layer phase.
* Five layers, desc_ready 90 %: the same write-path causes as the out-of-order
  phase. The queue and the drain cost 3 idle cycles, although the drain saw
  ``desc_ready`` high in only 544 of 608 to 652 of 715 window cycles.
* Five layers, after a stall: during the stall the queue was blocked by a
  straight record behind the full output (641 refusal cycles over the four
  rounds), outside the window. After the stall the losses are the write path of a non-owner (260)
  and, in round 3, a buffered owner with a full chunk (45).
* One layer, pairs of one, after a stall: 163 idle cycles take the five-layer
  frame's records that waited at the owner's decoder during the stall. The
  rest is the write path, largely offset by extra records taken beside the
  bypass.

The following lines, from the monitor, give what the back end held in the
first cycle after each stall.

.. code-block:: text

   STALLEND five layers, after a stall, round 3: 320 records arrived, 288 accepted,
     32 waiting at the decoders, 215 in the reorder buffer, 6 in the return FIFOs,
     5 in the release buffer, 0 descriptors out
   STALLEND one layer, pairs of one, after a stall, round 4: 320 records arrived,
     218 accepted, 102 waiting at the decoders, 88 in the reorder buffer, 6 in the
     return FIFOs, 5 in the release buffer, 0 descriptors out

4. Rates the Load Allows
========================

One record arrives a cycle in every phase, and the testbench's source never
pauses, because the first precinct with records left is always open. A record
gives one descriptor unless it is end-only, so a phase with R records and E
end-only records needs D = R - E descriptors. The drain sends at most one
descriptor in each cycle with ``desc_ready`` high, so with ``desc_ready`` high
in a share p of cycles it passes p x R / D records a cycle once the buffers
are full. A phase's floor is therefore min(1, p x R / D). The plans of seed 1
hold no end-only record in any phase and round, so R / D = 1. The following
table gives the plans and the derived floors.

======================================  ==================  =  ===  =====
Phase                                   Records (R1 to R4)  E  p    Floor
======================================  ==================  =  ===  =====
one layer, in order                     930 to 956          0  1.0  1.000
five layers, in order                   515 to 583          0  1.0  1.000
one layer, out of order                 935 to 959          0  1.0  1.000
five layers, out of order               510 to 567          0  1.0  1.000
five layers, desc_ready 90 %            531 to 590          0  0.9  0.900
five layers, after a stall              522 to 590          0  1.0  1.000
one layer, pairs of one, after a stall  1,139 to 1,171      0  1.0  1.000
======================================  ==================  =  ===  =====

Interleaving two precincts puts at most one precinct ahead of the owner (240
records at five layers), far below the reorder buffer's 1,024. After a stall
the back end holds the records it took during the stall (288 to 302 in the
five-layer phase) with no descriptor sent. The drain bounds the rate only
where the records taken minus the descriptors sent exceed what the buffers
hold before it (reorder buffer 1,024, return FIFOs 12, release buffer 5, two
queue stages, drain and skid registers 3, at least 1,046 records without the
segment store). No phase comes
near that, so both stall phases keep a floor of 1.0. In the last phase a back
end that takes each record as it arrives has no five-layer record left when
the one-layer frame starts, so no cycle of the window goes to the unmeasured
frame. The realized share of ``desc_ready`` in the 90 % phase's windows was
0.895, 0.905, 0.916 and 0.912.

The unit test with these floors (only the 90 % phase listed, at 0.90, and the
others held to the bound of 1.0) was run from a copy outside the repository
with ``make unit-test UNIT_TB=build/unit_stalls/t2p_back_end_tb_derived.sv
UNIT_OUT=build/unit_stalls/derived``. It fails on six phases with the present
RTL:

.. code-block:: text

   [unit] five layers, after a stall: 0.807 records per cycle, below 1.000
   [unit] five layers, desc_ready 90 %: 0.825 records per cycle, below its listed floor of 0.90
   [unit] five layers, in order: 0.805 records per cycle, below 1.000
   [unit] five layers, out of order: 0.909 records per cycle, below 1.000
   [unit] one layer, out of order: 0.970 records per cycle, below 1.000
   [unit] one layer, pairs of one, after a stall: 0.986 records per cycle, below 1.000
   UNIT FAIL (6 errors)

5. Failure Check
================

``make unit-stalls UNIT_STALLS_OUT=build/unit_stalls/bad
UNIT_STALLS_ARGS=+stalls_drop=own_alt_fifo`` disables the cause "buffered
owner, every other cycle, release in read latency". It failed as intended:

.. code-block:: text

   [stalls] cause own_alt_fifo disabled
   [stalls] unclassified cycle 1175 in five layers, in order, round 1
   STALLS FAIL (392 unclassified cycles, 0 queue refusals unclassified, 0 window mismatches, 28 phases)

The 392 cycles are the 289, 18, 1, 74 and 10 of that cause in the tables above.

6. Not Checked
==============

Only seed 1 with four rounds was run. The cause order is a choice: where the
owner and another decoder are both blocked, the owner's reason is counted, and
a full release buffer is charged to the queue's latest refusal, which may lie
some cycles back. The drain state given for a full release slot is that of the
same cycle, not a trace of which earlier read delayed the slot. The monitor
does not say which change to the merge would remove a cause, and no changed
RTL was simulated. The derived floors assume the merge's specified rate of one
record a cycle and buffers free of the write path's limits, and they were not
checked against a model of such a back end.
