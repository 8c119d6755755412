=====================================================
d07 to d11: DRC with the Kit's Extra Rules
=====================================================

Run d07 is ``make drc-extra`` on release 2.1's GDS, rebuilt from commit
3c3e740 (MD5 92d103fd9cb410bd8618f80478228851), started at 07:20 on four
processes. Every table but the extra rules (``sg13g2_maximal``) finished and
gave the following markers, merged into one result database.

.. code-block:: text

   AFil.g                           1
   AFil.g2                          15
   M1.j                             1
   M1Fil.h                          15
   M2.j                             1
   M2Fil.h                          45
   M3.j                             1
   M3Fil.h                          41
   M4.j                             1
   M4Fil.h                          42
   M5.j                             1
   M5Fil.h                          54
   TM1.c                            1
   TM2.c                            1
   metal1_pin_Offgrid               8704
   drc summary: 8924 markers in 1 result databases

They fall into the classes of runs d02 to d04. The 220 density markers
(minimum density of each metal and of active over the whole block, and
filler density in windows) belong to a block without fill, which the chip's
fill is to meet; run d04 had 219, one fewer in Metal4's filler density. The
8,704 offgrid markers are as many as run d04 found on the Metal1 pins of
the nine single-port SRAM macros; their places were not read again in this
run.

The extra-rule table ran for 111 minutes and was then ended by the
machine's out-of-memory killer (at about 10.8 GB), while a sign-off run and
a second DRC run stood beside it. Runs d08 and d09, on release 2.2's GDS
(MD5 05da8e361fc59f5f8eb2e7ba5cb48042), were stopped at 09:24 and 10:36 by a
watch on the free memory that kept it for sign-off runs s15 and s16.

Runs d10, every table on release 2.2's GDS, and d11, the extra rules alone
on release 2.1's GDS, started together at 12:00, once the release run had
ended. Run d10 had finished 28 tables by then, with the same 220 density
markers as run d07 and no other marker; its offgrid table and a few others
had not finished. After 47 minutes
each extra-rule table had used 47 to 49 minutes of processor time, so it runs
on one core whatever the deck's thread setting, and it would not have ended
before the session did (about 217 minutes, run d03). Both were stopped at
12:46 to give the machine to release 2.1's sign-off runs. The extra rules on
either GDS remain to be run, alone, at the start of a session.
