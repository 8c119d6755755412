ECO 2 test files
================

These files belong to ECO 2, the metal-only change that made release 2.2 from release
2.1's layout. The build no longer runs them, since release 3.0 is a new layout whose RTL
holds DEC_MASK. They run at commit 0bb5fd7, together with ``eco/``, ``flow/eco2.mk``,
``flow/eco2.tcl``, ``flow/eco2_plan.py``, ``flow/eco_design.py`` and the ECO targets of
``scripts/checks.mk`` and ``tools/equiv.mk``. At that commit the decoder mask testbench,
now ``tests/mask/sacile_t2p_mask_tb.sv``, lies in this folder as ``sacile_t2p_eco2_tb.sv``.
