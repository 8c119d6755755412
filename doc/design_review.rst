=========================
SACILE-T2P Design Review
=========================

1. Review of the Plan
=====================

The plan was reviewed against the requirements by reviewers who had no part in
it, in two rounds. They worked concrete cases through the plan and reported the
faults they could show. The table below keeps each fault with its failing case,
its severity, the fix now in the specification (SACILE-T2P Tier-2 Packet Parser)
or the reason for none, and the test or run that covers it. Rows DR-01 to DR-13
come from the first round and DR-14 to DR-19 from the second. Rows DR-20 onward
come from the protocol models (specification, section 13).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - DR-01
     - A 4K DCI frame carries a POC with two CPRL progressions. Plain CPRL
       rejects it or assigns packets from resolution 6 on to the wrong
       precinct, so descriptors carry wrong identity and Mb.
     - critical
     - The marker reader accepts the DCI POC form and the dispatcher walks both
       progressions. Any other POC is unsupported.
     - Bench run on a 4K stream from the encoder's 4K cinema profile, checked
       against the reference model.
   * - DR-02
     - Core reset alone with bursts outstanding on ARID 0 and 3: the restarted
       marker reader takes the old burst's remaining beats, and decoder beats
       arrive without reserved space.
     - critical
     - Per-ID outstanding-burst counts, rready held high, old beats discarded,
       a new AR on an ID waits for its old bursts' RLAST.
     - Bench run: core reset alone with bursts outstanding on several IDs, then
       a full frame. Message model.
   * - DR-03
     - A multi-layer stream needs a head/tail read and write per record on the
       single-port table, capping the merge near half a record per cycle.
     - critical
     - Head/tail state of the active precinct in registers, written to the
       table once per code-block, one store write per append.
     - Multi-layer 2K workload run (records_per_kcycle). Pipeline model.
   * - DR-04
     - 2K frame with 4 layers: a 192-record precinct overflows fixed regions of
       128 entries and throughput falls to about 0.37 records per cycle.
     - major
     - Reorder buffer as a pool of 16 chunks of 64 with per-decoder lists and
       one chunk kept for the owner of the expected packet.
     - Multi-layer 2K workload run. Message model.
   * - DR-05
     - A first-inclusion record behind a queued list leaves after about 8
       cycles, and a lookup may wait for buffer room, so both latencies exceed
       their limits in normal traffic.
     - major
     - Both latencies are defined for unobstructed paths, and the design's
       probes count only qualified samples.
     - Workload run reads LAT_INDEX_AR and LAT_RECORD_DESC.
   * - DR-06
     - presetn alone after a write makes the core repeat the write with reset
       data; after core_rst_n release the pclk side answers PSLVERR for 2 to 3
       cycles.
     - major
     - Both crossing halves see both resets, released in their own clock,
       PSLVERR during core reset and PREADY low in the release window.
     - Bench runs: each reset alone in mid-traffic, a release in each cycle of a
       crossing, an access in the first cycle after each reset.
   * - DR-07
     - 256x256 stream with 44 layers: 43 x 48 segments exceed the store before
       the precinct ends, and the block hangs.
     - major
     - At most 42 layers. More is unsupported from COD.
     - Bench runs at 42 layers (passes) and 43 layers (unsupported, no hang).
   * - DR-08
     - Nine macros in the northwest arm leave channels of about 15 um against
       85 um needed, and the plan counted the L as three squares instead of five.
     - major
     - Regions by square, facing pairs share channels of at least 90 um, macros
       balanced between the arms and checked at the frozen outline.
     - Global route without overflow in macro channels. Floorplan check in CI.
   * - DR-09
     - 105,000 cells need 1.9 to 2.1 mm2, not 1.34, and the southwest corner
       then reaches 76% after the clock tree.
     - major
     - Outline from the first synthesis at 62%, region density at most 60%
       before the tree, decoders move into the arms' strips.
     - Placement density per region from the utilization report.
   * - DR-10
     - The rule "decoders nearest 105,000 cells" could pick 6 decoders (0.75
       records per cycle) or 10 with regions of 102.4 entries.
     - major
     - None. The requirements accept 4 to 10 decoders, the throughput limit is
       per decoder, and the pool removes the region size.
     - First synthesis records cells per decoder and the chosen count.
   * - DR-11
     - A macro turned 90 degrees along the notch edge has its Metal4 supply
       stripes parallel to the Metal5 straps, so its supplies are never reached.
     - major
     - Macros only in R0, MX, MY and R180.
     - Floorplan check in CI (orientation). Sign-off grid checks.
   * - DR-12
     - A decoder takes a new precinct only when free, so every precinct pays the
       fetch round trip, about 0.92 records per cycle at 30 cycles.
     - minor
     - Header buffer in two halves, next precinct taken at the last layer's
       header.
     - 4K workload run (records_per_kcycle).
   * - DR-13
     - The pclk domain has a few hundred flip-flops against about 1,640 per
       chain, so 16 chains cannot be balanced within 10%.
     - minor
     - Chains 0 to 14 (core_clk) balanced within 10%, chain 15 (pclk) at its own
       length.
     - Scan check in CI and the scan shift simulation.
   * - DR-14
     - Core reset during an AR handshake: the fabric samples ARVALID high and
       accepts while the drain saw it low, so the burst is never counted. Or
       ARVALID falls before ARREADY, which AXI forbids.
     - critical
     - The AR output register and the counts are reset only by the new
       m_axi_aresetn. A presented AR waits for ARREADY and is then counted for
       discard.
     - Bench run: core reset in each cycle of an AR held by ARREADY low.
       Message model (the plan's behaviour fails in 3 steps).
   * - DR-15
     - Asserting both resets cleared the burst counts while the fabric still
       owed read data, and old beats were taken as the new frame's header.
     - critical
     - Only m_axi_aresetn clears the counts.
     - Bench run: core_rst_n and presetn together with bursts outstanding.
       Message model (the plan's behaviour fails in 4 steps).
   * - DR-16
     - Each reset asynchronously cleared flip-flops that feed running logic in
       the other domain: the held APB write data changed under the core's
       sampling, and PREADY could change at any point of a pclk cycle.
     - major
     - Each half synchronizes the other domain's reset for assertion and
       release, the toggle synchronizers have one stage more, held data has no
       reset.
     - Bench runs: each reset at its minimum length from a random start state
       and in each cycle of a crossing transfer.
   * - DR-17
     - One-layer frames need a table write and read per code-block on the
       single-port head/tail table, so half a record per cycle.
     - major
     - Two code-blocks per 32-bit table word, at most one table access per
       record.
     - One-layer 4K workload run (records_per_kcycle). Back-end unit test,
       phase with one queued record a pair after a Tier-1 stall (0.986
       records a cycle at the lowest, a known limitation, DR-29).
   * - DR-18
     - Walking linked segments took three cycles a node: a 2K 5-layer precinct
       of 240 records drains in 720 cycles against 240 for the merge.
     - major
     - Groups of three consecutive nodes with the next group's pointer in the
       first node, so a list is read at one node per cycle.
     - Multi-layer 2K workload run. Pipeline model.
   * - DR-19
     - Allocating nodes one ahead needs 2,064 nodes at 42 layers x 48
       code-blocks against 2,048.
     - major
     - Take the next group ahead only if a later layer can still use it
       (layer + 4 <= L), at most 672 of 680 groups.
     - Bench run with all 48 code-blocks in all 42 layers. Pipeline model (the
       unconditional rule deadlocks in 7 steps).
   * - DR-20
     - Pipeline model: a code-block alone in two consecutive packets with
       records back to back reads its entry before the first record's
       write-back, so both segments are written to one node.
     - major
     - Forwarding of the last head/tail write-back into the append decision.
     - Bench case: a precinct whose packets each include only the same
       code-block, with no gap between records.
   * - DR-21
     - Pipeline model: desc_ready low holds a precinct's lists in the store,
       the next precinct has one code-block in every layer and its records wait
       in the head/tail stage for groups. Forwarding only from the cycle before
       loses the update, so two segments share a node.
     - major
     - The write-back register holds its value while the stage waits, and only
       a precinct end clears it.
     - Bench case: desc_ready held low until the store is full, with the next
       precinct including one code-block in consecutive layers.
   * - DR-22
     - Pipeline model: the drain reads a precinct's list while the next
       precinct appends to a group of the same single-port bank in the same
       cycle.
     - major
     - The append wins and the read waits a cycle.
     - Bench case: long descriptor back-pressure released while the next
       precinct appends (multi-layer 2K).

The bench cases of DR-20 to DR-22 describe stimulus that the workload and
backpressure runs are meant to contain. Whether the encoded streams hold each
exact pattern has not been checked; the back end's own unit test and the
pipeline model cover them.

2. Faults Found Later
=====================

The rows below were found by runs and tests after the plan was fixed. Each has
the same columns as the table above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-23
     - The first synthesis with eight decoders gave 270,369 cells. The regions
       of the L then held 63 to 77 % before the tree, and the count exceeded
       the 150,000 cells that the sign-off command fits on this machine.
     - major
     - Register banks on clock gates through the wrapper, slimmer decoder and
       back end, and four decoders (the count in 4 to 10 nearest 105,000
       cells): about 101,000 cells.
     - Runs r01 and r03.
   * - DR-24
     - The core reset cleared the request registers that feed the AR output
       register asynchronously. A reset edge inside the setup window of an AR
       load could capture part of a request.
     - major
     - The core reset is taken from either reset pin at a clock edge (both
       synchronizer stages sample the pin), so the core is cleared only after
       an edge. The tree's clears then arrive inside the cycle after it, and
       since release 3.0 the synchronizers' last stages stop the AR
       register's loads in that cycle (RL-03).
     - Bench runs core_reset and both_resets (reset just before an edge with
       ARVALID and ARREADY high); the reset clear check at every corner
       (``make check-reset-clear``, RL-03).
   * - DR-25
     - A straight first record of a precinct accepted while the previous
       precinct's end record entered the head/tail stage waited for the whole
       sweep: a qualified record-to-descriptor latency of 8.
     - major
     - Such a record enters during the sweep once the closing precinct is
       latched, and writes no state.
     - Bench workload (largest sample 5). No unit test aims at this case,
       and whether the back-end unit test reaches it was not measured.
   * - DR-26
     - STATUS read 0 after reset and FRAME_START was refused while CTRL.enable
       was low, against the interface.
     - minor
     - FRAME_START is queued while no earlier start waits, and keeps its
       address.
     - Bench run registers.
   * - DR-27
     - A main header without COD or QCD, or a QCD with the wrong number of
       values, raises stream_error in the RTL and unsupported in the model,
       and the RTL's POC check of a frame without COD reads counts left from
       an earlier frame.
     - minor
     - The marker reader raises unsupported for a stream without COD or with
       a short QCD, as the specification's classes say.
     - Bench run malformed (cases no_cod and short_qcd).
   * - DR-28
     - After the clock tree, reset removal into registers behind the decoders'
       clock gates misses hold by up to 0.84 ns, because the gated branches
       add about 2 ns of clock latency that the reset tree does not follow.
     - major
     - The core reset synchronizers are clocked ahead of the register tree,
       and hold repair after the tree covers removal at both corners.
     - Sign-off run s02 (removal is part of the slack check).
   * - DR-29
     - The back end's unit test, with one record arriving a cycle, accepted
       at the lowest 0.805 records a cycle with five layers in order, 0.970
       and 0.909 with one and five layers out of order across decoders,
       0.825 at 90 % desc_ready, 0.807 with five layers after a Tier-1 stall
       and 0.986 in the one-layer case of DR-17 after a stall, against one
       a cycle.
     - minor
     - None in release 1.1, whose RTL is frozen. Release 1.2 carries ECO 1,
       which changes the merge's write path (specification, section 4.4,
       and section 4 below).
     - Run e01 (cause of every lost cycle). Release 1.1: back-end unit
       test, each phase held to a floor just under its lowest figure.
       Release 1.2: the ECO's copy of the test, each phase held to its
       derived rate.
   * - DR-30
     - No run drove a second SIZ or a packet past the end of its tile-part,
       and the reference model called a second SIZ unsupported while the
       marker reader raises stream_error.
     - minor
     - The model raises a stream error for a second SIZ, as the marker
       syntax class of the interface says.
     - Bench run malformed (cases second_siz and past_end).
   * - DR-31
     - No run raised test_mode, so the reset synchronizers' bypass and the
       block's traffic in test mode were never driven.
     - minor
     - None needed in the RTL.
     - Bench run test_mode (descriptor port idle within the cycle of a core
       reset in test mode, frames checked before and after).

   * - DR-36
     - A second COD or QCD in the main header was accepted by the reference
       model and raised stream_error in the marker reader, and no run drove
       either.
     - minor
     - The codestream syntax allows one COD and one QCD in the main header,
       so the marker reader is right. The model raises a stream error too,
       and a COD or QCD in a tile-part header stays unsupported.
     - Bench run malformed (cases dup_cod, dup_qcd, tile_cod and tile_qcd),
       and the model's own test.
   * - DR-38
     - Front model of the merge: a decoder whose record waits while the
       owner's precinct ends, with nothing buffered and no chunk, asks for
       a chunk as a non-owner and is granted the bypass as the new owner in
       the same cycle. The chunk stays in its list unwritten, and the model
       first reported the end of a frame with a chunk held as a stuck
       pipeline. The unit test shows it 37 times in its 36 phases at seed 1.
     - minor
     - None in the RTL. A decoder holds at most one such chunk, it is used
       at the decoder's next write, and the pool's reserve for the owner
       still holds. The specification (section 4.4) states it, the model
       allows it, and the unit test's end-of-phase check accepts one
       unwritten chunk per decoder.
     - Front model (make model); unit test, per-cycle chunk check and
       end-of-phase check.
   * - DR-37
     - A main header with two POC segments, the second a copy of the first:
       the reference model read the second and accepted the frame, and the
       marker reader raises unsupported. The codestream syntax allows at
       most one POC in the main header. The model also called a POC whose
       length is not a whole number of entries a stream error, where the
       marker reader raises unsupported for any POC of other than two
       entries.
     - minor
     - A second POC in the main header is a stream error, equal or not, as
       for COD and QCD (specification, section 2). The model follows, and
       checks a POC's own fields where it stands and its layer and
       resolution bounds at the end of the main header, as the marker
       reader does. The marker reader now raises stream_error at the
       second POC marker in the main header, as at a second COD or QCD.
     - The model's own test (test_second_poc). The locked testbench has no
       case with two POC segments and cannot take a new one, so no
       committed run drives the RTL with one. A one-off run of its
       malformed test with the dup_cod stream swapped for one whose POC is
       repeated (case folder outside the repository) raised stream_error
       on this RTL and unsupported on the RTL before the change.

3. Review of ECO 1
==================

The plan of ECO 1, the cause table of run e01 and the change to the merge's
write path, was reviewed by a reviewer who had no part in it, given the
specification and the plan. The change had first been tried on a scratch copy
of the merge to measure its rates. The reviewer worked the six short phases and
both fixed latencies through the patched RTL by hand, ran the unit test over
seeds 1 to 100 with a monitor of record order and chunk accounting of the
reviewer's own, and tried two mutants of the change. The rows below keep the
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-32
     - With the listed phases taken off, the phase after a Tier-1 stall
       reads 0.994 to 0.996 records a cycle in 28 of 100 seeds (seed 29,
       round 2: 207 records over 208 cycles). A record that arrives at a
       decoder that holds no bank grant, because another waiting decoder of
       its bank holds it or because it has no chunk, waits one cycle, which
       is not made up at the end of the window.
     - minor
     - A choice of the chunk's bank that keeps two writing decoders apart
       was tried and changed no figure at seeds 1 to 30, so it was not
       kept. The remaining loss is stated in the specification, section 3.
       Seed 1, which the unit test runs, gives 1.000 or more in every phase.
     - ECO copy of the back-end unit test (seed 1). Seeds 1 to 30 on the
       patch as released: 9 seeds at 0.995 or 0.996 in this phase.
   * - DR-33
     - The guard that keeps a list that empties from taking a chunk in the
       same cycle is not reached by the unit test: a mutant without it
       passes at every seed tried. The failing case needs a new owner whose
       only buffered record sits in a chunk's last entry while the pool is
       short.
     - minor
     - An assertion (a_empty_alone) states the rule in the merge. The unit
       test now checks in every cycle that each chunk is either free or in
       exactly one decoder's list, and that the pool is whole at the end of
       every phase. Its phase five layers, last entry alone holds a
       decoder's next record back while its tail chunk is full and more
       than one record is left in its list, so that an owner releases its
       last record in the cycle its next record asks for a chunk. The phase
       reaches that case in 8 cycles over its four rounds at seed 1. With
       the guard removed (stuck at 1) on a copy of the merge, the test fails
       in that phase (chunk 12 neither free nor in a list, and
       a_empty_alone), while the test before this phase passed the same
       copy. With the guard inverted or stuck at 0 no decoder takes a
       chunk, and six phases fall below their floors (0.558 to 0.940).
     - Unit test, phase five layers, last entry alone (fails unless the
       case is reached), and the per-cycle chunk check in every phase.
   * - DR-34
     - Fewer records take the bypass: the next owner's first record is
       written into the reorder buffer while the current owner's end record
       bypasses, and the owner then stays on the reorder-buffer path for
       its whole precinct. The unit test's fresh latency samples fell from
       4,193 to 1,366 over four rounds, each still 5 cycles.
     - minor
     - None. Such records take about five cycles more, and the fixed latency
       of section 6 is defined for the bypass. The specification, section
       4.4, states it.
     - Sign-off bench on the ECO's RTL and gate-level netlist
       (record_to_desc 5 cycles).
   * - DR-35
     - The change adds a chain of logic from the decoders' valid through
       the chunk request, the allocation pick and the bank pick into the
       registered ready. The review did not time it.
     - minor
     - The first layout of the patch missed setup by 0.249 ns on this
       chain, through the zero test of the count's 11-bit sum. The test now
       reads the count itself, which is the same while a release always has a
       record buffered (assertion a_release_buffered).
     - Run e02; sign-off run s06 (slack check, setup +0.348 ns).

4. Review of the 144 MHz Grade
==============================

The plan of the 144 MHz grade (specification, section 12) was reviewed
before any design work by a reviewer who had no part in it, given the
requirements, the plan, both limits files and the timing runs of release
1.2. The reviewer recomputed the macro clock lead and the budgets at
6.944 ns and worked the three stages that the plan names through release
1.2's RTL. The rows below keep the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - SG-01
     - The macro clock lead of 0.55 ns was sized on the single-port read
       (6.89 ns derated) and a capture setup of 0.2 ns. The two-port
       reorder-buffer macro reads in 6.62 ns (6.95 ns derated), a scan
       flip-flop with reset needs about 0.32 ns of setup, and the 5 % derate
       on the tree adds 0.10 to 0.16 ns, so the reorder buffer needs about
       0.75 ns of lead and the single-port macros about 0.7 ns.
     - major
     - Each macro type's lead is set from release 1.2's measured read slack
       (lead now + 0.87 - read slack now + 0.05 ns), the capture setup is
       taken as the scan flip-flop's, and the macro input budget and hold are
       checked again at the larger lead.
     - Clock report at every corner on the 144 MHz layout, with the lead
       bound of each macro clock pin; sign-off slack at 144 MHz.
   * - SG-02
     - Moving the decoder pick a cycle earlier gains nothing, because it is
       already registered at edge 0. The index stage's worst path starts at
       the registered bank select and ends at the first-beat count (4:1
       select of 64 bits, start-byte add, length test, beat-count add, slot
       select), and a 32-bit address no longer fits the 64-bit entry beside
       the length and the decoders' offset.
     - major
     - The path is traced first (run t03: -0.338 ns at the dispatcher's
       request queue). The first-beat count is computed in the marker reader
       and stored in the entry, whose 24-bit length frees bits 63:56, the
       bank select is registered once for each macro pair, and the slot
       select leaves the path. The lookup keeps its four cycles.
     - Path trace on release 1.2's layout (run t03); bench
       ``index_to_ar_cycles`` = 4; sign-off slack at 144 MHz.
   * - SG-03
     - The merge's write grant fails by 0.52 ns at 144 MHz. It is a loop
       closed within one cycle at edge 0, and the plan's only merge remedy,
       a register on the record path, lies on edges 1 to 5. A register in
       the loop brings back release 1.1's 0.805 to 0.986 records a cycle.
     - major
     - A placement region keeps the owner registers and the grant cells
       together, the weak drivers on the loop are made stronger, and the
       owner-dependent candidate masks are computed a cycle ahead.
     - Unit test at the derived rates; sign-off slack at 144 MHz.
   * - SG-04
     - Keeping the latencies and adding one register to the merge or drain
       contradict each other: the bench and ``LAT_RECORD_DESC`` would read 6
       cycles where release 1.2 reads 5.
     - minor
     - The record path keeps 5 cycles. A sixth is used only where a report
       shows that a stage cannot close, after a review, with the merge
       pipeline model run again and the change listed in the integration
       notes.
     - Bench ``record_to_desc_cycles`` on the RTL and the gate-level
       netlist.

5. Review of the RTL Changes at 144 MHz
=======================================

The change to the index-fetch stage (entry fields derived from the frame base,
one-hot bank select copies, request slots behind clock gates) was reviewed
before its RTL was written by a reviewer who had no part in it. The reviewer
worked both fixed latencies through the plan edge by edge, recomputed the
carries of every test case's packets at both testbench bases, and checked the
six-part address against base + offset on random and corner values. The rows
below keep the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - RV-01
     - The testbench's frame bases (0x1000_0F28 and 0x2345_6A40) never
       carry into address bit 24 with any case's packets, so a fault in the
       top byte of the address (base 0x00FF_F000, offset 0x1100 giving
       0x0000_0100 instead of 0x0100_0100) passes every run.
     - major
     - The top byte is base[31:24] plus the stored carry, with no frame
       register of its own. The entry's fields are proved for every base,
       offset and length. The locked testbench cannot take a new base, so
       the gap in simulation stays.
     - ``make entry-proof`` (and ``entry-proof-bad``); the model's
       address test at six bases, 0x00FF_F000 and 0xFFFF_F000 among them.
   * - RV-02
     - The interface document, the lookup table of the specification and
       the test cases' description still gave the old entry format.
     - minor
     - All three updated. The test cases keep their offset and length file,
       now described as such.
     - This review.
   * - RV-03
     - The clock-gate enables of the request slots carry the AR grant of
       the same cycle through the pop, so they are not settled a cycle
       ahead as the plan said.
     - minor
     - The RTL comment says so, and the gate enables are timed as
       clock-gating checks.
     - Run i02: worst slot gate enable +3.52 ns at placement.
   * - DR-39
     - Found while showing the new assertions fail: an entry whose beat
       count is 8 for every odd offset passes every run of the locked
       testbench (67,582 cycles against 67,539). The decoders still gave
       every expected descriptor, and no run checks burst lengths against
       the packet.
     - minor
     - No change to the testbench, which is locked. The count is proved
       against the rule written independently, and the dispatcher's
       a_entry_beats catches a count that disagrees with its frame base
       (seen to fire when the marker reader took base + 3).
     - ``make entry-proof``; testbench with the assertion.

The plan of the back end's RTL changes (specification, section 4.4) was
reviewed by the same reviewer, given the
specification, the unit test and the RTL of release 1.2. The reviewer worked
the seven unit-test phases and both fixed latencies through it, built parts
of it on scratch copies of the RTL and ran them in the unit test. The rows
below keep the findings. The reviewer found the grant rewrite, the queue and
drain changes and the latencies sound.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - RV-04
     - Taking the owner from the precinct FIFO only changes when a precinct
       handed over to an empty FIFO owns (the first records of the unit
       test's first phase go through the reorder buffer, five cycles later),
       while the plan still claimed equal outputs in every cycle and a
       lockstep check against release 1.2. The unit test passes either way,
       so it could not tell that change from a fault.
     - major
     - The work was staged: the changes that keep every output were made
       and checked first, in lockstep with release 1.2, and the owner rule
       came in a step of its own, with assertions of the rule, stated in
       section 4.4.
     - Runs m02 and m04 (lockstep, no difference); run m03 (lockstep fails
       as expected, release order checked, assertions a_owner_queued,
       a_owner_handed and a_owner_later).
   * - RV-05
     - A precinct end with the same decoder's next precinct handed over in
       the same cycle: release 1.2 keeps the return FIFO, while a FIFO-only
       view of the next owner flushes it and reads the records again.
     - minor
     - The flush takes the FIFO-only view too, so the records are read
       again and come out in order, one owner change later. Section 4.4
       states it.
     - Run m03: 198 such cases in the in-order check of the merge, no
       error. Unit test, phase two layers, handed over one at a time: 17
       such cases at seed 1, each with records read again, under the
       test's release-order check and the merge's assertions. The phase
       fails unless the case occurs. A copy of the merge that keeps the
       return FIFO in this case, as release 1.2 did, passes too, as
       expected, and a copy that does not rewind its read pointer at a
       flush fails the release-order check.
   * - RV-06
     - The registers loaded a cycle ahead must reset to their expressions'
       values on the reset state (several to 1), or their assertions fail in
       the first cycle after a reset.
     - minor
     - Each such register resets to that value.
     - Assertions of every such register in the merge, unit test and bench.
   * - RV-07
     - The owner branch of the grant (precinct end, next owner, bypass
       grant, bank order) waited for the precinct end and was not, as the
       plan said, ready before the allocation.
     - minor
     - Both outcomes of the precinct end are formed and the end selects
       between them last, and the owner registers are worked out for both
       places of the release pointer.
     - Runs m02 to m05 (grant loop from 29 to 18 cells).

6. Surviving Mutants
====================

The sign-off command's mutant check caught 26 of 30 mutants over all modules and
17 of 20 in control logic on release 1.1's RTL, in run s02 and again after the
test_mode run and the new stream cases were added (run v01). On release 2.0's
RTL (main at commit 05d7801) it caught 27 of 30 and 18 of 20, with two mutants
proved equivalent and two set aside as changing only a memory's idle pins
(``signoff run signoff/sacile_t2p.toml --only lock,design,bench,coverage,mutants``
on three cores, 1,426 s). The same run read 98.9 % of lines and 98.0 % of
branches. Its survivors are listed below with the reason that none of the
bench runs can catch them, at the line numbers of that RTL. Each reason comes
from reading the RTL, and only those of rows 107 and 109 are proofs. The
sign-off command's own proof found none of them equivalent within its time.
Rows 5 and 103 of release 1.1 name code that is gone, and are kept at the
end of the table.

On release 2.1's RTL (commit ca7816f, with the clock gates of section 14 of
the specification) the same check caught 27 of 30 and 17 of 20, with one
mutant proved equivalent and two set aside over all modules and two proved
equivalent in control logic (``signoff run signoff/sacile_t2p.toml --only
mutants,rtl`` on seven cores, 695 s). Its survivors are mutants 6
(``scan_bits[7]`` in the group scan, row 5 below), 29 (the S_BODY case match
for ``layers_q``, row 28), 30 (``add_live_q`` never reset, row 30), 107
(``pkt_begin`` inverted for ``thr_q``), 108 (``disp_grant``, row 108) and 109
(``fail`` stuck at 1 in the load condition of ``limit_pos_q``, which the
clock-gating change wrote out as its own signal). No input shows mutant 107
or 109 at an output. For each, a proof on its unit and a mutated copy shows
every output of the unit equal in every cycle from reset, for any inputs
(``make mutant-proofs``), so neither needs a test, and rows 107 and 109
below give the reasons. The
sign-off command still counts both as survivors, because its own proofs of
them ended without an answer. An earlier run on the same
RTL before commit ca7816f caught only 25 of 30, because the RTL reader could
not model the merge's chunk links as then written, so no survivor was proved
or set aside (run s12).

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Reason it survives
   * - 5
     - t2p_queue.sv:271, ``scan_bits[i][7]`` stuck at 0 in the condition
       that sets ``scan_found`` and ``scan_bit`` in the group scan
     - When bit 7 is the lowest free group of a scanned word and a higher
       bit is free too, the pool takes the higher group while ``scan_pick``
       clears bit 7 in the free map, so a group can be given out twice. The
       back-end unit test catches it on a patched copy (descriptors differ,
       and the queue's a_take_clear fails at line 952), but the sign-off
       command runs only the top-level bench, which does not catch it.
       Whether its runs ever reach that pattern was not measured. Release
       1.1's row 6 named another bit of the same scan.
   * - 28
     - t2p_marker_reader.sv:716, S_BODY case match stuck at 1 for
       ``layers_q``
     - ``layers_q`` is then not cleared at a frame start (line 620). A frame
       without COD is unsupported whatever ``layers_q`` holds, and with COD
       the value is rewritten (line 736) before the main-header check, the
       packet count and the frame result read it. Release 1.1's row 27.
   * - 29
     - t2p_axi_read.sv:371, ``g_count[1].add_live_q`` never reset
     - During a fabric reset the AR register is cleared, so the flag loads 0
       at the first core_clk edge, and the counts it feeds stay in reset for
       two more edges. Only a fabric reset shorter than one cycle in test
       mode could show it, and the specification's minimum is 80 ns.
       Release 1.1's row 28.
   * - 92
     - t2p_marker_reader.sv:773, TLM entry end stuck at 1 for
       ``tlm_len_q``
     - Every byte of a TLM entry rewrites the slot of the entry in progress
       (line 776), and its last byte writes the full length. A slot is read
       only for a complete entry (line 411), and a ninth entry, whose bytes
       overwrite slot 0, is unsupported. Release 1.1's row 91.
   * - 107
     - t2p_header_decoder.sv:1575, ``pkt_begin`` inverted as the condition
       of the ``thr_q`` load
     - The mutant loads the inclusion threshold (layer plus one) in every
       cycle but the packet start. The layer changes only at a hand-over,
       which returns the decoder to IDLE, so the two thresholds differ only
       in IDLE and in the first START cycle. There the threshold reaches the
       prepared inclusion path alone, and INCL reads that path at least two
       cycles later. Through the path the difference reaches only values
       that the decoder never reads: the lower bounds that a precinct start
       writes into tag tree nodes other than the first (overwritten when the
       parent resolves) and ``lblk_q`` of a skipped code-block. Proved: an
       induction on the decoder and its mutated copy, with every other
       register equal and these held by invariants, shows every output
       equal in every cycle from reset for any inputs (689 s on one core).
   * - 108
     - t2p_header_decoder.sv:302, ``disp_grant`` inverted in
       ``disp_pending_d`` of decoder 1
     - A refill may then start while the next packet's first fetch waits for
       its grant. Both are on the decoder's own ID, and the burst-order FIFO
       is loaded at the grant, so beats still reach the right buffer half in
       order. Only the order of that decoder's requests on the AR channel
       changes.
   * - 109
     - t2p_marker_reader.sv:1275, ``fail`` stuck at 1 in the load condition
       of ``limit_pos_q``
     - The second SOD of a tile-part then no longer loads the fetch limit,
       which keeps the value that the last byte of the SOT segment loaded,
       the tile-part end plus one. That is the value that the lost load
       writes, because no segment between the two SODs can move the
       tile-part end or the limit (an SOT there is a stream error). Proved:
       an induction on the marker reader and its mutated copy, with every
       register equal and invariants that hold the limit at the tile-part
       end plus one in both passes over the tile-part header, shows every
       output equal in every cycle from reset for any inputs (49 s on one core).
   * - 5 (release 1.1)
     - t2p_merge.sv:248, ``bp_rel != bp_wr`` stuck at 0 in ``first_avail``
     - Gone. The merge of release 2.0 takes its owner from the precinct
       FIFO's registers (``first_held``), and ``first_avail`` no longer
       exists.
   * - 103 (release 1.1)
     - t2p_dispatcher.sv:726, ``look_re_q`` stuck at 1
     - Gone. The register went with the index table's bank registers (run
       i04), so this mutant no longer exists.

7. Review of the Power and Area Changes
=======================================

The plan of release 2.1 (specification, section 14) was reviewed before its
design work by reviewers who had no part in it. Rows PR-01 to PR-05 come from
the review of the plan's power, area and spare-cell parts. The clock-gating
change of the RTL was then written up bank by bank, and that write-up was
reviewed by one more reviewer, given the specification and the write-up, who
worked both fixed latencies, the merge's seven unit-test phases, each reset
alone in mid-traffic and the shift mode through it. Rows RV-2.1-01 to
RV-2.1-06 keep those findings.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - PR-01
     - A spare scan flip-flop with its clock tied low and dont_touch stops
       the scan stitch, leaves 140 flops off the chains with their scan
       enables off ``scan_en``, leaves 140 register pins unclocked for the
       constrained check and stops the tree builder.
     - critical
     - Each group's flip-flop is clocked through its own clock gate (enable
       tied low, test enable on ``scan_en``), is on a chain 0 to 14 and
       never a chain's end, and is not dont_touch.
     - Run s14: floorplan check with 137 complete groups, scan shift
       through every chain, sign-off's constrained and electrical checks
       pass (after DR-40).
   * - PR-02
     - A coarse decoder gate closed on "no precinct" freezes the record
       store while it still sends up to 48 records, so the merge repeats a
       record and the frame hangs, and an equivalence check against the
       same RTL passes.
     - critical
     - No coarse gate was built. The breakdown of release 2.0 (run b01)
       shows each decoder holding a precinct in about 93 % of cycles, so a
       coarse gate would save at most 1.1 mW for all four, and the marker
       reader's coarse gate at most 0.9 mW once its banks have fine gates.
       Every fine gate's enable is exactly its bank's load enable.
     - Run b01; ``make gating-proof`` on the released RTL; run pr02, where
       such a gate on a copy hangs all 12 locked testbench runs and fails
       the proof.
   * - PR-03
     - Leaf clusters filled to the fanout limit of 8 leave no room for a
       metal-only ECO that joins a spare flop's clock to a leaf.
     - major
     - Each group's own clock gate is a sink of the tree from the start, so
       an ECO changes only its enable.
     - Run s14: sign-off's electrical check passes with the groups' gates
       as tree sinks.
   * - PR-04
     - Spares legalized while the placement regions stand are pushed out
       of them, so about half the groups leave the decoders.
     - major
     - A spare in a region joins the region's group before each
       legalization, and the region's fill bound allows for it.
     - Run s14: floorplan check counts 16 to 18 groups in each decoder
       region, every one joined to its region's group; the integration
       notes list them.
   * - PR-05
     - The spare area left out most tie cells: 25 input pins a group need
       four ties.
     - minor
     - The sum was redone with the ties and the group's gate, about 210 um2
       a group and 0.030 mm2 in all.
     - Run s14: 0.028 mm2 of spares, placed utilization 61.7 %.
   * - RV-2.1-01
     - ``u_axi_read.ar_len_q`` drives ``m_axi_arlen`` and was counted among
       the gated bits. With the gate open in a core reset, it would load a
       new length while ARVALID is high and ARREADY low, which breaks the
       AXI rule that a presented request holds.
     - major
     - Port registers stay off the gates. A bank whose asynchronous reset is
       not the reset that opens its gate keeps its load condition or gets no
       gate.
     - Locked testbench on RTL and gates; the equivalence proof.
   * - RV-2.1-02
     - The 15 gates that synthesis puts into ``u_axi_read`` and the spare
       groups' gates do not pass through the wrapper, so a structural check
       of every gate's reset term fails on them. A bank that keeps its load
       condition behind a hand gate could also get a second gate from
       synthesis.
     - minor
     - Structural checks cover the wrapper's instances and list the others
       by name. Synthesis puts no gate behind a hand gate.
     - Synthesis log; the equivalence proof.
   * - RV-2.1-03
     - The reset term costs one two-input cell per gate (about 0.010 mm2)
       and each new gate 30.8 um2, which the area sum left out.
     - minor
     - Kept for the reset rule, inside the clock-gate wrapper. The net cell
       area of the first synthesis is compared with release 2.0's.
     - Synthesis cell table; placed utilization.
   * - RV-2.1-04
     - The enable margins left out the reset term's cell and the tree below
       a gate of more than eight bits. A bank whose enable is its critical
       input at 0.45 ns of slack would miss by about 0.1 ns.
     - minor
     - A bank is gated only where its enable path keeps about 1 ns of slack
       in release 2.0, or where its enable comes from registers through a
       few cells. The merge's chunk counters stay on free clocks.
     - Placement and sign-off timing of the release.
   * - RV-2.1-05
     - The index table's bank address registers share enables across banks
       in the plan, so an idle bank would load a new address and differ
       from release 2.0 in a register that equivalence pairs by name.
     - minor
     - One gate per bank, on that bank's own enable.
     - The equivalence proof.
   * - RV-2.1-06
     - The record masks of each decoder load once per record (duty about
       0.14), not once per precinct, and the spares' gates toggle on the
       clock, so the estimate was about 0.5 mW high.
     - minor
     - Estimate corrected. The queue's free map, loaded every cycle with an
       unchanged value, also gets an exact enable and a gate.
     - Power of the release on the workload.
   * - DR-40
     - Found by the early sign-off run on run sp03's placed layout: with
       the spare gate's enable on a tie cell, static timing takes the
       gated clock as constant in both modes, whatever ``scan_en`` does,
       so each spare flop launches nothing and the next flop's scan input
       is unconstrained (137 endpoints in the functional and in the shift
       mode, and the constrained check fails).
     - major
     - The gate's enable is the spare flop's own output, which the core
       reset clears, so the gate stays shut in the functional mode, and a
       metal-only ECO still moves only that enable.
     - Early sign-off run on the placed layout with spares; floorplan
       check of the group's connections.

