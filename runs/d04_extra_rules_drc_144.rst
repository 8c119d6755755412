=====================================================
d04: DRC with the Kit's Extra Rules (144 MHz layout)
=====================================================

Run d04 is ``make drc-extra`` on the GDS of run f11, a layout of the
144 MHz flow (commit 1e8b0c0, with the front end's RTL and before the back
end's RTL changes), copied aside at the start (MD5 fb543779...). It ran on
four cores beside the flow runs from 16:51. Every table but the extra rules
(``sg13g2_maximal``) finished. The extra rules ran alone for about 25
minutes and were stopped at 18:36, because they take over three and a half
hours at this size (run d03) and would not have ended within the session,
and the sign-off run that followed needed their memory (10 GB).

The finished tables gave the following markers.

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
   M4Fil.h                          41
   M5.j                             1
   M5Fil.h                          54
   TM1.c                            1
   TM2.c                            1
   metal1_pin_Offgrid               8704
   drc summary: 8923 markers in 39 result databases

They fall into the classes of runs d02 and d03. The 219 density markers
(minimum density of each metal and of active over the whole block, and
filler density in windows) belong to a block without fill, which the
chip's fill is to meet; release 1.1 had 222. The 8,704 offgrid markers are
the Metal1 pins of the nine single-port SRAM macros, as in release 1.1
(1,024 for each 512x64 and 512 for the 512x32), which the kit's macro
layouts show alone too. The angle table, the forbidden-layer and pin
tables and the other main tables found nothing.

Not run: the extra rules on this GDS, whose only marker on release 1.1 was
the M2.c1 marker inside the two-port SRAM's row decoder (run d03), and every
table on the GDS of release 2.0 itself, which differs from f11's in the back
end's cells, the local tie cells and the routing.
