=========================================
Runs i21b and i21c: Macro Channel Density
=========================================

1. Cause
========

Run i21a, release 2.1's first flow, overflowed global routing by 312 tracks
on 240 gcell edges, against 92 on 85 in sign-off run s11 (release 2.0). The
macros, outline and pins of both runs are the same. The congestion report,
sorted by place, gives three areas:

=========================================  =================  =================
Area of the overflow                       s11                i21a
=========================================  =================  =================
Strip between the lower reorder-buffer     59 tracks, 53      139 tracks, 82
row and the notch (x 2,449 to 2,470 um)    edges              edges
Over the segment store's lower row         4 tracks, 4 edges  115 tracks, 108
(bank 3, vertical)                                            edges
Segment store channel (horizontal)         0                  43 tracks, 37
                                                              edges
Elsewhere                                  29 tracks          15 tracks
=========================================  =================  =================

The placed layouts (3_3_detail_place) explain the segment store's share.
The following table gives the cell density and the pin density between the
halos of the segment store's rows (y 2,080 to 2,265 um).

==============================  ==================  ==================
Channel part                    s11                 i21a
==============================  ==================  ==================
West half (x 879 to 1,680 um)   56.1 %, 14.7 pins   53.2 %, 15.5 pins
                                a 100 um2           a 100 um2
East half (x 1,680 to 2,470)    37.2 %, 8.3 pins    59.5 %, 21.3 pins
                                a 100 um2           a 100 um2
Queue cells in the east half    503, 24,313 um2     4,107, 74,436 um2
==============================  ==================  ==================

The queue's free map moved into the channel. In s11 its 688 registers stood
in the northwest arm's west part (median x 775 um); in i21a 430 of them, the
43 word gates of the new RTL and the word-select and next-state logic stand
in the channel's east half (median x 1,955 um), mostly inv_1, a21oi, a22oi
and a221oi cells. Of the 727 nets on the channel's overflowed edges, 166
join only the queue's logic and 134 more the queue's logic and a repair
buffer. The nets that cross bank 3 lead from that logic and from the
bank's pins to the ``nonzero_high`` and ``nonzero_low`` registers and
repair buffers south of the row. The west part that held the free map now
holds 3,733 merge cells (325 in s11) and 1,545 register-file cells (62),
because the merge spread west (median x 2,347 um in s11, 1,008 um in i21a)
once its write-grant region and the first placement that located it were
removed.

In the strip beside the notch, the overflowed edges carry the merge's
return entries (``u_merge.g_return[*].g_entry[*]``) and the drain's node
entries, whose registers stand on both sides of the lower reorder-buffer
row: at the channel's east end (y 1,486 to 1,560 um) and in the southeast
arm west of the index table (y 1,000 to 1,240 um). i21a adds 17 nets of the
new gated clock trees there (2 in s11), because the leaves of one entry's
gate fall on both sides of the row, and 20 slew repair buffers on merge
nets.

2. Runs
=======

Run i21b held the segment store's channel to 40 % density with a partial
placement blockage (``dbBlockage`` with a maximum density) between the
rows' halos, from i21a's synthesis and floorplan. The channel emptied, and
the free map's logic went into the reorder buffer's channel instead:
global routing overflowed by 5,423 tracks, 2,080 of them in that channel.
Run i21c also held the reorder buffer's channel to 53 %. Both channels then
held under 0.5 % of cells (117 and 79), the capture registers included, and
the northwest arm's west part rose to 61.1 % and the area south of the notch
strip to 83.8 %. The placer treats these blockages as nearly full ones.

==============================  ============  ============  ============
Figure at global route          i21a          i21b          i21c
==============================  ============  ============  ============
Overflow, tracks                312           5,423         41,563
Overflow, gcell edges           240           3,183         14,051
Setup WNS, TNS (ns)             -0.279,       -1.004,       -7.143,
                                -2.81         -76.63        -457.53
Hold WNS (ns)                   -0.171        -0.138        -0.180
Segment channel density         56.3 %        not read      0.4 %
==============================  ============  ============  ============

3. Outcome
==========

Neither blockage is kept, and the flow is unchanged. A fix has to give the
free map a place in the northwest arm's west part, for example a region for
the free map's registers, word gates and the logic between them, found as
the removed merge region found its cells, with the merge kept east as in
release 2.0, and keep the merge's return entries and drain nodes on one
side of the lower reorder-buffer row. Neither was run. The placer's handling
of a partial blockage's density was not traced. The congestion pictures of
i21b and i21c were not drawn, and no run went past global routing.
