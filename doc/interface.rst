========================
SACILE-T2P Interface
========================

1. Ports
========

SACILE-T2P has an AXI4 read master toward the chip fabric, a descriptor port
toward Tier-1 and an APB4 slave for control, with scan ports for test. The port
names are fixed because the specification's limits match them by prefix. Port
order in the module header is clocks and resets, AXI (AR then R), descriptors,
APB, scan.

The following table lists every port.

======================  ===  =====  ===========  ============================================================
Port                    Dir  Width  Clock        Function
======================  ===  =====  ===========  ============================================================
core_clk                in   1                   core clock, 128 MHz
core_rst_n              in   1      async        core reset, active low, sampled at core_clk edges
m_axi_aresetn           in   1      async        fabric ARESETn, clears AR register and burst counts, resets
                                                 the core
m_axi_arid              out  4      core_clk     0 marker reader, 1+d header decoder d
m_axi_araddr            out  32     core_clk     8-byte aligned
m_axi_arlen             out  8      core_clk     beats - 1, at most 15
m_axi_arsize            out  3      core_clk     3 (8 bytes)
m_axi_arburst           out  2      core_clk     1 (INCR)
m_axi_arlock            out  1      core_clk     0
m_axi_arcache           out  4      core_clk     2 (Normal Non-cacheable Non-bufferable)
m_axi_arprot            out  3      core_clk     0
m_axi_arvalid           out  1      core_clk
m_axi_arready           in   1      core_clk
m_axi_rid               in   4      core_clk
m_axi_rdata             in   64     core_clk
m_axi_rresp             in   2      core_clk
m_axi_rlast             in   1      core_clk
m_axi_rvalid            in   1      core_clk
m_axi_rready            out  1      core_clk     high at all times out of reset
desc_valid              out  1      core_clk
desc_ready              in   1      core_clk
desc_data               out  96     core_clk     descriptor, section 2.2
pclk                    in   1                   APB clock, 50 MHz, asynchronous to core_clk
presetn                 in   1      async        APB reset, active low
apb_psel                in   1      pclk
apb_penable             in   1      pclk
apb_pwrite              in   1      pclk
apb_paddr               in   12     pclk         byte address
apb_pwdata              in   32     pclk
apb_pstrb               in   4      pclk         writes must use 0xF
apb_pprot               in   3      pclk         ignored
apb_prdata              out  32     pclk
apb_pready              out  1      pclk
apb_pslverr             out  1      pclk
apb_irq                 out  1      pclk         level, registered in pclk
scan_en                 in   1                   scan shift enable
test_mode               in   1                   bypasses reset synchronizers
scan_in                 in   16                  chain inputs
scan_out                out  16                  chain outputs (tied low in RTL, stitched by the flow)
======================  ===  =====  ===========  ============================================================

1.1 AXI4 Read Master
--------------------

The block issues only INCR bursts of 8-byte beats, 1 to 16 beats, that never
cross a 4 KB boundary. A requester reserves room for every beat before its
request is raised, so ``m_axi_rready`` never falls and no ID blocks another.
Responses of different IDs may interleave beat by beat, and beats of one ID
return in order (AXI rule). A beat with RRESP other than OKAY that is not
discarded raises ``bus_error`` and is still delivered. After a bus error no new
AR is issued until a core reset, and no AR is presented later than 3 core cycles
after the beat, except the second part of a burst split at a 4 KB boundary,
which follows the handshake of a first part presented by then. ARVALID never
falls before ARREADY, a core reset included.

A header decoder can still have a read outstanding when STATUS reads idle, for
buffer beats beyond the last packet header that it decoded. Its beats are taken
and dropped, and a beat with an error response raises ``bus_error`` and stops
the block as any other does.

1.2 Descriptor Port
-------------------

A descriptor transfers when ``desc_valid`` and ``desc_ready`` are high at a
core_clk edge. ``desc_valid`` and ``desc_data`` hold until the transfer.
``desc_ready`` may stay low for any time.

Each code-block included in at least one layer yields its segments as
consecutive descriptors in layer order, ``first`` on the first and ``last`` on
the last (both on a single one). The order between code-blocks is free, so a
checker compares per code-block. All descriptors of frame N come before any of
frame N+1.

1.3 APB4 Slave
--------------

