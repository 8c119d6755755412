==================================
v01 Verification Margin
==================================

Run v01 is ``signoff run signoff/sacile_t2p.toml --only bench,coverage,mutants
--out build/signoff_tb`` on commit 05bb34b, pinned to four cores, with the cases
of ``make cases`` on that commit. It repeats the function checks of run s02
after the bench gained two stream cases and a twelfth run, and it is compared
with s02 below. The RTL is that of s02.

1. What Was Added
=================

Sign-off run s02 passed the mutant check exactly at its bar of 26 of 30, with
seven survivors, and three behaviours of the specification had no run at all: a
second SIZ, a packet that runs past the end of its tile-part, and test_mode
raised during traffic.

* The case generator writes ``second_siz`` and ``past_end``, and the malformed
  run sends both. Each must raise stream_error, send no descriptor and leave
  the block ready for the next frame. The reference model called a second SIZ
  unsupported and now raises a stream error, as the marker reader does.
* The test_mode run raises test_mode in mid-frame, then applies a core reset,
  an APB reset swept across a crossing write and a core reset with bursts owed,
  all in test mode. The descriptor port must be idle 0.5 ns after core_rst_n
  falls, before the next core_clk edge, which only a passed-by synchronizer
  allows.
* The back-end unit test (``tests/unit``, in ``make test``) feeds the merge,
  queue and drain with one record arriving a cycle and prints the accepted
  rate of seven phases.

Each new check was seen to fail once on a bad input. On patched copies of the
RTL outside the repository, the test_mode run failed with the bypass taken out
of ``t2p_reset_sync`` (desc_valid still high), and the malformed run with a
second SIZ classed as unsupported (IRQ_STATUS 0x04 where 0x10 was expected).
The unit test failed with a source throttled to one record every two cycles
(0.501 records a cycle).

2. Results
==========

The following table compares the function checks of s02 and v01.

==================================  ===================  ===================
Figure                              s02 (b692d43)        v01 (05bb34b)
==================================  ===================  ===================
Bench runs, items passed            11, 15 of 15         12, 16 of 16
RTL simulation of all runs          16.2 s               17.5 s
Line coverage                       98.71 %              98.81 %
Branch coverage                     97.52 %              97.76 %
Uncovered points listed             31                   28
Mutants caught, all                 26 of 30 (86.7 %)    26 of 30 (86.7 %)
Mutants caught, control             17 of 20 (85.0 %)    17 of 20 (85.0 %)
index_to_ar_cycles                  4                    4
record_to_desc_cycles               5                    5
decoder_cycles_per_record           7.0                  7.0
records_per_kcycle                  560.8                560.8
==================================  ===================  ===================

The three points that v01 covers and s02 did not are the new runs' own:

.. code-block:: text

   rtl/t2p_marker_reader.sv:318  case       M_SIZ: marker_fault = 1'b1;
   rtl/t2p_marker_reader.sv:928  if         if (idx_we_q && (pkt_pos_q > tp_end_q)) begin
   rtl/t2p_reset_sync.sv:39      cond_then  assign rst_out_n = test_mode ? rst_in_n : stage_2;

In Verilator on this machine the malformed run took 1.4 s and the test_mode run
2.6 s, within the 40 s of the bench.

3. Surviving Mutants
====================

The same seven mutants survive, as the report lists them:

.. code-block:: text

   survivor 5 (all): rtl/t2p_merge.sv:248: 'bp_rel != bp_wr' stuck at 0 ... u_merge.first_avail
   survivor 6 (all): rtl/t2p_queue.sv:262: u_queue.scan_bits[7] stuck at 0 ... u_queue.scan_found
   survivor 27 (all): rtl/t2p_marker_reader.sv:717: the case match for 'if (have_byte) begin' stuck at 1 ... layers_q
   survivor 28 (all): rtl/t2p_axi_read.sv:371: u_axi_read.g_count[1].add_live_q is never reset
   survivor 91 (control): rtl/t2p_marker_reader.sv:774: ... == tlm_entry_last' stuck at 1 ... tlm_len_q
   survivor 103 (control): rtl/t2p_dispatcher.sv:726: u_dispatcher.look_re_q stuck at 1
   survivor 108 (control): rtl/t2p_header_decoder.sv:302: g_dec[1].u_dec.disp_grant inverted ... disp_pending_d

Mutant 6 changes only the allocator's rate: the scan of the highest word skips
group bit 7, so the pool refills at one group a cycle once that word holds only
that bit. The unit test catches it. On a copy of ``t2p_queue.sv`` with the bit
held at 0 for scan 1, the phase of five layers after a stall fell from 0.807 to
0.738 records a cycle at its lowest, under its floor of 0.80, and the test
failed. The sign-off command runs only the top-level bench, where four decoders
bound the rate, so it still counts 6 as a survivor.

For mutants 5, 27, 28, 91, 103 and 108 no test was found. Reading the RTL gives
no port-visible effect under the specification's inputs: 5, 27 and 91 leave
every value that is read unchanged, 28 needs a fabric reset shorter than one
cycle, 103 only adds idle reads of an index bank, and 108 only reorders one
decoder's refill and first fetch on the AR channel, whose beats the burst-order
FIFO still places correctly. The design review lists each reason (SACILE-T2P
Design Review, section 3). None of them was proved, and the sign-off command's
proof did not decide them within its time.

4. Merge Rate
=============

The unit test runs each phase four times with new random precincts and judges
its lowest rate. With seed 1 (``make unit-test``) it printed these lines:

.. code-block:: text

   LOWEST five layers, after a stall: 0.807 records per cycle over 4 rounds
   LOWEST five layers, desc_ready 90 %: 0.825 records per cycle over 4 rounds
   LOWEST five layers, in order: 0.805 records per cycle over 4 rounds
   LOWEST five layers, out of order: 0.909 records per cycle over 4 rounds
   LOWEST one layer, in order: 1.000 records per cycle over 4 rounds
   LOWEST one layer, out of order: 0.970 records per cycle over 4 rounds
   LOWEST one layer, pairs of one, after a stall: 0.986 records per cycle over 4 rounds

The first version ran each phase once, and with seed 1 the two phases after a
stall reached 1.027 and 1.003. Seeds 2 to 4 of that version brought the
one-layer phase after a stall down to 0.982 and the five-layer one to 0.995, so
the test now runs four rounds. Only the one-layer in-order phase holds one
record a cycle. The other six are listed in the testbench with floors of 0.80
to 0.98 and in the specification as known limitations, the review's one-layer
case among them. An instrumented run of an earlier plan of the five-layer
in-order phase counted 140 cycles without an accepted record over 340 records,
53 of them with the queue holding the merge's output back (36 behind the sweep
of the closing precinct) and 87 with the queue ready. The cause in the merge
was not traced further.

5. Not Checked
==============

The gate-level check of the bench was not run, because this run was limited to
bench, coverage and mutants, so the new runs have not been seen on a netlist.
The unit test ran in the simulator only. Its figures hold for seed 1 and four
rounds; other seeds give other plans, and seeds 2 to 4 were run only with the
first, single-round version. The unit test reads a few of the queue's internal
signals to count straight and queued records and table accesses. The top-level
bench may not reach inside the design and does not.
