=====================================================
d12: DRC with the Kit's Extra Rules on Release 3.1
=====================================================

Run d12 is ``make drc-extra`` on the GDS of the clean checkout of commit
3d904f9 (release 3.1, the same GDS as release 3.0, MD5
5b2665400d220ddd510d3d38bbae568c), started at 09:13 on four processes once
sign-off run s26 had ended, with ``.ci/run`` on a clean clone beside it for
its first hour and nothing else after that. The tables other than the extra
rules (``sg13g2_maximal``) finished by 10:54, the angle table last (2,498 s,
up to 12.9 GB), and gave the following markers.

.. code-block:: text

   AFil.g       1     AFil.g2     15
   M1.j         1     M1Fil.h     16
   M2.j         1     M2Fil.h     45
   M3.j         1     M3Fil.h     41
   M4.j         1     M4Fil.h     43
   M5.j         1     M5Fil.h     54
   TM1.c        1     TM2.c        1
   metal1_pin_Offgrid               8704
   drc summary: 8926 markers in 37 result databases

They fall into the classes of runs d02 to d07. The 222 density markers
(minimum density of each metal and of active over the whole block, and
filler density in windows) belong to a block without fill, which the chip's
fill is to meet. The 8,704 offgrid markers are as many as runs d02 to d07
found on the Metal1 pins of the nine single-port SRAM macros; their places
were not read again in this run.

The extra-rule table ran on one core, at about 110 % of a core and up to
11.6 GB, and had not ended after 226 minutes, against 217 minutes for the
whole of it on release 1.1's GDS (run d03). It was stopped at 12:59 to land
the session's work, and left no result database. Its run time on this GDS
is therefore more than 226 minutes, and the extra rules remain to be run to
their end, alone, started at the beginning of a session (pending row
``drc-extra``).
