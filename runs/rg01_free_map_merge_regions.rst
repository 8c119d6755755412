=======================================
Run rg01: Free Map and Merge Regions
=======================================

1. Change
=========

Run i21a put the queue's free map into the segment store's channel, because
the merge spread west into the northwest arm's west part once its
write-grant region was dropped. Run rg01 adds two placement regions at
global placement, on release 2.1's synthesis and floorplan:

- ``free_map``: the 688 free-map registers, the 43 word gates found on their
  clock nets, the logic cone behind their data and enable pins and the cone
  ahead of their outputs within the queue (5,215 logic cells, 5,946 cells in
  all), at the segment channel's west mouth below the head/tail table.
- ``merge``: the merge's own logic (6,057 cells), without the 1,969 cells at
  the reorder buffer's pins (capture and write registers and the logic
  between them and the macros), south of the notch and west of the index
  table.

Both are sized from their cells' area at the fill of 50%. The merge's return
entries and the drain's node entries got no region of their own.

2. Result
=========

The following table compares the placed medians with run i21a
(3_3_detail_place).

======================  ==================  ==================
Cells                   i21a (x, y um)      rg01 (x, y um)
======================  ==================  ==================
Free map registers      1,955, 2,166        637, 2,030
Merge                   1,008, 1,463        2,638, 1,028
Merge return entries    1,735, 1,535        2,557, 748
Drain node entries      883, 1,939          1,407, 2,147
======================  ==================  ==================

The segment store's channel lost its horizontal overflow (43 tracks in
i21a, none here), so the free map is out of it. The merge's return entries
followed the merge south, every one of the 760 below the lower reorder-buffer
row, so the read data of the reorder buffer now crosses that row, and the
strip beside the notch overflowed more than in i21a:

=========================================  ==========  ==========
Area of the overflow (tracks)              i21a        rg01
=========================================  ==========  ==========
Strip between the lower reorder-buffer     139         205
row and the notch
Over the segment store's lower row         115         155
(mostly x 1,600 to 1,800 um)
Over the lower reorder-buffer row          n/r         53
Southeast arm below the notch              n/r         50
Segment store channel                      43          0
All                                        312         591
=========================================  ==========  ==========

The following table gives the figures of the stages.

===================================  ===========  ===========  ===========
Figure                               i21a         k05          rg01
===================================  ===========  ===========  ===========
Placed utilization                   61.7 %       61.7 %       61.8 %
Setup WNS, TNS at placement (ns)     -0.742,      n/r          -1.020,
                                     -10.55                    -47.93
Setup WNS after the tree (ns)        n/r          +0.247       +0.141
Hold WNS after the tree (ns)         n/r          n/r          +0.093
Setup WNS, TNS at global route (ns)  -0.279,      -0.124,      -0.191,
                                     -2.81        -0.64        -1.32
Hold WNS at global route (ns)        -0.171       -0.119       -0.074
Global-route overflow, tracks        312          245          591
===================================  ===========  ===========  ===========

The floorplan check passes: the free map's region is 54.5 % full and the
merge's 52.2 %, with 7 and 6 spare groups joined. The worst path at
placement runs within the register file (``start_valid`` to
``start_addr``, 84 um apart, 8,276 um of reach through 20 buffers), which
placement's repair left and the tree stage's repair mended.

3. Outcome
==========

The free map's region removes the channel's overflow and is kept. The
merge's region in the southeast arm trades it for more overflow beside the
notch and over the lower reorder-buffer row, because the return entries go
with the merge. The next run should keep the merge's logic north of the
lower row, or hold the return entries with the reorder buffer's capture
registers. The overflow over the segment store's lower row between its two
banks was not traced, and no run went past global routing.
