=====================================
SACILE-T2P Tier-2 Packet Parser
=====================================

1. Design
=========

SACILE-T2P is the JPEG 2000 Tier-2 packet parser of the digital cinema media
block. It reads a DCI codestream through an AXI4 read master, indexes every
packet of a frame, decodes packet headers in parallel header decoders, puts the
code-block segment records back into codestream order and hands them to the
Tier-1 decoder array as 96-bit descriptors. Control and status use a 32-bit
APB4 port on its own clock. The block is one flat level, ``sacile_t2p``, in
IHP SG13G2, and one layout serves two speed grades, 144 MHz and 128 MHz. Ports, registers and formats are given in the interface
document (SACILE-T2P Interface).

The units below are the RTL modules. Cell counts are planning estimates until
the first synthesis replaces them.

=======================  ==============================================================  ===========
Unit                     Function                                                        Cells (est.)
=======================  ==============================================================  ===========
``t2p_apb_regs``         APB4 slave, register file in the core domain, interrupt         3,000
``t2p_axi_read``         AR arbiter, 4 KB split, R routing by ID, drain after a reset    3,000
``t2p_marker_reader``    main and tile-part headers, SIZ, COD, QCD, POC, TLM, PLT        6,000
``t2p_index_table``      four banks, frame double buffer, bank select                    1,500
``t2p_dispatcher``       progression walk, precinct geometry, decoder pick, first fetch  5,000
``t2p_header_decoder``   bit unstuffing, tag trees, passes, lengths, records (x8)        9,000 each
``t2p_merge``            reorder-buffer chunk pool, in-order release, bypass             4,000
``t2p_queue``            head/tail registers and table, segment store, group allocator   3,500
``t2p_drain``            list walk, descriptor build, output skid buffer                 1,500
=======================  ==============================================================  ===========

The number of header decoders is ``NUM_DECODERS`` (8 planned, 4 to 10
accepted). It is set after the first synthesis to bring the total nearest
105,000 cells. The throughput rule holds per decoder, so it holds for any count.

2. Supported Codestream
=======================

The block accepts one tile (tile size at least the image, every offset zero).
Width and height are at most 4096, and a larger image is unsupported. The block
takes three components without subsampling, COD with CPRL progression, 1 to 6
decomposition levels, 1 to 42 layers, 32x32 code-blocks with style 0, and user
precincts of 128x128 at resolution 0 and 256x256 above. SOP and EPH follow
Scod. QCD styles 0, 1 and 2 are read. POC is either absent or the DCI 4K form,
two CPRL entries split at one resolution, and the split may stand at any
resolution from 1 to NL. COM and CRG are skipped. TLM is read, and a length
that disagrees with Psot is a stream error. TLM segments are read in
codestream order, so segments that do not stand in Ztlm order give
stream_error. A second
SIZ, COD, QCD or POC in the main header, and PLT lengths that run a packet past
the end of its tile-part, are stream errors too. The codestream syntax allows
exactly one COD and one QCD in the main header and at most one POC there
(JPEG 2000 core coding system, Rec. ITU-T T.800 | ISO/IEC 15444-1, clauses
A.6.1, A.6.4 and A.6.6), so a repeated one is malformed even when it equals the
first. Several progression changes belong in one POC, and the DCI form is one
POC of two entries. A POC of other than two entries, or whose component range,
first resolution or progression order is not that of the DCI form, is
unsupported at that segment. Its layer count and resolution bounds are checked
against COD at the end of the main header. The first fault in codestream order
decides the event. Where a marker is expected, a byte other than 0xFF is a
stream error, and a marker code outside the supported set (0xFF00, 0xFF30 to
0xFF3F, or another code with a segment) raises unsupported. Every tile-part
header must hold PLT. A PLT length written with leading zero 7-bit groups has
the same value. A last tile-part with Psot = 0 is unsupported. A frame has at
most 1,024 packets and a codestream is shorter than 16 MiB.

COC, QCC, RGN, PPM, PPT and tile-part COD or QCD are not supported. A COD or
QCD in a tile-part header raises ``unsupported`` at the first one, whether or
not it is repeated. A POC in a tile-part header is unsupported. A frame outside this set raises ``unsupported`` and is
dropped without any descriptor.
More than 1,024 packets raise ``index_overflow`` and drop the frame the same way.

Packets are indexed in codestream order. Layers are innermost, so precinct k of
the walk owns packets k*L to k*L+L-1. The walk runs for each progression (one,
or two with the POC), each component, y and x in steps of 256 on the reference
grid, and each resolution r of the progression: the precinct of resolution r
whose grid area starts at (x, y), if it exists. A precinct at resolution r
covers 256*2^(NL-r) of the grid for r >= 1 and 128*2^NL for r = 0.

3. Data Flow and Flow Control
=============================

The marker reader fetches the main header and each tile-part header, skips
bodies by Psot or TLM and writes one index entry per packet into the free half
of the index table. The frame passes to the dispatcher only when it is fully
indexed, so a dropped frame never reaches the dispatcher. The dispatcher walks
the index, gives all layers of a precinct to one decoder and issues each
packet's first fetch in the cycle it hands the packet over. It pushes the
precinct, with its decoder, to the back end in walk order. A decoder takes its
next precinct while it decodes the header of its current precinct's last layer,
so the fetch round trip is hidden.

A decoder emits one record per included code-block. The last record of a packet
is flagged, and a packet without an included code-block gives one end-only
record, so the merge never waits on a packet that produces nothing. The merge
knows from the precinct order which decoder owns the expected packet, releases
that decoder's records in order and counts flagged records to find the packet
and precinct ends. Records carry no sequence number. Their two-bit layer tag is
not checked by the merge in this release.

Flow control is by reserved space. An AR burst is issued only when its
destination buffer has room for every beat, so ``m_axi_rready`` stays high and
one slow decoder never blocks the responses of another ID. The reorder buffer is
a pool of 16 chunks of 64 records on a free list. Each decoder keeps its own
list of chunks, and one chunk is always kept for the owner of the expected
packet. The owner's records bypass the pool when it has nothing buffered.

The merge accepts one record per cycle and each decoder averages one record per
eight busy cycles, so eight decoders saturate the merge. The workload run
measures ``decoder_cycles_per_record`` and ``records_per_kcycle``. The
specification's limit on the first is 8.0 busy cycles. The second must be at
least 500 records per 1,000 cycles: four decoders at one record per eight
cycles each.

The merge rate itself is measured by the back end's unit test, which feeds the
merge, queue and drain alone with one record arriving a cycle. Each phase runs
four times with new random precincts (seed 1), and its rate is the number of
records the merge takes over the cycles from the first to the last of them.

The rate that a phase's offered load allows follows from the arrivals and the
drain. One record arrives a cycle, and the drain sends at most one descriptor
in each cycle with ``desc_ready`` high, a share p of the cycles. A record gives
one descriptor unless it is end-only. Over a phase of R records, E of them
end-only, the merge can therefore be held to min(1, p + (H + E) / R), where H
is what the back end holds ahead of the drain: the reorder buffer (1,024
records), the return FIFOs (12), the release buffer (5), the queue's two stages
and the drain's three registers, over 1,000 records in all. Every phase brings
fewer than 1,200 records and its drain shortfall (1 - p) R is under 60, so
every phase, the one with ``desc_ready`` high in 90 % of cycles included, is
held to 1.000. After a Tier-1 stall the buffers hold the records taken during
the stall (at most 320 in the unit test, far under H), and the phase counts
the records taken after it.

The following table gives the lowest rate of each phase over the four rounds,
for release 1.1, for release 1.2, which carries ECO 1 (section 14), and for
release 2.0 (section 4.4).

=========================================  ========  ===========  ===========  ===========
Phase                                      Derived   Release 1.1  Release 1.2  Release 2.0
=========================================  ========  ===========  ===========  ===========
one layer, in order                        1.000     1.000        1.000        1.000
five layers, in order                      1.000     0.805        1.000        1.000
one layer, out of order across decoders    1.000     0.970        1.001        1.001
five layers, out of order                  1.000     0.909        1.002        1.002
five layers, desc_ready high 90 %          1.000     0.825        1.002        1.002
five layers, after a 300-cycle stall       1.000     0.807        1.000        1.000
one layer, one record a pair, after stall  1.000     0.986        1.000        1.000
=========================================  ========  ===========  ===========  ===========

A rate above 1.000 comes from cycles in which the merge takes two records. In
release 1.1 most of the lost cycles came from the merge's write path into the
reorder buffer, not from the queue (run e01). A decoder other than an owner
with nothing buffered was granted at most every other cycle, because its grant
is registered and the grant logic waited for the record to be taken. An owner
that had records buffered stayed buffered while it kept sending, a full chunk
took no new chunk while its owner released records, and an owner with nothing
buffered could not write into the reorder buffer while the release buffer was
full, so the queue's sweep of a closing precinct held it at its decoder. The
owner change, the end count and bank conflicts cost no cycle. Section 4.2
gives the write path of release 1.2. Over seeds 1 to 30 the phase after a
stall reads 0.995 or 0.996 in 9 seeds, and every other phase 1.000 or more:
a record that arrives at a decoder that holds no bank grant waits one cycle,
which a later cycle with two records taken makes up, except at the end of the
measured window.

