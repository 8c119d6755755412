==================================
g01 Repeatable GDS of an Equal DEF
==================================

Release 1.1 rebuilt in sign-off run s06 gave a final DEF equal to that of
run s05, while the GDS differed in MD5. The GDS of s05 no longer exists, so
the cause was found on streams of s06's DEF of release 1.1
(``build/s06/flow/6_final.def``), with the kit copy of s06 and the arguments
of the Makefile's GDS target, on CPUs 8 to 11.

Cause
=====

Two streams with the script of commit 4ae18d5, written within the same
second, were equal to each other (``1b0dcbd4...``) and differed from s06's
GDS (``ef8b5b57...``) in 3,264 bytes. Read record by record, the three files
hold the same 19,502,161 records, and they differ only in the dates of the
BGNLIB record and of the BGNSTR record of each of the 542 structures. The
writer stamps each with the time of writing:

.. code-block:: text

   s06 GDS      BGNLIB (2026, 12, 25, 11, 56, 35, ...)
   new stream   BGNLIB (2026, 12, 25, 15, 2, 3, ...)

With those dates set to zero, all three files have the same MD5
(``13efc806...``). Cell names, their order and the shapes are already
repeatable, since the kit's macro layouts are read in the order of the kit's
shape list.

Fix
===

``scripts/stream_gds.py`` now writes the GDS with the writer's time stamps
switched off (commit 4aeab66), so every date field is zero. Two streams of
the same DEF, started 18 s apart, gave the same file:

==========================  ====================================  =========
Stream                      MD5                                   Wall time
==========================  ====================================  =========
before, first               ``1b0dcbd4ce7dd1c6b01843ed222e7a3f``  15.1 s
before, second              ``1b0dcbd4ce7dd1c6b01843ed222e7a3f``  13.8 s
s06 (before, 11:56)         ``ef8b5b5726d9a77043b380bab8b21401``  n/a
after, first                ``13efc806478616b89ca8fc736dfc4f45``  11.9 s
after, second               ``13efc806478616b89ca8fc736dfc4f45``  12.9 s
==========================  ====================================  =========

The two streams before the fix agree only because they were written in the
same second. The files after the fix equal s06's GDS with its dates set to
zero.

Not checked
===========

The GDS of s05 was not at hand, so it was not compared. The sign-off
command's DRC and LVS were not run on a GDS without dates, which changes no
shape, and no other reader of the GDS was tried on the zero dates.
