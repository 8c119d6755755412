=====================================================
Runs i01 and i02: index-fetch stage at 144 MHz
=====================================================

Both runs are trial placements at 6.944 ns (``make place``, slow corner, ideal
clocks, placement parasitics, scan flip-flops and clock gates in), i01 of
commit 4ae18d5 and i02 of commit 78049e1. The paths below were read with
``report_checks`` on each placed database.

Cause
=====

On release 1.2's layout timed at 6.944 ns (run t03, sign-off's timing) the
index-fetch stage failed at 16 endpoints, worst -0.338 ns, from
``u_index_table.read_bank_2_q[1]`` to the first-fetch beat count of the
dispatcher's request queue. The 6.39 ns of that path went to the bank-select
decode and its buffer tree (1.47 ns after the clock-to-Q of 0.49 ns), the 4:1
select driving the wire to the dispatcher (2.29 ns in an a22oi_1 and a
nand2_2), the length test of the entry (1.34 ns), the beat choice (0.26 ns) and
the slot select and enable of the queue (0.55 ns). The next endpoints were the
top bits of the 32-bit add ``base_q + entry_offset``.

Run i01 shows the same stage on release 2.0's RTL as it stood. Its worst path
ends at addr[31] of a request slot::

    u_index_table.read_bank_2_q[0]/Q         0.319
    rebuffer41260/X (buf_4)                  0.522
    ... select decode and tree               1.315
    u_dispatcher._05151_/Y (a22oi_1)         2.044
    ... select and wire to the dispatcher    3.127
    ... 32-bit add, 11 cells                 5.610
    u_dispatcher._07431_/Y (o21ai_1)         5.793   slack +0.545

Fix
===

The marker reader stores the first fetch's beat count and the carries of
base + offset into every fourth address bit in the index entry, so the
dispatcher adds the address in 4-bit parts and does no length test. The bank
select is one-hot, with a register copy for every bank and 16-bit lane, and
each request slot loads through its own clock gate. No register is added on
the lookup path, so the lookup to AR request stays 4 cycles. The worst path of
run i02::

    u_index_table.select_2_q[1]/Q            0.451
    u_dispatcher._4220_/Y (a22oi_1)          1.354
    u_dispatcher._4222_/Y (nand2_1)          2.265
    ... 4-bit part with stored carry in      4.453
    g_request[0].u_slot._381_/Y (inv_1)      5.013   slack +1.317

Figures
=======

The following table compares the two runs.

=============================================  ==============  ==============
Path or figure                                 i01             i02
=============================================  ==============  ==============
index table to request queue                   +0.545 ns       +1.317 ns
first-fetch beat count in a slot               +0.574 ns       +1.355 ns
request queue to the AXI read unit             +2.110 ns       +1.654 ns
dispatcher to the decoders                     +1.204 ns       +1.081 ns
slot clock-gate enables                        (none)          +3.521 ns
marker reader into its entry register          +1.807 ns       +0.646 ns
fetch byte multiplexer (read_ptr_q, byte_sel)  +0.598 ns       +0.490 ns
core_clk WNS of the design                     -1.400 ns       -0.522 ns
core_clk TNS                                   -269.6 ns       -257.1 ns
failing endpoints                              685             646
hold WNS                                       -0.684 ns       -0.676 ns
synthesized cells                              101,296         101,054
=============================================  ==============  ==============

The worst beat-count endpoint of i02 starts at the AR register, through the
grant and the pop into the slot's choice, and no longer at the index table.
The marker reader's entry register now takes the 24-bit carry add, which is
still 0.34 ns above the marker reader's own worst path (+0.307 ns, into
``past_end_q``). The design's WNS in both runs is outside the front end: i01's
is a scan input port, i02's the reorder buffer's macro reads, which wait for
the clock tree's lead.

The fetch byte multiplexer was not changed. Without wire its worst path arrives
at 2.44 ns (+3.92 ns in i01); with placement parasitics at 5.73 ns, so its
spread along the south edge costs about 3.3 ns and its logic depth does not
limit it.

Not checked
===========

Neither run went on to the clock tree or routing, so the skew between the
index table's early clocks and the dispatcher, which cost 0.40 ns in t03, and
the extracted wire are not in these figures. Sign-off timing was not run.
