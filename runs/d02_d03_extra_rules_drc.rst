=====================================================
d02 and d03: DRC with the Kit's Extra Rules (rel 1.1)
=====================================================

Runs d02 and d03 check the GDS of release 1.1 with the kit's DRC and its
extra rules. They ran on the GDS of run p04, whose DEF is identical to that
of sign-off run s05 (commit 97dd9d9). The two GDS files hold the same
records apart from the libraries' and cells' dates, compared record by
record.

Runs
====

d02 is ``make drc-extra`` on that GDS: every rule table, density and the
extra rules, in four parts. It ran beside sign-off run s05 and its release
run, with its processes first in line for the out-of-memory killer. The
killer stopped the extra rules (sg13g2_maximal) at 8 GB after 40 minutes,
and the angle table at 11 GB after 37 minutes. Every other table finished.

d03 runs the extra rules alone (``DRC_EXTRA_ARGS="--no_feol --no_beol
--no_offgrid --no_angle --no_density"``, which leaves the forbidden-layer
and pin tables beside them). d02a runs the angle table alone
(``DRC_EXTRA_ARGS="--table=angle"``).

d02a ran for 33 minutes, at up to 12 GB, and found no marker:

.. code-block:: text

   KLayout DRC run for tables 'angle' completed in 1985.43 seconds
   drc summary: 0 markers in 1 result databases

d03 started at 04:05. Its forbidden-layer and pin tables finished in two
minutes with no marker. The extra rules ran alone for 3 hours 37 minutes,
at up to 12 GB, and found one marker:

.. code-block:: text

   KLayout DRC run for maximum ruleSet completed in 13042.21 seconds
   Violated rules are : {'M2.c1'}
   M2.c1                            1
   drc summary: 1 markers in 1 result databases

The marker is a Metal2 endcap enclosure of a Via1 (M2.c1, 0.05 um) at
(9.99, 5.14) to (10.18, 5.33) um inside ``RM_IHPSG13_2P_ROWDEC7:m90``, a
mirrored variant of the row decoder cell of the two-port SRAM macros,
reported once in that cell's coordinates. The macro's layout from the kit,
checked alone with the extra rules in its own orientation, gives no marker
(4 minutes). A GDS holding nothing but two instances of that layout, one as
placed and one mirrored about the x axis (as FS in the block), gives four
M2.c1 markers in variants of the same cell, at the same place (5 minutes).
The marker therefore comes from the kit's macro layout once it is placed as
an instance, with no cell or wire of the block near it. Why the rule fires
on the instance and not on the macro checked as the top cell was not
traced.

Markers
=======

The tables of d02 gave the following markers (``scripts/drc_summary.py`` on
its merged result database, 8,926 markers).

.. code-block:: text

   AFil.g       1     AFil.g2     15
   M1.j         1     M1Fil.h     16
   M2.j         1     M2Fil.h     45
   M3.j         1     M3Fil.h     42
   M4.j         1     M4Fil.h     42
   M5.j         1     M5Fil.h     54
   TM1.c        1     TM2.c        1
   metal1_pin_Offgrid               8704

The density markers are those of run d01 on release 1.0, 222 in all: the
minimum density of each metal and of active over the whole block, and the
filler density in windows. The block carries no fill and no TopMetal2, and
the chip's fill over the whole die is to meet these rules.

The 8,704 offgrid markers lie on the Metal1 pin shapes of the nine
single-port SRAM macros: 1,024 in each of the eight 512x64 macros and 512 in
the 512x32 macro. The kit's layouts of ``RM_IHPSG13_1P_512x64_c2_bm_bist``
and ``RM_IHPSG13_1P_512x32_c2_bm_bist``, checked alone with the offgrid
table, give 1,024 and 512 markers, and that of the two-port
``RM_IHPSG13_2P_512x32_c2_bm_bist`` none. They come with the memory
release's layout and cannot be fixed in the block, whose own cells and
wires gave none. Run d01 had the same markers; its summary missed them.

No other marker of a width, spacing, enclosure or antenna rule was found,
and every table and the extra rules have now run on this GDS.

Open
====

* The M2.c1 marker in the two-port SRAM's row decoder is left to the memory
  release, since the block does not change the kit's layouts. The test GDS
  of two macro instances was built by hand in a scratch folder and is not
  part of the project.
* The density markers are left to the chip's fill, and the offgrid markers
  to the memory release.
