=====================================
d01: DRC with the Kit's Extra Rules
=====================================

Sign-off runs leave the kit's extra DRC rules out at this size. Run d01 is
``make drc-extra`` (the kit's run_drc.py with the extra rules, in four parts)
on the GDS of sign-off run s03. Its final DEF is identical to that of run
s04 (commit 7e909ca); the two GDS files differ in 2,168 bytes, which were not
traced and are taken to be the streams' dates. It started at 23:18 and ran beside the
sign-off runs on three cores.

The run did not finish. The part that holds the extra rules
(sg13g2_maximal) ran for two hours and was then stopped by the machine's
out-of-memory killer, which had been told to take it first so that the
release run beside it could go on. The rule tables of the other parts
completed, and their markers are the following.

.. code-block:: text

   AFil.g      1      AFil.g2    15
   M1.j        1      M1Fil.h    16
   M2.j        1      M2Fil.h    45
   M3.j        1      M3Fil.h    42
   M4.j        1      M4Fil.h    42
   M5.j        1      M5Fil.h    54
   TM1.c       1      TM2.c       1
   drc summary: 222 markers in 36 result databases

Every marker is a density rule: the minimum metal and active density of the
whole block (M1.j to M5.j, TM1.c, TM2.c) and the filler density in windows
(AFil, MxFil). The block carries no fill, and no TopMetal2 by design, and
sign-off's DRC notes that it did not check density. Fill is left to chip
integration, which fills the die as a whole; the integration notes say so
in their section on the notch and keep-outs.
No marker of a width, spacing, enclosure or antenna rule was found in the
37 tables that completed, density and offgrid among them.

Open: the extra rules themselves (sg13g2_maximal) have no result on this
GDS. A run of them alone needs more than two hours on this machine and was
not made in this session.

Correction
==========

The summary above was taken while the offgrid table was still running: it
read 36 result databases, and the offgrid table's was not among them. The
run later finished that table and merged every table into
``6_final_sacile_t2p_full.lyrdb``, which holds 8,704 markers of
``metal1_pin_Offgrid`` besides the 222 density markers. They lie in the
Metal1 pin shapes of the nine single-port SRAM macros, 1,024 in each
512x64 macro and 512 in the 512x32 macro, and the kit's layout of
``RM_IHPSG13_1P_512x64_c2_bm_bist`` gives the same 1,024 markers when
checked alone. Run d02 (d02_d03_extra_rules_drc.rst) found the same on the
GDS of release 1.1. The statement that no offgrid marker was found was
wrong.