8. Review of ECO 2
==================

The plan of release 2.2 (specification, section 14) was reviewed by a
reviewer who had no part in it, before the RTL patch and the ECO stage were
written. Rows ER-01 to ER-04 keep those findings. The cell plan (specification,
section 14.1) was then reviewed by a second reviewer, given the
specification, the plan and its resolved edits, who worked the register
access, the mask through the assignment, each reset alone in mid-traffic,
scan shift, and the slew and hold of each new net. That review came after the
first trial route of the ECO (run e03), not before it, and it read the trial
database and the edits on release 2.1's netlist: register access and the cut
were simulated over the netlist cones, the new paths were timed at every
corner, and the resets were worked by reading. Rows EC-01 to EC-04 keep its
findings. Neither review ran equivalence, the testbench or sign-off.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - ER-01
     - DEC_MASK at 0x028: the locked testbench probes 0x028 as unmapped with
       random write data on every seed, so a write loads random mask bits,
       and at 0xF the next frame is never assigned.
     - critical
     - DEC_MASK at 0x030, which the locked testbench does not probe. 0x028
       and 0x02C stay unmapped.
     - Locked testbench on the patched RTL and on the ECO's netlists at both
       grades; the ECO's register test.
   * - ER-02
     - The project's layout equivalence removes every spare cell and ties
       each spare flop's output to 0, so on the ECO's netlist the mask is
       constant and the nets that used spares drive are undriven, and it
       pairs the layout with release 2.1's synthesized netlist, which has no
       mask.
     - major
     - Only groups still in their release 2.1 state are taken off, and the
       used spare flops carry the names of DEC_MASK's bits. The patched RTL
       is proved against a fresh synthesis of itself with its own hints,
       that netlist against release 2.1's synthesized netlist with the ECO's
       edits, and that netlist against the layout (``make equiv-eco``). The
       direct proof of the patched RTL on release 2.1's hints gave no answer
       after 474 s. The edited netlist follows a pin that the layout's
       repairs feed through an inverter of an edited net; without that, the
       last job found ``offer_q[3]`` different, as sign-off's own
       equivalence did.
     - ``make equiv-eco``, all three jobs exit 0; ``make equiv-eco-bad``
       moves one used spare cell's pin and ends on a reported difference.
   * - ER-03
     - A drive-1 spare output passes the 0.6 ns slew limit at about 500 um,
       and a group holds one buf_4, so 25 to 40 cells from ten groups leave
       some mask wire short of repeaters.
     - major
     - Flops at the register file, each mask wire through three buf_4 (the
       flop's own group's, then two more at most 1.32 mm apart), 39 cells
       from 18 groups.
     - Sign-off's electrical check at every corner; the ECO's slew report.
   * - ER-04
     - A write select of address and strobe alone would load the mask on a
       partial strobe, against the map's rule.
     - minor
     - The write select takes the register file's error term, which is low
       at 0x030 for a read or a full-strobe write alone, and the response
       error mux answers PSLVERR on a partial strobe.
     - The ECO's register test with partial strobes.
   * - EC-01
     - The long new nets are routed on Metal5 and Via4, which the plan left
       out: the frozen check, holding Via4 and Metal5, fails, and two more
       masks change than the plan says.
     - major
     - The stage bounded the touched nets' global routes to Metal2 to
       Metal4, then their own layer range, then routed them without timing
       and first; the detailed router still lifted the long nets to Metal5
       (runs e05 to e07), and its top-layer bound routes anew every net
       with wire above it (run e03). The ECO routes on Metal2 to Metal5 and
       Via1 to Via4, the frozen check holds TopVia1 to TopMetal2, and the
       documents say so. A route in a scratch session, with every other net
       held as special wiring, was not tried.
     - Frozen check of sign-off; layer-by-layer comparison of the GDS.
   * - EC-02
     - The specification said Metal1 changes only where a via lands on a
       pin, while the trial's new nets carried 197 um of Metal1 wire.
     - minor
     - The touched nets' layer range starts at Metal2, so Metal1 is drawn
       only to reach pins.
     - Layer use of the touched nets in the ECO's DEF.
   * - EC-03
     - After a scan test that leaves ones in the four used flops, the mask
       holds decoders until a core reset, unlike an unused spare flop,
       which its next functional edge clears.
     - minor
     - None in the layout. The interface now asks for a core reset after
       scan test and before functional use, which clears the mask
       (interface, section 3.5).
     - None beyond the reset tests of the ECO's testbench.
   * - EC-04
     - The integration notes had no DEC_MASK entry, no list of the spare
       groups used and left, and no list of the masks that change.
     - minor
     - Added for release 2.2.
     - Reading of the integration notes against the floorplan check's
       counts.