With the reorder buffer out of free chunks the merge runs at the drain's pace
and a little below it. A chunk returns to the pool only when every record in
it has been released, and while no chunk is free only the owner can take the
next one, so a record enters the pool only after the owner's release has
emptied a whole chunk. An entry of the pool either holds a record, lies in a
free chunk, or holds none in a chunk that a list keeps: the released entries of
the list's release chunk and the unwritten entries of its tail chunk, at most
2 x 64 per decoder. Over a window of W cycles in which the merge releases S
records into the release buffer, the records it takes are S plus the change in
records held in the pool. The pool holds at most 1,024 records at the start,
and at least 1,024 - 128 N when the window ends with no free chunk, so the
merge takes at least

    (S - 128 N) / W records a cycle    (N = 4 decoders: S - 512).

Over long windows the held records stop changing and the merge takes what it
releases, which the drain sets. The shortfall is the space that the lists
leave partly used after the stall, when every chunk was full: in a trace of
run u01 it grew to about 250 entries within 800 cycles of the stall and then
stayed. The
unit test's pool phase holds ``desc_ready`` low for 2,500 cycles with four
precincts open and measures from the first record taken after the stall to
the last cycle that ends with no free chunk. The following table gives its
figures at seed 1 (run u01).

=====  ======  ========  ========  ========  =============
Round  Cycles  Released  Taken     Floor     Full window
=====  ======  ========  ========  ========  =============
1      1,442   0.797     0.641     0.442     0.626
2      1,260   0.798     0.702     0.391     0.649
3      1,220   0.779     0.615     0.359     0.592
4      1,382   0.800     0.639     0.430     0.693
=====  ======  ========  ========  ========  =============

The full-window rate runs to the last record taken, when the lists empty and
the pool drains, and it is not judged. The test also checks in every cycle
with no free chunk that at most 128 N entries hold no record.

3.1 Decoder Mask
----------------

Release 2.2 adds the register DEC_MASK (SACILE-T2P Interface, section 3.5),
which takes header decoders out of dispatch. The block has four decoders
(``NUM_DECODERS`` = 4, run r03), and bit d of the mask stands for decoder d.
The mask enters the dispatcher's assignment request (``assign_request``), so
a masked decoder never asks for a precinct and the round-robin pick chooses
among the others. It does not enter the index lookup's decoder pick, which
is the fixed-latency path of section 6, so neither latency changes.

A precinct that a decoder holds, or that was offered to it (``offer_q``)
before the register loads, is finished as before, and an outstanding offer
completes through the decoder's ``prec_ready``. The back end receives each
precinct with its decoder in walk order, so the merge keeps codestream order
and the descriptors are those of mask 0. A write that loads the register at
edge k is seen by the request of the following cycle, so the first offer
that follows the new mask is loaded at edge k+1.

With every bit set no decoder asks, the next precinct waits in the
assignment register and the frame holds with STATUS.busy high. When any bit
clears, dispatch resumes where it stopped and gives the same descriptors.
Software must leave one decoder free.

3.2 Rate by Free Decoders
-------------------------

With the mask 0 the workload run gives 6.98 busy cycles per record and 563.9
records per 1,000 cycles (sign-off run s14). A decoder counts as busy while
it decodes, not while it waits for read beats or for the merge to take a
record, so the decoders' busy cycles come to 563.9 x 6.98 / 4,000 = 98.4 % of
four times the span from the first record to the last.

The mask changes which decoder takes a precinct, not the precinct's header,
so the records and the busy cycles that each takes stay the same. With k
decoders free the rate is k s / 6.98 records a cycle, where s is the busy
share of the free decoders, and it is k/4 of the mask-0 rate while s stays at
98.4 %. The other 1.6 % is made of the following terms.

* Assignment handover. A decoder takes its next precinct while it decodes the
  last layer's header of its current one, and in the workload each decoder
  held a precinct from its first to the end (run b01), so the handover costs
  no cycle. The dispatcher loads an offer at most every third cycle (offer,
  take and booking), and fewer free decoders ask for fewer offers.
* Frame start and end. The second frame is walked while the first is still
  decoded, so only the staggered start of the first precincts, one offer
  every third cycle, and the uneven end of the last ones cost cycles. At the
  end the other free decoders wait for at most one precinct's decoding. With
  fewer free decoders fewer of them wait, and the span is longer.
* Waits for read beats and for the merge. The fabric's latency does not
  depend on the decoder count, and fewer decoders share the AR and R
  channels, the reorder-buffer pool and the merge, so these waits do not
  grow.

No term grows as decoders are masked, so each rate is expected at about k/4
of 563.9. No run splits the 1.6 % among the terms, so the floor is not
derived from them. It is 95 % of the expected rate, and the 5 % is three
times the whole share that run s14 lost. It covers two ways in which a run
with fewer decoders differs from run s14. The AXI slave model and the
descriptor checker draw their random delays against another order of
requests, so the waits differ, and the end of the workload falls
differently, where one free decoder may finish a long precinct alone.

The rate is measured as ``records_per_kcycle`` of the workload run, with the
mask written before the first frame is queued. Any mask with k of its bits
[3:0] clear has the floor of k, which the following table gives.

=============  ============  ================  ==============
Free decoders  Mask, e.g.    k/4 of 563.9      Floor
=============  ============  ================  ==============
1              0xE           141.0             133.9
2              0xC           282.0             267.9
3              0x8           422.9             401.8
4              0x0           563.9             535.7
=============  ============  ================  ==============

At k = 4 the floor lies above the limit of 500 (section 3), which stays the
limit of the locked testbench's workload run.

4. Back End
===========

4.1 Queues of the Active Precinct
---------------------------------

In CPRL order all layers of a precinct are released back to back, so only one
precinct is appended at a time. Its 48 code-blocks (three band slots of 4x4,
index = slot*16 + cb_y*4 + cb_x) have their queue state in registers: segment
count, head group, tail group, node position, look-ahead group and zero
bit-planes.

The segment store holds 680 groups of three nodes. Group g lies in rows
3*(g/4) to 3*(g/4)+2 of bank g mod 4, so its three nodes are read from one bank
in consecutive cycles. The first node of every group holds the pointer to the
next group, so a list is walked at one node per cycle although a read takes
three cycles from address to pointer. A node is written exactly once, by the
append of its record, so its pointer must be known at that time. The group is
therefore taken one ahead, when the first node of the current group is written,
and only if a later layer can still reach it (layer + 4 <= L). A code-block then
holds at most ceil(L/3) groups, and a precinct at most 48 x 14 = 672 groups at
42 layers, which fits the 680.

The following table gives the node format.

=========  =================================================================
Bits       Field
=========  =================================================================
63:54      next group (first node of a group, zero when none was taken)
53:48      layer
47:40      passes
39:24      segment length
23:0       segment offset from the codestream's first byte
=========  =================================================================

When the precinct's last layer has been appended, a sweep copies the queued
code-blocks into the head/tail table, two code-blocks to a 32-bit word, one word
a cycle, skipping pairs with nothing queued. The word for pair p is
{count[2p+1], head[2p+1], count[2p], head[2p]} with a 6-bit count and a 10-bit
head group, at address slot*32 + p for one of four release slots. A look-ahead
group that no layer used stays with its code-block and becomes that code-block's
head group in the next precinct, so the sweep frees nothing. The zero bit-planes of the pair travel
with the release slot in registers, because the table word has no room for them.
The released precinct, its pair mask and its slot go to the drain.

The free map of the 680 groups is held in 43 words of 16 bits, each behind a
clock gate of its own. A word's gate opens in a cycle in which the drain frees
a group of the word or a scan aimed at the word may take a group into the pool,
so the map holds in every cycle what a register on the free clock would hold.
The live flags of the 48 code-blocks and the sweep's pair mask load through
clock gates too.

4.2 Merge Pipeline
------------------

The record-to-descriptor path is the pipeline of section 6. Its stalls and
bypasses are the following.

* The append decision uses the last head/tail write-back instead of the entry
  read when the record entered the stage, if both are for the same
  code-block. The write-back register keeps its value while the stage waits, and
  a precinct end clears it.
* A record of the next precinct does not enter the head/tail stage while the
  previous precinct's end record is in it, nor while the sweep has not passed
  the record's pair. The exception is a first record that can only go straight
  (last layer, one-layer precinct): once the closing precinct is latched in its
  release slot it enters during the sweep, reads its count as zero and writes no
  state, so its latency stays within 6 cycles.
* A precinct end waits in the head/tail stage while the previous sweep runs or
  all four release slots are full.
* A record waits in the head/tail stage while the allocator holds fewer free
  groups than it needs (two for a first segment that takes a look-ahead group).
* A record of the last layer whose code-block has nothing queued goes straight
  from the append register to the drain, when the drain holds no list of an
  earlier precinct of the frame and no frame end is pending.
* The allocator prefers banks 0 and 1 for even precincts and banks 2 and 3 for
  odd ones, so the drain reading one precinct seldom meets the appends of the
  next in a bank.

