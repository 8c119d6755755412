Decoder mask testbench
======================

1 Design
--------

``sacile_t2p_eco2_tb.sv`` tests the DEC_MASK register of release 2.2 at the ports of
``sacile_t2p``. It instantiates the locked testbench's fabric model, APB master, reset
sequencer and descriptor checker, and reads its codestreams and expected descriptors from
``build/cases`` (``make cases``). Every frame is checked per code-block against the
reference model's descriptors, so a mask that leaves a decoder free must give exactly the
model's descriptors. Nothing inside the design is read.

Decoder assignment is seen on the AR channel. ARID 1+d belongs to header decoder d, and
the dispatcher issues a packet's first fetch when it hands the packet over, so a decoder
that is given no precinct issues no AR. A mask written while the block is idle must
therefore keep every masked decoder's ID off the AR channel for the whole frame.

2 Runs
------

Each line of ``eco2_runs.txt`` is one run, its name and then its plusargs. The following
table gives what each run checks.

==========  ==================================================================================
Run         Checks
==========  ==================================================================================
registers   reset value 0, read-back of bits [3:0] with bits [31:4] read as 0, PSLVERR and no
            effect for PSTRB 0x0, 0x1, 0x3, 0x7, 0x8, 0xC and 0xE, PSLVERR on reads and writes
            at 0x028, 0x02C, 0x03C and the ten free addresses one address bit away from 0x030
            with the mask unchanged, neighbouring registers apart, a frame under mask 0x9 with
            the register read back in mid-frame
single      each decoder alone through a frame (masks 0xE, 0xD, 0xB, 0x7, cases stuffing and
            small)
masks       the six masks that leave two decoders free and the four that leave three free,
            on small, one of them on empty; in these and every other whole frame under a mask
            each free decoder must take a precinct
hold        every bit set from idle: no descriptor and no decoder fetch for 4,000 cycles,
            STATUS.busy high, no frame_done, then one bit cleared and the frame completes on
            that decoder alone (each bit once); every bit set in mid-frame, the decoders
            finish what they hold, the frame holds, then one bit cleared
sweep       a mask write against the first assignments of a frame, the release of the held
            decoder fetches moved one core cycle a trial ahead of the write (24 trials from
            28 cycles), calm fabric and descriptor port, masks round all fourteen that leave
            a decoder free; each frame must be correct, no masked decoder may fetch later
            than 600 cycles after the write ends, descriptors may not pause for more than
            500 cycles while the mask stands, every free decoder must take a precinct, and
            every decoder takes one in a last frame under mask 0
sweep_one   as sweep, with masks that leave one decoder free, so that the decoder offered
            or requesting a precinct as the register loads is masked three times in four
core_reset  core reset alone and fabric reset alone in mid-frame clear the mask; a write in
            the first pclk cycle after the release ends with PSLVERR and no effect or is
            taken; a read whose setup follows pclk edge 5 of the release is taken and reads
            0; a core reset at each pclk cycle of a mask write
apb_reset   APB reset alone in mid-frame keeps the mask and the frame completes under it; a
            read in the first cycle after the release is taken; an APB reset at each pclk
            cycle of a mask write leaves the old value or the new one, and the value read
            back is the one in effect
rate        the rate with 4, 3, 2 and 1 free decoders over the first 8,000 descriptors of
            the workload's 4K frame (dci4k), each ended by a core reset
==========  ==================================================================================

The rate run prints ``FIGURE rate_free_<k>`` in records per 1,000 cycles, from
MERGE_RECORDS and MERGE_SPAN, and holds each k to two floors: 95 % of k/4 of release
2.1's workload rate (563.9, so 535.7, 401.8, 267.9 and 133.9) and 95 % of k/4 of the
rate with every decoder free on the same records. The 4K frame's first 8,000
descriptors run faster than the whole workload, so the first floor is looser there than
on the workload, and the second floor is the one that holds the k/4 scaling.

The ports do not show the edge at which the register loads, so the sweeps cannot tell
which of their trials met an assignment or an outstanding offer. They check the outcome in
every trial, and a design change that moves the first assignments of a frame can move
those meetings out of the swept window.

3 Use
-----

The targets below run every line of ``eco2_runs.txt`` through the simulator and fail when
any run fails. Each run's log and a summary with its time and figures are written to the
target's folder.

======================================  ==========================================================
Target                                  Function
======================================  ==========================================================
``make eco2-test``                      the patched RTL of ``make eco2-rtl`` at 7.8125 ns
                                        (``build/eco2/test``)
``make eco2-gate-test NETLIST=FILE``    a netlist of the patched design with the kit's cell and
                                        SRAM models at 6.944 ns (``build/eco2/gate_test``)
``make eco2-test-bad``                  a copy of the patched RTL whose dispatcher is given a
                                        mask of 0: every run must fail on a check of the mask
======================================  ==========================================================