9. Faults of Release 2.2
========================

Three faults were found in the RTL of release 2.2, and release 2.1 has the
same three. Release 3.0 mends them in a new layout. Each row gives the
failing case as it was seen, the mend and the test that fails on release
2.2's RTL and passes on release 3.0's.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - RL-01
     - A frame whose last precinct sends its records straight from the
       queue's append register, with Tier-1 stalled four descriptors before
       the end and two frames started behind it: the drain took the frame's
       end marker while the last straight record waited, raised frame_done
       one descriptor early and built that record with the base of the next
       frame of the same parity.
     - critical
     - The end marker waits while a straight record stands in the append
       register. The last node of a frame's last list cannot pass such a
       record, and none of the next frame can be there while a frame end is
       pending. Assertions hold both rules and that a frame base loads only
       when no record of the earlier frame of its parity is left
       (specification, section 4.3).
     - Runs straight_end and frame_end_random of the frames testbench
       (``make frames-test``).
   * - RL-02
     - STATUS.busy read 0 with a frame in flight: during a Tier-1 stall once
       the dispatcher had issued its lookups, for a frame without any
       descriptor before its frame_done, and while the marker reader held a
       parsed frame for the dispatcher.
     - major
     - busy comes from a count of frames in flight in the register file,
       from the FRAME_START write that queues a frame to its frame_done or
       to the marker reader's event that drops it (interface, section 3.3).
     - Runs busy_stall, busy_empty and busy_random of the frames testbench.
   * - RL-03
     - The core reset tree clears the requesters, the dispatcher's slots and
       ``stop`` inside the cycle after its edge, and their clears reached the
       AR output register, which only the fabric reset clears, through clear
       arcs that no timing run traced. Traced on release 2.2's layout, such
       paths miss by up to 1.352 ns at the slow corner at 144 MHz.
     - major
     - The last stages of both core reset synchronizers, ahead of the tree,
       stop the AR register's load and the load of its address, ID and
       lengths from the grant mux. Their own path is a timed one.
     - The reset clear check on the final layout at every corner
       (``make check-reset-clear``), which traces the clear arcs and holds
       the last stages low. It fails on release 2.2's layout (49 registers
       reached), and ``make check-reset-clear-bad`` shows it failing on a
       copy whose AR address loads whatever the stages are.

10. Faults of Release 3.0
=========================

One fault was found in the RTL of release 3.0. It lies in an assertion, which
is not synthesized, so release 3.1 keeps release 3.0's netlist and layout. The
row gives the failing case, the mend and the test that fails on release 3.0's
RTL and passes on release 3.1's.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - RL-04
     - Small frames started whenever STATUS.start_ready reads 1, with Tier-1
       taking a descriptor in about one cycle in fifty: two frames in the
       back end, a third in the dispatcher waiting for a place there, a
       fourth parsed into the index half that the second released, and a
       fifth accepted into the start register. The assertion on the count of
       frames in flight allowed four and stopped every simulation with
       assertions on. The count and STATUS.busy were right.
     - minor
     - The assertion allows five, one for each place that holds a frame:
       the start register, the marker reader, the dispatcher until its walk
       starts and the two places of the back end.
     - Run five_in_flight of the frames testbench (``make frames-test``).
