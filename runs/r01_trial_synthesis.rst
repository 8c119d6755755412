=====================================
r01 First Synthesis, Eight Decoders
=====================================

The first synthesis of the whole RTL ran at 7.8125 ns and the slow corner, with
eight header decoders, before the first RTL commit (ea53f25 holds nearly the same
text). It gave 270,369 cells against the plan's 105,000, so the sizing and the
decoder were both revisited before any layout work.

The cells by unit were as follows.

=================== ======= ========= ============
Unit                Cells   Registers Area (um2)
=================== ======= ========= ============
u_dec_0 .. u_dec_7  24,659  4,708     406,139
(each)
u_queue             26,947  4,728     436,136
u_merge             16,892  2,682     261,368
u_marker_reader     10,135  1,856     164,644
u_dispatcher        6,339   1,226     105,986
u_drain             6,127   1,433     113,757
u_apb_regs          2,117   495       39,461
u_axi_read          2,124   343       34,791
u_index_table       483     262       14,548
top and resets      1,933   12        15,422
total               270,369 50,701    4,435,226
=================== ======= ========= ============

Cause. About 100,000 cells were enable multiplexers (a22oi and an inverter in
front of each register with an enable): synthesis inferred only 28 clock gates,
none in the decoders. The decoders also held every record of a packet (48 slots)
until the header ended, because a segment's offset depends on the header length.

Fix. The decoder's banks now load on clock gates through the wrapper, the zero
bit-plane tree keeps no leaves and Lblock moved into the inclusion tree
(eccfa5d): 12,779 cells alone. The rule of the specification (the decoder count
within 4 to 10 nearest 105,000 cells) gives four decoders; run r03 has the
result.