An access is taken when ``apb_psel`` is high in IDLE and completes with
``apb_pready`` high for one pclk cycle, with ``apb_pslverr`` and ``apb_prdata``
valid in that cycle. Every register lives in the core domain, so every access
crosses and takes several pclk cycles. Outside the release windows of
``core_rst_n`` and ``presetn`` (section 4) an access holds PREADY low for at
most 5 pclk edges, because its request toggle passes three core_clk stages and
the acknowledge three pclk stages. ``apb_pprot`` is ignored.

2. Formats
==========

2.1 Record
----------

A record (64 bits) is one segment of one code-block, from a header decoder to
the merge.

=======  ==========  ========================================================================
Bits     Field       Meaning
=======  ==========  ========================================================================
63:62    layer_tag   layer index [1:0] of the packet, checked by the merge
61       empty       end-only record of a packet with no included code-block (last = 1,
                     other fields 0)
60       last        last record of its packet
59       first       first inclusion of the code-block (zero_bp valid)
58:57    cb_x        code-block column inside the precinct's band, 0 to 3
56:55    cb_y        code-block row, 0 to 3
54:53    band        0 LL (resolution 0 only), 1 HL, 2 LH, 3 HH
52:48    zero_bp     zero bit-planes when first = 1, else 0
47:40    passes      coding passes in this segment, 1 to 164
39:24    seg_length  bytes of this segment, may be 0
23:0     seg_offset  byte offset of the segment from the codestream's first byte (SOC)
=======  ==========  ========================================================================

2.2 Descriptor
--------------

The descriptor (``desc_data``, 96 bits) is one segment to Tier-1.

=======  ==========  ========================================================================
Bits     Field       Meaning
=======  ==========  ========================================================================
31:0     seg_addr    frame base + seg_offset
47:32    seg_length  bytes
55:48    passes      coding passes
60:56    zero_bp     zero bit-planes of the code-block, equal in all its descriptors
65:61    mb          magnitude bit-planes of the band, guard bits + exponent - 1
67:66    band        0 LL, 1 HL, 2 LH, 3 HH
70:68    resolution  0 to 6
72:71    component   0 to 2
79:73    cb_x        code-block column in the band = precinct column * 4 + record cb_x
86:80    cb_y        code-block row in the band = precinct row * 4 + record cb_y
92:87    layer       layer of this segment
93       first       first segment of the code-block in this frame
94       last        last segment of the code-block in this frame
95       frame       index-buffer parity of the frame, 0 after reset, then alternating
                     with each frame that is not dropped
=======  ==========  ========================================================================

2.3 Index Entry
---------------

An index entry (64 bits) describes one packet. The marker reader writes it and
the dispatcher reads it. The table holds two frames of 1,024 entries, and parity
p uses banks 2p (packets 0 to 511) and 2p+1 (512 to 1,023). Offsets and lengths
take 24 bits, because a supported codestream is shorter than 16 MiB.

The entry also holds two fields that depend on the frame base (FRAME_ADDR at
FRAME_START), so that the lookup needs no long add. The following table gives
the fields.

=======  ===========  ========================================================================
Bits     Field        Meaning
=======  ===========  ========================================================================
23:0     offset       packet offset from the codestream's first byte
29:24    carry        bit 24+k is the carry of base[23:0] + offset into address bit 4k+4
31:30    zero_low     0
55:32    length       packet length from PLT
59:56    first_beats  beats of the packet's first fetch, 1 to 8
63:60    zero_high    0
=======  ===========  ========================================================================

The packet address is base + offset, formed as six 4-bit parts with their
carries from the entry and a top byte of base[31:24] + carry bit 5. The first
fetch covers the beats from the one holding the packet's first byte to the one
holding its last, at most 8, and one beat for an empty packet.

3. Registers
============

3.1 Register Map
----------------

Addresses are byte addresses. A write to an RO register is
refused with PSLVERR. WO registers read as 0 without error.

=======  ================  ======  ============  ==============================================================
Address  Name              Access  Reset         Fields
=======  ================  ======  ============  ==============================================================
0x000    ID                RO      0x5432_0001   block identifier
0x004    CTRL              RW      0x0000_0000   [0] enable: the marker reader starts a frame only when set
0x008    IRQ_STATUS        W1C     0x0000_0000   [0] frame_done [1] bus_error [2] unsupported
                                                 [3] index_overflow [4] stream_error [5] header_error