The links of the 16 reorder-buffer chunks load through one clock gate a chunk,
and the write and read addresses through one a bank. The chunk counts and
pointers of each decoder stay on the free clock, because their enables come
from the allocation and the grant late in the cycle.

4.3 Drain
---------

The drain takes released precincts in order. It reads the table words named by
the pair mask, walks each queued code-block's list and sends its segments as
consecutive descriptors, first and last flagged, with the code-block's zero
bit-planes and the band's Mb. It frees each group after its last needed node has
been read. It raises ``frame_done`` after the last descriptor of a frame's last
precinct. A frame end waits while a straight record, which can only be of the
same frame, stands in the queue's append register, so that record is sent
ahead of it and built with its own frame's base. Descriptor order between code-blocks is free. All descriptors of a
frame come before any of the next frame.

The walker's group and next-group pointer load through clock gates. The mask
of pairs done stays on the free clock, because its enable comes from the
queue's release slots late in the cycle.

4.4 Reorder-Buffer Writes
-------------------------

The merge takes a record through its decoder's ready, which is a register
loaded one cycle ahead. An owner with nothing buffered is granted the bypass
while the release buffer has two free entries. Every other decoder writes into
the reorder buffer, one writer to a bank in a cycle. Release 1.2 grants these
writes as follows.

* A decoder whose record is taken is granted again for its next record in the
  same cycle, so it writes every cycle. If it has no next record, the grant
  goes unused.
* A write into the last entry of a chunk asks for the next chunk in the same
  cycle. The write still uses the old chunk, and the new one is linked behind
  it before a read can reach it.
* An owner with nothing buffered that finds no room for a bypass writes into
  the reorder buffer instead of waiting. Its later records follow through the
  reorder buffer, behind the bypassed ones already in the release buffer.
* A bank slot that no decoder with a record wants goes to a decoder that waits
  for a record and has room in its chunk, so a record arriving there is taken
  in its first cycle.

A list that empties takes no chunk in the same cycle. A decoder that asks for
a chunk in the cycle in which it becomes the owner with nothing buffered takes
the chunk and is granted the bypass, and it keeps that chunk unwritten until it
next writes into the reorder buffer, so at most one chunk per decoder can stand
outside the pool with nothing in it. An owner that once
buffered stays on the reorder-buffer path, about five cycles longer than the
bypass, for as long as its records keep coming without a gap. The fixed
latency of section 6 counts only records on the bypass.

The grant is one cycle of logic from the decoders' valid to ``ready_q``, and
release 2.0 keeps that cycle short. Its grants are those of release 1.2 but
for the owner rule at the end of this section. Every term of
the grant that depends on registers alone is itself a register, loaded one
cycle ahead from the next-state values, as the following table lists. The
merge's assertions check each of them against the expression it stands for.

==================  ===========================================================
Register            Equals
==================  ===========================================================
``is_owner``        owner decode, ``own_valid`` and ``own_dec``
``owner_stay``      owner decode of the next cycle without a precinct end
``owner_after``     owner decode of the next cycle with a precinct end
``first_held``      precinct FIFO entry at the release pointer (with
                    ``first_dec_q`` and ``first_layers_q``)
``after_hot``       decoder of the entry after the release pointer (with
                    ``after_held``, ``after_dec_q``, ``after_layers_q``)
``after_same``      that entry's decoder is the owner's
``buf_zero``        no record buffered (``cnt_buf`` zero), one per decoder
``buf_one``         one record buffered
``write_q``         write grant, ``ready_q`` without ``bypass_q``
``wr_last``         next write goes into the last entry of the tail chunk
``avail_any``       records buffered and not yet read (``cnt_avail`` nonzero)
``alloc_any``       a free chunk exists
``free_two``        ``free_count`` of two or more
``push_rob``        release from the reorder buffer in this cycle
``bypass_room``     release buffer with two free entries
``bprec_ready``     precinct FIFO with a free entry
``reserve``         return FIFO entries plus reads in flight to it, per FIFO
``rel_last``        the owner releases its last buffered record
``chunk_ok``        the pool can give the decoder a chunk now
``keep_write``      the decoder keeps its tail chunk if it writes now
``keep_still``      the decoder keeps its tail chunk if it does not write
``need_write``      the decoder needs a chunk for a record if it writes now
``need_still``      the decoder needs a chunk for a record if it does not write
``zero_still``      no record buffered after this cycle without a write
==================  ===========================================================

With these, a decoder's valid meets the rest of its terms in one gate before
the allocation and the bank order, and the decoders' valids, which come from
the far side of the block, arrive last.

The chunk allocation and the bank grant work side by side. A decoder that
needs a chunk can join a bank's candidates only through the allocation, and
then in the bank of its new chunk, which depends on the decoder's parity and
the free chunks alone. Each bank orders its other candidates beside the
allocation, and the allocated decoder wins the bank when no other candidate
comes before it in the round-robin order. The grants for a cycle with and
without a precinct end of the owner are both formed, and the end selects
between them last.

The owner comes from the merge's precinct FIFO alone, never straight from the
dispatcher's input, so that no input of the dispatcher lies in the grant. A
precinct written into the FIFO owns from the next cycle when the merge has no
owner, and at the precinct end of the owner before it. A precinct handed over
while the FIFO holds nothing at or after the release pointer therefore owns
two cycles after the handover, one cycle later than in release 1.2, and a
record of its decoder that arrives in between is written into the reorder
buffer. A precinct end flushes the return FIFO unless the FIFO already holds
a later precinct of the same decoder. In the block the dispatcher hands a
precinct over a header fetch ahead of its first record, so the rule costs no
cycle there, and the testbench's runs take the same number of cycles as
with release 1.2. In the back end's unit test, whose first seven phases hand
every precinct over at the start of the phase, seven rounds of two phases
change by a few records, and no phase's lowest rate changes.

A precinct handed over late costs no records a cycle, because the merge takes
records into the reorder buffer whether or not their precinct owns yet. With
records arriving in codestream order, one a cycle, only a decoder's first
record of a precinct can wait. A decoder whose list has emptied, and that is
not the owner with nothing buffered, asks for a chunk in that record's first
cycle and is granted for the next, or one cycle later if the decoder before
it takes that cycle's allocation. It then wins its bank, because the decoder
before it won that bank last and comes last in its order, and from then on it
is granted again in every cycle. Every record is therefore taken at most two
cycles after it arrives, and over R records, with ``desc_ready`` high
(section 3), the merge takes at least

    R / (R + 2) records a cycle.

The unit test's handover phase, which hands each precinct over only when at
most three records of the one before are left to release, is held to this
floor in every round and fails on a record that waits more than two cycles.
At seed 1 (``make unit-test``) it reads 1.000 to 1.001 against floors of
0.998, and no record waits more than one cycle.

5. Memories
===========

The netlist uses only 512-word shapes. Each macro sits behind a wrapper with
BIST inputs tied off, A_DLY tied high and all bit-mask inputs high. The
single-port wrapper enables a read only on cycles without a write, except at
the index table, whose banks have the read enable tied high. A write there
also drives its word to the output, which the index table never selects,
because it uses a bank's data only in the cycle after a read. A read at
the slow corner takes 6.4 to 6.6 ns from the macro clock, about 6.9 ns with 5%
derate, so every read bus goes into a capture register placed at the macro pins,
and bank select happens in the next stage. The following table lists the
memories.

===================  ================  ============================  ==================================
Table                Words x bits      Macros                        Organization
===================  ================  ============================  ==================================
Index table          2 x 1,024 x 64    4 x 1P 512x64                 parity p uses banks 2p and 2p+1
Segment store        2,040 x 64        4 x 1P 512x64                 680 groups of 3 nodes, g mod 4
Reorder buffer       1,024 x 64        4 x 2P 512x32                 16 chunks of 64, two banks of two
Head/tail table      128 x 32 used     1 x 1P 512x32                 4 release slots of 24 words
===================  ================  ============================  ==================================

The following table counts the accesses to each single-port bank per record.
The reorder buffer is two-port and sees at most one write and one read per
record.

==================  ================================  ============================  ====================
Bank                Writes                            Reads                         Per record, at most
==================  ================================  ============================  ====================
Index table         one per packet (marker reader)    one per packet (dispatcher)   below 1
Segment store       one append (none if straight)     one drain read                2, over 4 banks
Head/tail table     one sweep word per queued pair    one drain read per word       1 (one-layer frames)
==================  ================================  ============================  ====================

The index table never conflicts, because the marker reader writes the free
parity's banks while the dispatcher reads the other parity's. Each bank's
address, enable and write enable are registers of that bank, loaded from the
marker reader's write and the dispatcher's lookup of the cycle before, and a
write would win the address over a read of the same bank. Entries are
written one a cycle in packet order, and the entry register of the marker
reader loads at the same edge as the bank registers. In the segment
store an append wins over a drain read on one bank, and the read waits a cycle.
In the head/tail table a sweep write wins over a drain read. A one-layer frame
gives each code-block one record, so the table sees half a write and half a read
per record. The conflict rate in the store is not derived here, and the
workload run measures its effect in ``records_per_kcycle``.

