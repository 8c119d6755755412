==================================
u01 Merge With the Pool Exhausted
==================================

Run u01 is the back end's unit test and its stall monitor on the folded merge
of release 2.0 (``make unit-test`` and ``make unit-stalls``, ``CPUS=12-14``,
seed 1, four rounds), with a cycle trace of the pool phase from a monitor kept
outside the repository. Each run took about three seconds.

1. Stall Monitor
================

``make unit-stalls`` failed on the folded merge because its rates file held
four lines that the plain test did not print, such as ``STALLRATE one layer,
out of order: 0.592 records per cycle over 875 records, round 3``. The monitor
named each phase by its position among the seven phases of release 1.1, and
the pool phase, which runs four times after the rounds, took the names of
phases 1 to 4. It now takes the name from the test. Its write-path causes were
those of release 1.1 (a decoder granted every other cycle, an owner held at
its decoder by a full release buffer), which the folded merge no longer has,
and they were replaced by the folded merge's. Every idle cycle of the 36
phases is classified.

The following table gives the idle cycles by cause over the four rounds.

=====================================  ======  =====  =====================================================
Phase                                  Window  Idle   Causes
=====================================  ======  =====  =====================================================
one layer, in order                    3,748   4      other decoder's record just arrived 4
five layers, in order                  2,205   0
one layer, out of order                3,791   237    other decoder's record just arrived 219, owner's 18
five layers, out of order              2,147   87     other decoder's record just arrived 66, owner's 21
five layers, desc_ready 90 %           2,249   76     other decoder's record just arrived 69, owner's 7
five layers, after a stall             903     103    other decoder's record just arrived 103
one layer, pairs of one, after stall   1,652   12     record just arrived 12
five layers, chunk pool full           5,724   2,100  owner needs a chunk, none free 1,434; no free chunk
                                                      for another decoder 666
=====================================  ======  =====  =====================================================

In the first seven phases every idle cycle is made up by a cycle that takes
two records (lost cycles 0 to -4). With ``+stalls_drop=own_chunk_pool`` the
target failed as intended: ``STALLS FAIL (1434 unclassified cycles, 0 queue
refusals unclassified, 0 window mismatches, 32 phases)``.

2. Pool Phase
=============

The trace ran the test with one round (``+rounds=1``), so its pool phase has
a plan of its own (0.613 records a cycle over the full window). The stall
ended with all 16 chunks taken, four to each decoder (255 or 256 records
each). The first record after the stall was taken 92 cycles later, when the
owner had released its first whole chunk. From then on only the owner took
chunks, because the free count stayed below two, and it took each chunk that
its own release emptied. Over the full window the merge released 1,173
records and took 904. The difference is the pool space that the lists left
unused: the released entries of each list's release chunk, which stay in the
list while the decoder is not the owner, and the unwritten entries of the
owner's tail chunk. It rose from 27 entries at the end of the stall to about
250 within 800 cycles and then stayed between 210 and 280 until the lists
began to empty. The idle cycles of the window fall to the owner waiting for
its release to empty a whole chunk (410), to the chunk kept for the owner
while the owner had no record and the other decoders waited (114), and to no
free chunk while the owner had no record (45).

The specification (section 3) derives from this a floor of (S - 128 N) / W
for the records taken per cycle over a window that ends with no free chunk,
and the pool phase now checks it in every round.

======  ======  ========  =====  =====
Round   Cycles  Released  Taken  Floor
======  ======  ========  =====  =====
1       1,442   0.797     0.641  0.442
2       1,260   0.798     0.702  0.391
3       1,220   0.779     0.615  0.359
4       1,382   0.800     0.639  0.430
======  ======  ========  =====  =====

A copy of the test with 64 in place of 128 N failed in all four rounds
(floors 0.726 to 0.754) and in the per-cycle check of unused entries (146
entries at cycle 30,949), ``UNIT FAIL (6616 errors)``.

3. Empty-List Guard
===================

The phase five layers, last entry alone reached the pool's empty-list guard
in 8 cycles. Three copies of the merge outside the repository were run with
the test of this commit and with the test before it.

==================  ====================================  ==================
Guard               This test                             Test before
==================  ====================================  ==================
stuck at 1          fails: chunk 12 neither free nor in   passes
                    a list, a_empty_alone
inverted            fails: six phases below their floor   fails, same
stuck at 0          fails: six phases below their floor   fails, same
==================  ====================================  ==================

4. Not Checked
==============

Only seed 1 was run. The floor holds for any window that ends with no free
chunk, but the phase measures one such window per round. The trace's split of
the unused space into release and tail entries comes from one phase of the
one-round run alone.