0x00C    IRQ_ENABLE        RW      0x0000_0000   same bits as IRQ_STATUS
0x010    FRAME_ADDR        RW      0x0000_0000   codestream start address of the next frame, any byte address
0x014    FRAME_START       WO      -             any value queues a frame at FRAME_ADDR
0x018    STATUS            RO      see 3.3       [0] busy [1] parse_busy [2] stopped [3] start_ready
0x01C    FRAME_COUNT       RO      0x0000_0000   frames completed since reset
0x020    PACKET_COUNT      RO      0x0000_0000   [10:0] packets indexed in the last parsed frame
0x024    DESC_COUNT        RO      0x0000_0000   descriptors sent since reset
0x030    DEC_MASK          RW      0x0000_0000   [3:0] mask: while bit d is set, header decoder d takes no new
                                                 precinct (section 3.5)
0x040    PERF_CTRL         WO      -             [0] clears DEC_BUSY to LAT_RECORD_DESC
0x044    DEC_BUSY          RO      0x0000_0000   sum over decoders of busy cycles
0x048    DEC_RECORDS       RO      0x0000_0000   records emitted by all decoders
0x04C    MERGE_RECORDS     RO      0x0000_0000   records accepted by the merge
0x050    MERGE_SPAN        RO      0x0000_0000   core cycles from the first to the last merge record since clear
0x054    LAT_INDEX_AR      RO      0x0000_0000   [7:0] largest qualified sample, [31:8] count of samples
0x058    LAT_RECORD_DESC   RO      0x0000_0000   [7:0] largest qualified sample, [31:8] count of samples
=======  ================  ======  ============  ==============================================================

Any other address, 0x028 and 0x02C included, answers PSLVERR with read data 0.
A write with PSTRB other than 0xF answers PSLVERR and has no effect, at
DEC_MASK as at every other register. Reserved bits read as 0 and ignore
writes. Counters wrap at 2^32. Every register is cleared by a core reset
(``core_rst_n`` or ``m_axi_aresetn``) and keeps its value while ``presetn``
alone is asserted.

3.2 Latency Probes
------------------

A latency is the number of core_clk rising edges from the edge that loads the
start register to the edge that loads the end register (stamp difference modulo
16). The qualifying conditions are those of the specification (SACILE-T2P
Tier-2 Packet Parser, section 6). Only qualified samples update the maximum and
the count.

3.3 Status and Interrupt
------------------------

STATUS.busy is high while any frame is in flight, from the FRAME_START that
queues it until its frame_done or the marker reader's event that drops it
(unsupported, index_overflow, stream_error). A frame stopped by a bus or header
error stays in flight until the next core reset. STATUS.parse_busy is high while the
marker reader parses, STATUS.stopped after a bus or header error until the next
core reset, and STATUS.start_ready while FRAME_START would be accepted. After
reset STATUS reads 0x8 once the marker reader is ready.

``apb_irq`` is the OR of IRQ_STATUS & IRQ_ENABLE, formed in the core domain and
passed through a two-stage pclk synchronizer and a pclk register. It follows a
change of IRQ_STATUS or IRQ_ENABLE by at most one core_clk cycle and four
pclk cycles.

3.4 Events and Errors
---------------------

The following table gives each event's cause and what the block does next.

===============  ==========================================================  ==============================================
Event            Cause                                                       Effect
===============  ==========================================================  ==============================================
frame_done       the frame's last packet header decoded and its last         FRAME_COUNT increments
                 descriptor, if any, transferred; IRQ_STATUS.frame_done and
                 FRAME_COUNT change at the second core_clk edge after it
bus_error        RRESP not OKAY on a delivered beat                          stopped: no new AR until core reset
unsupported      codestream outside the supported set                        frame dropped, no descriptor, next frame runs
index_overflow   more than 1,024 packets                                     frame dropped, no descriptor, next frame runs
stream_error     marker syntax error, TLM length against Psot                frame dropped, no descriptor, next frame runs
header_error     packet header inconsistent with its PLT length, or a        stopped: no new AR until core reset
                 missing EPH where Scod requires it
===============  ==========================================================  ==============================================

After ``stopped``, descriptors already built may still be sent, the frame never
completes and software must apply a core reset. Clearing IRQ_STATUS does not
restart the block.