6. Fixed Latencies
==================

Both latencies are defined for an unobstructed path. They are counted in
core_clk rising edges from the edge that loads the start register to the edge
that loads the end register, and the design's own probes measure them
(``LAT_INDEX_AR``, ``LAT_RECORD_DESC``).

The index-table lookup to AXI read request takes at most 4 cycles. A sample
counts only if, at the lookup edge, the AR channel was free and no other request
was pending, and the fetch won arbitration in its first cycle. A lookup starts
only when its header buffer has room for the burst. The following table shows
where each cycle goes.

=====  ============================================  ====================================================
Edge   Register loaded                               Logic in the following cycle
=====  ============================================  ====================================================
0      bank address and enables at each macro,       macro input setup
       decoder
1      macro samples the address, bank hit           6.5 ns read
2      bank capture register at the pins, bank       bank select, address in 4-bit parts, request slot
       select copies                                 choice
3      fetch request in slot 0 of the queue          AR arbitration, 4 KB split
4      AR output register, ``m_axi_arvalid`` high
=====  ============================================  ====================================================

The decoder is picked and the bank chosen in the cycle before edge 0, so
every index-table macro input comes straight from a register. The cycle
after edge 2 crosses from the index table at the east edge to the
dispatcher, so it holds no long logic. The marker reader stores the first fetch's beat count and the
carries of the packet address in the entry (SACILE-T2P Interface, section
2.3), so no add there is longer than four bits. The bank select is an AND-OR
with a one-hot register copy for each bank and 16-bit lane of the entry, and
each request slot loads through its own clock gate, so an entry bit passes at
most one 2:1 choice before its slot. ``make entry-proof`` proves the stored
fields against base + offset and the first-fetch rule for every base, offset
and length, because the testbench's frame bases never carry into address bit
24.

An in-order record takes at most 6 cycles from the merge input to the
descriptor output. A sample counts only for a record of the expected packet
whose code-block has nothing queued and is complete with it (last layer),
accepted while no descriptor is pending in the drain or the skid buffer, no list
is being sent, and ``desc_ready`` is high from its acceptance until its descriptor
is loaded (a low ``desc_ready`` delays every record in flight by a cycle). The
following table shows where each
cycle goes.

=====  ============================================  ====================================================
Edge   Register loaded                               Logic in the following cycle
=====  ============================================  ====================================================
0      decoder record register (or pool capture)     owner select, bypass or pool bank select
1      merge register                                read of the head/tail registers by code-block
2      head/tail stage register                      append decision, forwarding of the last write-back
3      append register, store write issued           drain selection
4      drain register                                descriptor build
5      descriptor output register, ``desc_valid``
=====  ============================================  ====================================================

Such a record takes its head/tail state from registers, so no macro read lies
on this path.

7. Clocks, Resets and Modes
===========================

7.1 Clocks and Modes
--------------------

Two clocks are asynchronous to each other: ``core_clk`` at 144 MHz (6.944 ns)
in the fast grade and 128 MHz (7.8125 ns) in the standard grade, and ``pclk``
at 50 MHz (20 ns). One layout serves both grades. The following table gives
the two modes, whose names are fixed.

========  ==============================  ======================  ========
Mode      Case analysis                   core_clk                pclk
========  ==============================  ======================  ========
func      scan_en = 0, test_mode = 0      6.944 ns or 7.8125 ns   20 ns
shift     scan_en = 1, test_mode = 1      40 ns                   40 ns
========  ==============================  ======================  ========

The functional constraints take the ``core_clk`` period from the variable
``CORE_PERIOD``, which each grade's sign-off configuration sets and which
defaults to 6.944 ns in the layout flow.

Every crossing goes through the wrappers ``t2p_sync``, ``t2p_reset_sync`` and
``t2p_clock_gate``. APB accesses reach the core through a request toggle with
held address and data, and return through an acknowledge toggle with held read
data.

7.2 Resets
----------

The block has three reset pins. Each is released through a two-stage
synchronizer of its own clock, and with ``test_mode`` high every synchronizer
passes its pin directly.

* ``core_rst_n`` resets the core. It is sampled at core_clk edges for assertion
  too, so the reset tree starts from the synchronizer's last stage and clears
  the core's registers within the cycle after an edge. In that cycle the AXI AR
  output register, which only ``m_axi_aresetn`` clears, takes nothing from the
  requesters: the last stages of both core reset synchronizers, ahead of the
  tree, stop its loads. ``core_clk`` must run while it is low.
* ``m_axi_aresetn`` is the fabric's ARESETn. It clears the AR output register
  and the outstanding-burst counts at once, and resets the core through the same
  sampled path as ``core_rst_n``. Nothing else clears the counts.
* ``presetn`` resets the pclk half of the register crossing at once.

Each half of the crossing sees the other domain's reset through a two-stage
synchronizer of its own clock, for assertion and release, and then returns its
toggle to the reset value. The toggle synchronizers have three stages, one more,
so a toggle that the other side's reset clears is never taken as a request or a
response. Held address, data and read data have no reset.

The following table gives each reset's behaviour alone.

==================  ===========================================================================
Reset alone         Behaviour
==================  ===========================================================================
core_rst_n          AR channel and descriptor port idle after the AR register is accepted. A
                    presented AR stays valid until ARREADY and is counted for discard. Beats of
                    every burst accepted before the reset are discarded. A new AR on an ID waits
                    for those bursts' RLAST. APB accesses complete at once with PSLVERR and no
                    effect once the pclk half has seen the reset, and wait with PREADY low
                    before that. Register contents return to their reset values.
m_axi_aresetn       As core_rst_n, and in addition the AR output register and the burst counts
                    clear at once, because the fabric owes no data after its own reset.
presetn             APB outputs low. The core finishes its frame, and events stay pending in
                    IRQ_STATUS until the APB side is out of reset and software reads them.
==================  ===========================================================================

The following table gives the minimum lengths and release windows. Each reset
pin must stay low for its minimum length with both clocks running, because the
core resets are sampled at core_clk edges. The lengths cover the reset's own
synchronizer and at least three cycles of the other clock, and the testbench
holds each reset for exactly this length. The register file's unit test failed
at 60 ns for core_rst_n and at 12 ns for presetn, and passed at the lengths below.

==============  ==========  ================================================  =================================================
Reset           Minimum     Derivation                                        Release window
==============  ==========  ================================================  =================================================
core_rst_n      80 ns       4 pclk cycles (11 core_clk cycles): 2 core_clk    the core leaves reset 2 core_clk edges after the
                            edges to sample the pin, then 3 pclk edges for    pin rises. An APB access whose setup falls within
                            the pclk half to see it and a fourth to clear     5 pclk edges may still end with PSLVERR; after
                            its request toggle                                that it is held with PREADY low for at most 6
                                                                              pclk edges, then completes normally
m_axi_aresetn   80 ns       as core_rst_n                                     as core_rst_n; the AR register and the burst
                                                                              counts leave reset 2 core_clk edges after the pin
presetn         40 ns       2 pclk cycles (5 core_clk cycles): 3 core_clk     the APB logic leaves reset at the 2nd or 3rd
                            edges for the core half to see it and a fourth    pclk edge. An access whose setup phase begins at
                            to clear its acknowledge toggle                   the k-th pclk edge after the release is held with
                                                                              PREADY low for at most 11 - k pclk edges (12 - k
                                                                              when the APB logic leaves reset at the 3rd
                                                                              edge), and at most 5 from k = 6 (7), then
                                                                              completes normally. apb_irq follows within 6
                                                                              pclk edges
==============  ==========  ================================================  =================================================

The presetn window follows from the stages. The pclk half's alive flag rises at
the edge after the APB logic leaves reset, the core half returns it 2 to 3
core_clk periods later, or 4 when its synchronizer resolves late (13.9 to
31.3 ns at the two grades), and the first or second pclk edge after that takes
it into a two-stage synchronizer. A waiting access then launches and takes the
5 edges of a normal access (SACILE-T2P Interface, section 1.3).

The reset runs of the testbench (core_reset, apb_reset, both_resets) apply each
reset at these lengths, alone and together, in each cycle of a crossing
transfer, and make an access in the first cycle after each release.

8. Floorplan
============

8.1 Outline
-----------

The outline is an L. Its bounding box is 3:2 wide to tall with a notch of one
third of the width by half the height at the northeast corner, so the box is six
squares of side s and the L is five of them. The notch holds the key store and
is a full keep-out (no cell, wire, strap or pin), which the LEF abstract marks.

The core area follows from the cell area after scan insertion, the macro area
and the starting utilization of 62%:

    A_L = (A_cells + A_macros) / 0.62,  s = sqrt(A_L / 5),  box = 3s x 2s.

The macro area is taken from the kit's abstracts: 8 x 784.48 x 191.34 um
(1P 512x64) + 4 x 685.49 x 219.77 um (2P 512x32) + 416.64 x 191.34 um
(1P 512x32) = 1.883 mm2. The cell area is an estimate of 1.9 to 2.1 mm2 for
105,000 cells until the first synthesis gives it. The following table gives the
outline for three estimated cell areas.

