======================================
r03 Synthesis with Four Slim Decoders
======================================

Synthesis of commit eccfa5d (decoder banks on clock gates, four decoders) at
7.8125 ns and the slow corner gave 122,763 cells, 29,419 of them registers. The
back end was then slimmed the same way (33cc2d1: merge, queue and drain from
49,609 to 27,697 cells in a synthesis of the whole top), which puts the block
at about 101,000 cells. With five decoders it would be about 114,000, so four
stays the count nearest 105,000.

The cells by unit at eccfa5d were as follows.

=================== ======= ========= ============
Unit                Cells   Registers Area (um2)
=================== ======= ========= ============
u_dec_0 .. u_dec_3  12,888  4,066     284,864
(each)
u_queue             29,419  5,208     471,588
u_merge             13,565  2,434     220,410
u_marker_reader     10,081  1,856     164,036
u_drain             6,625   1,433     118,330
u_dispatcher        5,864   1,146     98,290
u_apb_regs          2,191   525       41,011
u_axi_read          1,484   279       25,623
u_index_table       483     262       14,542
top and resets      1,486   12        12,325
total               122,763 29,419    2,305,613
=================== ======= ========= ============

The synthesis estimate missed the clock by 0.65 ns, on a decoder path from the
packet register to the remaining-byte count (cur_rem_q). Those paths and the
front-end paths of r02 are the RTL work that followed.