3.5 Decoder Mask
----------------

DEC_MASK takes header decoders out of dispatch, so that a decoder can be
isolated and the rate measured by decoder count. Bit d stands for header
decoder d, whose reads carry ARID 1+d. While the bit is set, the dispatcher
offers no new precinct to that decoder, and the others share the frame. The
register exists from release 2.2 on. In earlier releases 0x030 answers
PSLVERR.

The following table gives the fields.

=======  ==========  ======  ========================================================================
Bits     Field       Access  Meaning
=======  ==========  ======  ========================================================================
3:0      mask        RW      bit d set: header decoder d is offered no new precinct
31:4     reserved    -       read as 0, writes ignored
=======  ==========  ======  ========================================================================

The mask acts on the offer of a new precinct alone. A precinct that a decoder
holds, or that was offered to it before the register loads, is finished as
before. The merge keeps codestream order whatever the mask, so the
descriptors are those of mask 0, in the order of section 1.2. A write that loads the
register at core_clk edge k is seen by the offers loaded from edge k+1. The
mask does not enter the index lookup, so both latencies of the specification
are unchanged.

With every bit set no precinct is offered. The frame in flight holds with
STATUS.busy high, and when any bit clears it resumes and gives the same
descriptors as without the hold. Software must leave one decoder free. The
rate with k decoders free has a floor in the specification (SACILE-T2P
Tier-2 Packet Parser, section 3.2).

The register's flip-flops are on the scan chains, so a scan test can leave
any mask in them. A core reset after scan test and before functional use
clears it.

4. Concurrent Requests
======================

The following table gives the outcome wherever two requests can meet on one
register or resource.

=====================================================  ==========================================================================
Case                                                   Outcome
=====================================================  ==========================================================================
FRAME_START while a frame is parsed                    PSLVERR and no effect when the marker reader cannot take it
                                                       (STATUS.start_ready low), else queued
Two frames queued                                      one parsed while the other is dispatched (double-buffered index); a third
                                                       FRAME_START is refused with PSLVERR until an index buffer is released
FRAME_START with CTRL.enable low                       accepted, the frame starts when enable is set
FRAME_ADDR written while a frame is queued             the queued frame keeps the address it was started with
W1C of a bit and a new event in the same cycle         the bit stays set
Write to IRQ_ENABLE and an event in the same cycle     both take effect, apb_irq follows within the delay of section 3.3
PERF_CTRL clear and a counted event in one cycle       the clear wins, the event is lost
DEC_MASK loaded at the edge that loads an offer        the offer was chosen with the old mask and completes, offers loaded from
                                                       the next edge follow the new mask
DEC_MASK written while an offer is outstanding         the offer completes to its decoder, masked or not, and the mask applies
                                                       to later offers
APB access while core_rst_n is asserted                PSLVERR, read data 0, no effect, once the pclk half has seen the reset;
                                                       before that it waits with PREADY low
APB access in the release window of core_rst_n         may end with PSLVERR and no effect when its setup falls within 5 pclk
                                                       edges of the release, and is otherwise held with PREADY low for at
                                                       most 6 pclk edges, then completes normally
APB access while presetn is asserted                   none is taken, apb_pready, apb_pslverr, apb_prdata and apb_irq are 0
APB access in the release window of presetn            taken, and held with PREADY low for at most 11 - k pclk edges when its
                                                       setup phase begins at the k-th pclk edge after the release (12 - k when
                                                       the APB logic leaves reset at the 3rd edge), and at most 5 from k = 6
                                                       (7), then completes normally
Event while presetn is asserted                        held in IRQ_STATUS, apb_irq rises after presetn release
Descriptor order between code-blocks                   free
Descriptor order within a code-block                   layer order
Descriptors of two frames                              frame N complete before frame N+1
AXI responses of two IDs                               interleave in any order, each beat routed by RID
AXI responses of one ID                                in request order
Core reset with bursts outstanding                     beats of those bursts discarded, rready stays high, new AR on an ID waits
                                                       for their RLAST
Core reset while ARVALID is high                       ARVALID held until ARREADY, that burst is discarded
m_axi_aresetn with bursts outstanding                  counts and AR register cleared at once (the fabric owes no data)
=====================================================  ==========================================================================