=================  ==========  ========  ==========  =================  ============
Cell area (mm2)    A_L (mm2)   s (um)    Box (um)    Notch (um)         Source
=================  ==========  ========  ==========  =================  ============
1.9                6.10        1,105     3,314 x     1,105 x 1,105      estimate
                                         2,209
2.0                6.26        1,119     3,358 x     1,119 x 1,119      estimate
                                         2,238
2.1                6.42        1,134     3,401 x     1,134 x 1,134      estimate
                                         2,267
2.69 placed        7.56        1,240     3,720 x     1,240 x 1,240      run r12
                                         2,480
=================  ==========  ========  ==========  =================  ============

The RTL is frozen at commit 76bbd05, and the outline with it. The die area of
the box, 9,223,220 um2 at most, is a limit of the specification from then on. The row of run
r12 takes the placed cell area after scan and repair (2.690 mm2; 2.115 mm2
of cells and 0.426 mm2 of scan at synthesis). With the macros that needs an L
of 4.573 / 0.62 = 7.376 mm2. The side is a multiple of the 30.24 um grid of
rows and tracks, and the next step above that area is s = 1,239.84 um, so the
outline is fixed as follows.

=============================  ===========================
Figure                         Value
=============================  ===========================
Bounding box                   3,719.52 x 2,479.68 um
Notch at the northeast corner  1,239.84 x 1,239.84 um
Core margin                    10.08 um
L core area                    7.561 mm2
Starting utilization           58.5 % at synthesis, 60.5 % placed (run r12)
=============================  ===========================

A later RTL change needs a reason from a report, a review or a failing test.

8.2 Regions
-----------

The following table gives the regions, which follow the data flow.

=============================  ===================================================================
Region                         Contents
=============================  ===================================================================
Southeast arm                  index table as two facing pairs against the east edge, marker
                               reader and dispatcher lookup stage west of them, near the AXI pins
Southwest corner               header decoders in placement regions, AXI read unit along the
                               south edge, dispatcher at its east side
Northwest arm, east part       segment store as a facing pair of two-wide rows against the north
                               and notch edges, reorder buffer as a facing pair below, its two
                               columns 200 um apart and 20 um off the notch
Northwest arm, west part       head/tail table at the north edge, merge, queue and drain toward the
                               descriptor pins, register file and synchronizers below the APB pins
=============================  ===================================================================

Macros keep their pin edge horizontal (R0, MX, MY and R180 only), because their
Metal4 supply pins must cross the Metal5 straps. A facing pair shares a channel
of at least 90 um, sized from the nets that run along it. Each region stays at or
below 60% placement density before the clock tree, and decoders move into the
arms' free strips where the southwest corner would exceed it. The descriptor
pins sit on the west edge at the junction of the northwest arm and the southwest
corner. AXI pins are on the south edge, APB and scan on the north edge west of
the notch, and no pin is on a notch edge. The decoder regions hold their
decoders through placement and end before the clock tree, so that the
buffers that repair adds later stand beside their loads.

The decoders' records run north to the merge in the reorder buffer's
channel, across the reorder buffer's lower row. The two macros of each
reorder row stand 200 um apart, a channel for routing only that the
records and the nets to the segment store take, and the rows stand 20 um
off the notch, where nets between the two arms run along its edge.

8.3 Spare Cells
---------------

Release 2.1 carries groups of spare cells, so that a later fix can be made
in the metal layers alone. The following table gives the cells of one group.
Every group is named ``spare_NNN_`` with its index, numbered in bands of
200 um from the south-west corner (for example ``spare_017_nand2_0``).

=====================  ===================  ============================================
Cell                   Kit cell             Connections
=====================  ===================  ============================================
nand2_0, nand2_1       sg13g2_nand2_1       inputs tied low, output open
nor2_0, nor2_1         sg13g2_nor2_1        inputs tied low, output open
inv_0, inv_1           sg13g2_inv_1         input tied low, output open
a21oi                  sg13g2_a21oi_1       inputs tied low, output open
o21ai                  sg13g2_o21ai_1       inputs tied low, output open
mux2                   sg13g2_mux2_1        inputs tied low, output open
buf                    sg13g2_buf_4         input tied low, output open
clock_gate             sg13g2_slgcp_1       CLK on the core_clk tree, GATE on the
                                            flop's output, SCE on ``scan_en``, GCLK
                                            to the flop
flop                   sg13g2_sdfrbpq_1     CLK from its gate, RESET_B on the core
                                            reset, D tied low, on a scan chain
tie_0 to tie_2         sg13g2_tielo         eight loads each at most
=====================  ===================  ============================================

The logic gates and the tie cells are dont_touch, so that no repair sizes or
removes them. The flop and its gate are not, because the tree builder stops on
a dont_touch flop. The gate is a sink of the core_clk tree from the start.
Its enable is the flop's own output, which the core reset clears, so in the
functional mode the gate stays shut and only its clock pin toggles, and in
shift mode ``scan_en`` opens it. After a scan test that leaves a 1 in the
flop, the first functional edge loads the tied-low D and shuts the gate. The
enable is not on a tie cell, because static timing then takes the gated
clock as constant in every mode, so the flop launches nothing and the next
flop's scan input counts as unconstrained in shift mode (137 endpoints on
run sp03's placed layout).

A metal-only ECO moves the gate's enable to a high level (a spare inverter
of the group whose input stays on its tie) or to logic, which clocks the flop
without a change to the tree's leaf fanout. It then moves the inputs of the
gates it uses from their tie to the logic, and their outputs to the loads.

There is one group for each 200 x 200 um of free rows, 137 groups over the
5.47 mm2 of rows outside the macros and their halos. The groups are placed
after the first global placement by the logic's cell count: the cells are cut
into parts of equal count, whose centres are then moved as in k-means, and
each group stands at the logic cell nearest its centre. A group that stands
in a placement region joins the region's group before each legalization. A
group takes 206.8 um2, and the 137 groups take 2,055 cells and 0.028 mm2, which
count in the placed utilization. On the placed layout of sign-off run s13,
99.6% of the logic cells lie within 150 um of a group's centre, and none more
than 273 um away (port buffers at the die's edge and SRAM capture registers in
the macro channels). The floorplan check holds 99% within 150 um and, on the
placed layout, every cell within 275 um. Release 2.2 takes its cells from
these groups (section 14.1).

9. Clocking
===========

The ``core_clk`` root enters on the south edge near the L's centroid (about
0.43 of the width and 0.45 of the height). Macro clock pins are fed ahead of the
register tree by 0.3 ns or more, which helps both the 6.9 ns read into the
capture registers and the hold requirement of up to 1 ns at the macro inputs.

The fast corner's tree is about half as slow as the slow corner's, and its
lead comes out smaller. The lead that a macro needs at a corner is therefore
derived from the two kinds of path that the lead serves, with their slacks
at that corner in the same run. A macro clock pin passes when its lead L
meets the smaller of 0.3 ns and the following bound.

    bound = L - min(S_read, S_hold) + 0.05 ns

S_read is the worst setup slack of the paths from the macro's outputs and
S_hold the worst hold slack at its inputs. A lead at the bound leaves both
with 0.05 ns in hand. The clock report computes the bound for every macro
clock pin at every corner.

The lead that the tree aims at is set for each SRAM type from release
1.2's read slack at 144 MHz (sign-off slack run t03 on its final layout at
6.944 ns). Release 1.2 aimed every SRAM at 0.8 ns ahead of the register
tree's mean at the slow corner, with a window of 0.4 ns. The lead that a
type needs is

    lead = 0.8 + 0.05 - S_read

with S_read the worst read setup slack of the type's macros at 144 MHz,
which equals release 1.2's figure at 128 MHz less the 0.87 ns cut in the
period. A type whose read needs less keeps 0.8 ns, because the lead also
holds the SRAM inputs' hold, which binds at the fast corner (0.078 to
0.235 ns in t03). The following table gives the leads. The reorder buffer
needs 0.96 ns, but with that aim the branches that led by 0.96 to 1.36 ns
stood 500 to 570 um from the reorder buffer's east macros, and the buffer
that such a far pin takes gave the lead back (run f03: read slack
-0.29 ns after the tree, against +0.04 ns at 0.8 ns in run f01). Its aim
stays at 0.8 ns.

=========================  =================  ============  ==========  =========
SRAM type                  Macros             Worst S_read  Needed      Aim
                                              (t03, ns)     lead (ns)   (ns)
=========================  =================  ============  ==========  =========
1P 512x64                  index table,       +0.162        0.69        0.80
                           segment store
2P 512x32                  reorder buffer     -0.106        0.96        0.80
1P 512x32                  head/tail table    +0.650        0.20        0.80
=========================  =================  ============  ==========  =========

Every SRAM input must come from a register. In the 144 MHz layout's
netlist of runs f01 to f05, 48 inputs came from logic (the index table's
address and enables behind its bank's select), and the other inputs came
from 575 registers. The index table's bank registers now drive its pins
(section 6), and the back end's single-port macros take their read enable
through one inverter after the write-enable register. Moving the 468
registers that feed SRAM inputs alone in front of the pins (run f03) filled the segment store's channel and raised the
global-route overflow from 30 to 776 tracks, so they stay where placement
puts them, with 1.7 ns or more of slack at 144 MHz in release 1.2 (t03).
``pclk`` enters with the APB pins and serves only the register file's pclk half,
whose cells are held in a placement region below the APB pins until the
clock tree, so that its tree stays short.
Clock gates are the kit's scan clock gate behind ``t2p_clock_gate``. Each
tree's root buffer stands beside its clock pin, and every data and reset
input and every output driven by logic has a buffer beside its pin, with
nothing else on the net between. The timing model of the hand-off gives a
port's wiring only as a lumped pin capacitance, and a long net behind a pin
would make it differ from the block's own timing. ``scan_en`` has a tree of
its own from its pin, and ``test_mode`` is a constant in every timed mode.

The port budgets count from the registers' mean clock arrival, and sign-off
holds the port registers within 0.5 ns of it at every corner. After the tree,
a port register that leads the mean at the slow corner takes delay cells
ahead of its clock pin until it is within 0.05 ns of it, and one that lags by
more than 0.15 ns moves its clock pin, or its clock gate's, to an earlier
branch. Scan chains start and end on flops outside clock gates, because
their first and last flops are port registers too. The SRAM clock pins
take a feed of their own from the clock port, a trunk of repeaters with a
branch to each channel of macro clock pins, and a branch that would lead by
more than the middle of its window takes delay cells ahead of its last
buffer. The core reset synchronizers take an early branch of the register
tree, and the reset trees take
four loads per buffer above their leaves, so that the release reaches every
reset pin within a cycle.

Every register bank of 8 bits or more that loads under an enable stands
behind a clock gate of its own in its unit, and keeps its register names. The
gate's enable is exactly the bank's load condition. Each gate is open while
the core reset is asserted, so a reset clears every bank as on a free clock.
A bank with an asynchronous reset loads its next value at every edge of its
gated clock. A bank without a reset keeps its load condition under the gate,
because the open gate would otherwise load it during reset. In shift mode the
test enable of every gate is joined to ``scan_en``. Port registers, the
crossing's held words and toggles, and the synchronizers have no gate. A bank
whose enable reaches its gate too late at 144 MHz stays on the free clock.
The following table gives the gated banks of each unit.

=====================  ===============================================  ======  =====  =================================================
Unit                   Gated banks                                      Bits    Gates  On the free clock
=====================  ===============================================  ======  =====  =================================================
t2p_marker_reader      frame result, index entry, packet position and   1,206   56     ``pos_q``, whose enable holds the parse fault,
                       count, TLM lengths and exponents by entry,                      and state, phase and fields below 8 bits
                       positions, lengths and header fields
t2p_fe_byte_fetch      beat buffer by entry (no reset), request beat,   549     10     ``fetch_beat_q``, whose enable holds the distance
                       output byte                                                     subtract and room compare
t2p_index_table        bank address, one gate per bank                  36      4      bank enables and capture registers
t2p_axi_read           routed read data (no reset)                      64      1      AR and R port registers, burst counts
t2p_apb_core           frame address, start address (no reset), frame   160     7      descriptor count, span counters, held response
                       count, latency counts and maxima                                word, toggles and synchronizers
t2p_header_decoder     record store mask and segment offset, packet     236     8      tag-tree walk registers, which load in most
(each of four)         mask, body bytes left, fetch address, beats                     busy cycles, and fields below 8 bits
                       left, feeder bytes left, unstuffed bits
t2p_dispatcher         frame base, packet count, Mb per subband, band   633     21     walk registers below 8 bits
                       extents and halves, code-block tables, assign
                       stage, precinct queue, packet slots, lookups
t2p_queue              free map by 16-bit word, live code-block flags,  760     45     release slots and pipeline registers
                       sweep mask
t2p_merge              chunk links by chunk (no reset), write and       100     20     chunk counts and pointers, write grant
                       read addresses by bank
t2p_drain              walker group and next-group pointer              20      2      mask of pairs done
=====================  ===============================================  ======  =====  =================================================

10. Power Grid
==============

Signal routing uses Metal1 to TopMetal1. The grid has Metal1 rails, Metal5
straps across the macros' Metal4 supply pins and TopMetal1 straps over the whole
L as the block's supply pins, where the chip's TopMetal2 lands. The block draws
no TopMetal2. The static drop limit of 3% per rail is the block's share of the
chip's budget.

11. Test
========

The design has full scan with 16 chains. Chains 0 to 14 hold the core_clk
flip-flops and are balanced within 10%. Chain 15 holds the pclk flip-flops at
its own length, because the pclk domain has a few hundred flip-flops, so no
chain crosses a clock domain. Clock gates take their test enable from
``scan_en``. A chain never ends on a synchronizer's first stage. A scan shift
simulation flushes every chain. Each spare group's flip-flop (section 8.3)
is on one of chains 0 to 14, counted in their balance, and never starts or
ends a chain, since a chain starts and ends on ungated flip-flops.

12. Timing Budgets
==================

Setup uses 0.23 ns of uncertainty and hold 0.05 ns, with 5% OCV at the slow
corner (1.08 V, 125 C) and the fast corner. The budgets inside the block follow
from the port delays of the specification's limits.

==================================  ====================================================  =========
Path                                Derivation                                            Budget
==================================  ====================================================  =========
Macro read into capture register    7.81 - 6.89 (read, derated) - 0.23 - 0.2 (setup)      0.49 ns
AXI input to register               7.81 - 3.5 - 0.23                                     4.08 ns
Register to AXI output              7.81 - 3.5 - 0.23                                     4.08 ns
Descriptor input to register        7.81 - 2.8 - 0.23                                     4.78 ns
Register to descriptor output       7.81 - 2.8 - 0.23                                     4.78 ns
APB input to register               20 - 11 - 0.23                                        8.77 ns
Register to APB output              20 - 11 - 0.23                                        8.77 ns
==================================  ====================================================  =========

Every AXI and descriptor output, ``m_axi_rready`` and ``desc_ready``'s load
included, comes straight from a register or goes straight into one, and
``desc_ready`` loads only the skid buffer. Long paths are fixed in the RTL until
placed timing at the slow corner is within about 5% of the period.

12.1 Data-Net Slew
------------------

Every net of the block, data nets included, is held to a transition of at
most 0.6 ns at its loads at every corner (``set_max_transition`` in the
constraints of both modes), and sign-off's electrical check holds the
layout to it. The limit is derived from the tables that time the cells at
the slow corner, which the following table gives.

=========================================  =======================================  ============
Table                                      Transition points (ns)                   Last point
=========================================  =======================================  ============
cell delay and output slew                 0.019, 0.097, 0.174, 0.329, 0.641,       2.507
                                           1.263, 2.507
register setup and hold                    0.019, 0.516, 1.263, 2.507               2.507
SRAM inputs (both 512-word shapes)         0.008, 0.029, 0.062, 0.107, 0.192,       0.595
                                           0.350, 0.595
=========================================  =======================================  ============

A net that reaches an SRAM input must stay within 0.595 ns, where its
table ends. Above 0.641 ns the cells' delay is read from a step of
0.62 ns between points, and a register's setup from one of 0.75 ns, so a
slower edge is timed by interpolation over a coarse step. The limit for every net is the SRAM inputs' 0.595 ns,
rounded to 0.6 ns, which lies inside the dense part of the cells' tables.
The SRAM inputs keep their own Liberty limit of 0.595 ns. Every layout
stage estimates or extracts each corner's wires at sign-off's capacitance
scale (1.12 at the slow corner, 0.88 at the fast one), and design repair
keeps 20 % of the limit in hand for the difference between the estimates
and the routed wires.

Without this limit, the Liberty bound of 2.507 ns was the only one, and
release 1.2's worst data-net slew was 2.044 ns, at a nand4_1 in the marker
reader's fetch unit, with 3,646, 1,139, 295 and 68 of its 124,123 data
nets over 0.5, 0.75, 1.0 and 1.25 ns (run t02, with parasitics equal to
sign-off's). Release 1.1 had 2.062 ns and 3,844, 1,430, 377 and 89 (run
t01).

13. Protocol Models
===================

13.1 Models and Results
-----------------------

Record order and reorder-buffer space are a main job of the block, so three Murphi
models check the protocol at the smallest sizes at which requests collide.
``make model`` runs them outside CI with rumur, compiles the generated C with
-O2 -mcx16 and runs each model on two threads with a limit of 300 s. It also
runs one mutant per rule on one thread, so that the first error found is the
same every run, and each mutant must stop on its expected error.

The message model has two decoders, three precincts of two layers, one or two
records per packet, three chunks of two records with one kept for the owner of
the expected packet, a marker-reader fetch, bursts of two beats on three IDs
with beat interleaving between IDs, and one core reset (alone, with presetn or
with the fabric reset) at any point. A beat that no requester expects, a record
out of codestream order or of an earlier frame, and a chunk in two lists are
errors. It checks that every state can still complete the frame.

The pipeline model runs cycle by cycle: the merge, head/tail stage and append
registers with forwarding, the head/tail registers, a one-word head/tail table
with one release slot, a store of four groups on two banks with the look-ahead
rule, the sweep, and the drain with its three-cycle read loop, bank arbitration,
group release and a straight record. Two precincts of four layers with two
code-blocks, any inclusion pattern, gaps between packets and any
``desc_ready`` pattern are explored. It checks that a free group holds nothing,
a node is never overwritten or read unwritten, a group is never taken twice,
each code-block's segments come out once in layer order with correct first and
last flags, every group is free and every segment sent at the end, and that the
pipeline never stalls for good.

The front model runs the merge's write path and chunk pool cycle by cycle, as
section 4.4 gives them: two decoders, three precincts of one layer with one to
three records, three chunks of two entries in two banks, the registered grants
with a decoder granted again in the cycle its record is taken, a bank slot
granted to a decoder that waits for a record, the chunk request in the cycle
of a chunk's last write, the bypass with two entries free in a release buffer
of three and the spill into the pool without that room, the free count taken
a cycle late with one chunk kept for the owner, the owner's reads through a
write register, an address and a capture register and a return FIFO of two,
and the rewind of an old owner's reads at its precinct end. Any precinct
order between the decoders, any pattern of record arrival and any pattern of
``mq_ready`` are explored. It checks that records are released in codestream
order with nothing lost or taken twice, that a write lands in the writer's
tail chunk on an entry that holds no record, that a read never passes a chunk
without a successor or reads an entry never written, that the release pointer
stands at the released record, that every chunk is free or in exactly one
list, and that the frame completes from every state.

The following table gives the results. The figures come from ``make model``
on this machine with two threads.

=======================  ===============  =========  ===================================================
Model                    States           Time       Result
=======================  ===============  =========  ===================================================
t2p_message              1,031,121        48 s       no error, frame completion reachable from every state
t2p_merge_pipeline       20,677,390       221 s      no error, no stuck state
t2p_merge_front          190,767          27 s       no error, frame completion reachable from every state
=======================  ===============  =========  ===================================================

The following table lists the mutants and what each run found.

=========================  ==================================================================  =====
Mutant                     Error found                                                         Steps
=========================  ==================================================================  =====
plan's AR reset            marker reader gets a beat of the burst accepted as the core reset   3
                           withdrew ARVALID
plan's count reset         core reset with presetn clears the counts, and an old beat reaches  4
                           the restarted marker reader
no forwarding              code-block alone in layers 1 and 2 with records back to back: both  6
                           written to one node
forwarding one cycle only  desc_ready low holds the first precinct's lists, the next precinct  15
                           has one code-block in all layers and waits for groups: two
                           segments written to one node
no bank arbitration        drain reads the first precinct (one code-block in all layers)       11
                           while the next precinct appends on the same bank
look-ahead always          one code-block in layers 0 to 3 and one in layer 2: the store       7
                           fills within the precinct and the merge never moves
no empty-list guard        an owner releases its last record, the last entry of a full chunk,  8
                           in the cycle its next record asks for a chunk: the chunk it takes
                           is in no list
no full-after              a decoder granted again after writing its chunk's last entry        5
                           writes past the end of the chunk
no rewind                  an owner's read of its next precinct's record is flushed at its     12
                           precinct end and never issued again: the frame stops
=========================  ==================================================================  =====

13.2 Findings and Decisions
---------------------------

The message model found no error in the protocol as specified. Two of its results
decide details:

* The kept chunk is not needed for deadlock freedom while the bypass is
  available. With it removed the model still completes every frame. It stays,
  because it bounds the owner's wait when it has records buffered.
* A new AR waiting for its ID's stale bursts is not needed for correct data. The
  counts alone discard the old beats, because beats of one ID return in order.
  The wait stays as section 7 specifies it, since it costs one round trip after a
  core reset only.

The pipeline model showed that the forwarding must come from a write-back
register that holds its value while the head/tail stage waits. Forwarding only
from the cycle before loses the update when a record waits for a free group,
and two segments then share a node. It also showed that the look-ahead rule is
what keeps a precinct inside the store.

The front model found no error in the write path of section 4.4. It showed
that a decoder can keep one chunk with nothing written in it (section 4.4,
and the design review's DR-38), and that the chunk asked for at a chunk's last
write is linked before any read can reach it, because that read waits for the
write register and the count of readable records. Without the empty-list
guard, the full-after term of a last write or the rewind of an old owner's
reads, it fails (table above).

The writer of the models had to decide the following, and each is a rule of
the design:

* Records carry no sequence number. The merge learns the owner of the expected
  packet from the precinct order and finds packet ends by the last flag.
* While no precinct is expected (the next one not yet assigned), no decoder is
  the owner, so every decoder needs two free chunks to take one. From release
  2.0 a precinct owns only once it stands in the merge's precinct FIFO
  (section 4.4).
* A core reset is taken as one step that clears the whole core at once. Its
  release windows belong to the crossing and are tested on the bench.
* A group's pointer is in its first node and the look-ahead group is taken
  there. The model frees unused look-ahead groups at the sweep, while the RTL
  keeps them with their code-block for the next precinct; the model does not
  cover that difference. The zero bit-planes
  ride with the release slot in registers.
* A record of the next precinct waits before the head/tail stage until its pair
  is swept, so its entry is read after the sweep cleared it.
* The record source may pause only between packets, which is where a pause
  changes whether the next record of a code-block is forwarded.

13.3 What the Models Leave Out
------------------------------

The message model leaves out decoder refills (a refill is one more burst on
the same ID), bus errors and ``stop``, more than one reset per run, the APB side
and its crossing, chunk sizes of 64 and the content of records beyond their
identity. The pipeline model leaves out the reorder buffer (its source gives
records in order), more than one table word and release slot, frames and
``frame_done``, the allocator's four-entry pool and its bank preference (it
takes the lowest free group at once), record gaps inside a packet, and more than
one straight record in flight. It detects a pipeline that stops in one state,
but not one that cycles without progress. The full sizes (48 code-blocks, 42
layers, 680 groups, four banks) are covered by the testbench runs in the
design review document (SACILE-T2P Design Review).

The front model leaves out the read-ahead of the next owner's first records
into a second return FIFO and the swap of the two FIFOs (the new owner's reads
start at its change), the records' content beyond their identity, layers
(each precinct is one packet), more than two decoders, the chunk and bank
sizes of the design (64 entries, eight chunks a bank), the precinct FIFO (every
precinct is known from the start), the latency probe's fresh flag and the
queue behind the release buffer, which it replaces by any pattern of
``mq_ready``. The front model and the pipeline model meet at the release
buffer, but the pipeline model's source pauses only between packets, while the
front end can pause inside one. Release 1.1's write path, one grant every
other cycle and no spill, is no longer modelled.

14. Releases
============

The following table gives the block's releases. Each release is built from
its own commit by ``make signoff`` in a clean checkout with a build folder of
its own (``git worktree add ../rel12 6109cfc``, a link from ``build`` to an
empty folder, then ``make signoff``).

=======  =======  ======================  ==========================================
Release  Commit   core_clk                Layout
=======  =======  ======================  ==========================================
1.0      7e909ca  128 MHz                 first layout (sign-off run s04)
1.1      97dd9d9  128 MHz                 a buffer at every port pin, clock roots at
                                          their pins (sign-off run s05)
1.2      6109cfc  128 MHz                 ECO 1 on the routed layout of release 1.1
                                          (sign-off run s06)
2.0      8bb3d44  144 MHz and 128 MHz     new layout of the RTL below (sign-off
                                          run s11)
2.1      3c3e740  144 MHz and 128 MHz     power and area recovery, spare cells
                                          (sign-off run s14)
2.2      604de4f  144 MHz and 128 MHz     DEC_MASK, a metal-only change (ECO 2) on
                                          the layout of release 2.1 (sign-off runs
                                          s15 and s16)
3.0      ced3aff  144 MHz and 128 MHz     new layout of release 2.2's RTL with three
                                          faults mended (sign-off runs s21 and s23)
3.1      3d904f9  144 MHz and 128 MHz     layout of release 3.0, one assertion of the
                                          RTL mended (sign-off runs s25 and s26)
=======  =======  ======================  ==========================================

ECO 1 brought the merge to one record a cycle (section 3) as a patch on the
frozen RTL of release 1.1, which its build applied to a copy and copied into
the routed layout of release 1.1 cone by cone. It also resized weak data
drivers, one ``pclk`` branch buffer and the core reset tree's delay cells on
that layout. Release 2.0 starts from release 1.2's function: the patch is
part of the RTL, so the ECO stage is gone from the build, and the layout is
made anew. Its changes for 144 MHz are the following.

* The index-fetch stage takes the first fetch's beat count and the address
  carries from the index entry, selects the banks by one-hot copies of the
  bank select, and loads the request slots through clock gates (sections 5
  and 6). Every index-table SRAM input comes from a register of its bank.
* The merge forms its write grant from terms loaded a cycle ahead and takes
  the owner of the expected packet from its own precinct FIFO only
  (section 4.4). The drain and the queue lose logic on two paths.
* A second POC in the main header is a stream error (section 2).
* The constraints bound the slew of every net (section 12.1), the SRAM
  clocks lead by macro type at each pin (section 9), the register file's
  ``pclk`` half, the fetch unit and the merge's write grant have placement
  regions, and the scan chains start and end beside their pins.
* Every signal pin is placed from a table of release 1.2's pins, so that
  the abstract and the pin order stay those of release 1.2, constant loads
  take local tie cells, and every SRAM address pin carries an antenna
  diode.

Release 2.1 keeps release 2.0's function, ports, outline, pin shapes and pin
order, both latencies, the throughput and the merge's record a cycle, and
one layout serves both grades. It lowers the power on the workload and the
placed cell area, and adds spare cells for later metal-only fixes. Its
changes are the following, each called for by a row of the power breakdown
of release 2.0 (run b01).

* Every register bank of 8 bits or more that loads under an enable, and the
  queue's free map, loads through a clock gate of its own (section 9).
  Each gate's enable is exactly its bank's load condition, so every
  register holds in every cycle the value it held in release 2.0. Every
  gate is open while its domain's reset is asserted. No unit has a coarse
  gate, because each decoder holds a precinct in about 93 % of the
  workload's cycles and the marker reader's fine gates leave little for one.
* 137 groups of spare cells stand in the rows, each with a scan flip-flop
  behind a clock gate of its own (section 8.3).
* Setup repair at placement changes the cells of late paths alone, and the
  repairs no longer buffer against crosstalk, which no limit asks for.
* The clock tree's leaves aim at 0.18 ns of slew at the slow corner, which
  fills more of them and takes smaller buffers, and the SRAM clocks take a
  feed of their own from the clock port, so that each keeps its lead
  (section 9).
* The routed repair splits a long wire whose slew miss stands behind the
  largest driver of its kind.

Release 2.2 is release 2.1 with one more register, DEC_MASK (section 3.1). It
is made in the metal and via layers alone, from the spare cells of release 2.1
(section 8.3). Every cell keeps its place and orientation, and the ports, pin
shapes, pin order, outline and clock tree are those of release 2.1, so the
abstract does not change. One layout is signed off at both grades, each
against the locked limits of its grade. With the mask 0 the block behaves as
release 2.1, with both latencies, the busy cycles per record and the rate of
section 3.2. The RTL of release 2.1 and the scripts that build its layout stay
as they are, so that its build still rebuilds it, and release 2.2's RTL is a
patch that its build applies to a copy.

Release 3.0 is a new layout of release 2.2's RTL, DEC_MASK in the RTL, with
three faults of release 2.2 mended: the drain's frame end waits for a
straight record of its frame (section 4.3), STATUS.busy follows a count of
frames in flight (SACILE-T2P Interface, section 3.3), and the AXI AR output
register stops loading in the cycle in which the core reset tree clears the
requesters (section 7.2). The count and the load block need flip-flops and a
wire from the reset synchronizers to the AXI read unit, so the mends were not
made on release 2.2's spare cells. Ports, pin shapes, pin order and outline
are those of release 2.2, the spare groups are all unused again, and the
ECO stage of section 14.1 is no longer part of the build.

Release 3.1 is release 3.0 with the assertion on the count of frames in
flight mended, which allowed four where five can be in flight (SACILE-T2P
Design Review, section 10). The assertion is not synthesized, so the
synthesized netlist, the layout and the hand-off views are those of release
3.0, and a clean checkout rebuilds release 3.0's GDS byte for byte.

14.1 Layout of Release 2.2
--------------------------

The change takes every cell from the spare groups: flip-flops that hold the
mask, gates for its write select, read data and address decode and for the
cut into the assignment request, and buffers that repeat the four mask
wires. It meets both grades' setup, the fast corner's hold and the slew
limit of section 12.1 with spare cells alone, and a hold or slew fix is a
spare buffer or a pair of spare inverters, never a new or resized cell. The
spare groups that it uses, 18 of 137, are named in ``eco/eco2_plan.tsv``.

The register file's core half decodes the request address near (400, 1390)
um, and its response registers stand near (470, 1450) um. The dispatcher's
request gates stand near (2494, 530) um, 2.9 mm away by Manhattan distance.
The change uses 39 cells from 18 groups, named in ``eco/eco2_plan.tsv``. The
nets that they join are found on release 2.1's final netlist by their
function, from the registers that the RTL names, so that the plan holds
whatever names the layout gave its buffers (``flow/eco2_plan.py``). The
following table gives the groups and what each one does.

=====  ================  ==========================  ===========================================
Group  Place (um)        Cells                       Function
=====  ================  ==========================  ===========================================
096    (393, 1315)       2 nand2, 2 nor2, buf_4,     read select (strobe, address 0x030, active
                         2 inverters                 low), its buffer, and the register file's
                                                     error term of a partial write, carried
                                                     through an inverter pair
095    (224, 1289)       nand2, nor2, buf_4, mux2    write select (read select, write, no error
                                                     term), its buffer to the four clock gates,
                                                     and the response error's mux
097    (557, 1255)       flop, clock gate, mux2,     mask bit 0, its read data and its first
                         buf_4                       repeater
101    (536, 1538)       same                        mask bit 1
102    (649, 1440)       same                        mask bit 2
103    (816, 1459)       same                        mask bit 3
086    (1229, 1172)      buf_4                       second repeater of bit 0
087    (1454, 1138)      buf_4                       second repeater of bit 1
088    (1683, 1172)      buf_4                       second repeater of bit 2
070    (1258, 971)       buf_4                       second repeater of bit 3
058    (2064, 752)       buf_4                       third repeater of bit 0
059    (2306, 722)       buf_4                       third repeater of bit 1
076    (2351, 911)       buf_4                       third repeater of bit 2
042    (2030, 499)       buf_4                       third repeater of bit 3
045    (2398, 559)       mux2                        cut into decoder 0's request
046    (2610, 522)       mux2                        cut into decoder 1's request
026    (2465, 386)       mux2                        cut into decoder 2's request
044    (2331, 401)       mux2                        cut into decoder 3's request
=====  ================  ==========================  ===========================================

The read select is the strobe of a request at address 0x030. The address
terms come from the decode that the register file already has: one net is
high for bits [11:8] and [3:0] zero, one is low for bit 4 set and bit 6
clear, and bits 5 (inverted) and 7 are taken from their buffers. At address
0x030 the register file's own error term is high for a write with a partial
strobe alone, so the write select is the read select with a write and that
term low, which is a full strobe. The full strobe itself is decoded beside
the APB port and reaches the register file on Metal5. The write select is the
enable of each mask flop's clock gate, whose clock pin is already a sink of
the tree, and each flop's D takes its bit of the held write data. The four
flops keep their scan chains and their reset on the core reset.

Three kinds of net are cut and joined again.

* Each response data register of bits [3:0] takes its D from a spare mux2,
  which passes the old read data, or the mask bit while the read select is
  high. At address 0x030 the old read data is zero, so bits [31:4] read 0.
* The inverter in front of the response error register takes a spare mux2,
  which passes the old error term, or, while the read select is high, the
  register file's own term for a write with a partial strobe. So address
  0x030 answers PSLVERR on a partial-strobe write alone.
* Each decoder's ``prec_ready`` reaches the dispatcher through a tree of
  buffers and inverters, and one gate of that tree's loads forms the
  assignment request. Every load of that gate's output moves to a spare
  mux2 selected by the mask bit. Where the gate gives the request true
  (decoders 0 to 2, a nor3) the mux2 passes the group's tie, and where it
  gives it inverted (decoder 3, a nand2) it passes the mask bit, which is
  high. The loads that hold ``offer_q`` and load ``taken_q`` keep
  ``prec_ready``, so an offer made before the mask is set completes. The
  cut stands on the gate's output because the trees of ``prec_ready`` run
  on Metal5.

Each mask wire runs from its flop's own buf_4 through two more buf_4 to the
mux2 at the dispatcher. The following table gives the spans by Manhattan
distance between the cells (``build/eco2/eco2_plan.txt``).

====  =================  ===========  ===========  ===========
Bit   Flop to first      First to     Second to    Third to
      repeater (um)      second (um)  third (um)   mux2 (um)
====  =================  ===========  ===========  ===========
0     13                 755          1,254        520
1     9                  1,319        1,267        506
2     10                 1,302        928          631
3     16                 929          1,245        394
====  =================  ===========  ===========  ===========

The new paths are one cycle long. The longest runs from a mask flop through
its wire and mux2 and the dispatcher's round-robin pick to ``offer_q`` and
``assign_after_q``. The existing paths from ``prec_ready`` take the mux2's
data input in addition. The touched nets are routed again on Metal2 to
Metal5, with Via1 to Via4 and Metal1 only where a via lands on a cell pin,
and TopVia1 to TopMetal2 do not change. The plan aimed at Metal2 to Metal4,
but the detailed router lifts the long mask wires to Metal5 whatever their
global routes and layer bounds say, and its own top-layer bound routes anew
every net of the block that has wire above it (runs e03 to e07). Every other
net keeps its wires, except where the router moves a neighbour to clear a
rule.
