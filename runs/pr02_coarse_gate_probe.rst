===============================
pr02: Coarse Decoder Gate Probe
===============================

1. Probe
========

Release 2.1 builds no coarse gate, and every fine gate's enable is its
bank's load enable. This probe builds the faulty coarse gate of review row
PR-02 on a copy of the RTL of commit 5b8c75f and runs the locked testbench
and the gating proof on it. ``tests/cases/gating/coarse_decoder_gate.py``
writes the copy into the build folder. In it, the record store
``u_records`` of each of the four decoders takes its clock from one more
gate, ``u_records_gate``, whose enable is ``prec_cur_valid_q |
prec_nxt_valid_q``. The gate therefore closes in the cycle after a decoder
hands over its last layer, while the store can still hold up to 48
records. The open variant (``--enable open``) ties the enable high and
keeps the same cells. It is the control for the added cells, with the
store's own gates now behind another gate.

2. Testbench
============

The bench ran through sign-off's own bench check at 144 MHz. A design
description and configuration in the build folder name the copy's RTL and
otherwise equal ``design_144.json`` and ``signoff/sacile_t2p_144.toml``.
They are not committed, because they name build paths.

.. code-block:: text

   python3 tests/cases/gating/coarse_decoder_gate.py --enable precinct . build/coarse_precinct
   taskset -c 4-6 signoff run build/coarse_precinct/bench_144.toml --only bench --out build/signoff_bench_precinct

The three bench runs compare as follows.

============================  ====================  ========  ================================
RTL                           Bench items passed    Wall (s)  Figures
============================  ====================  ========  ================================
Commit 5b8c75f                16 of 16              67.5      67,539 cycles, 563.9 rec/kcycle
Copy, gate tied open          16 of 16              65.5      67,539 cycles, 563.9 rec/kcycle
Copy, gate on precinct        0 of 12               79.8      none
============================  ====================  ========  ================================

With the faulty gate every one of the twelve runs hangs and is stopped by
the bench's own watch on the descriptor port. The lines that sign-off
printed for the first runs were these:

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 79 s
     fail run/test=workload,seed=1: ... [test] workload: no descriptor for 50016 cycles, 88 still expected
     fail run/test=core_reset,seed=2: ... [test] frame after the core reset: no descriptor for 50016 cycles, 754 still expected
     fail run/test=apb_reset,seed=3: ... [test] stuffing: no descriptor for 50001 cycles before mid-frame
     fail run/test=backpressure,seed=8: ... [test] cprl2k: no descriptor for 50016 cycles, 107 still expected
     fail run/test=seek,seed=10: ... [test] seek: no descriptor for 50016 cycles, 4368 still expected
     note: no run passed, so the instance, clocks and reset were not judged

In the workload run the first frame (dci4k) completed with all 21,112
descriptors at cycle 39,549, and the second frame (cprl2k) stopped 88
descriptors short of its end. The open copy gives the figures of the RTL
exactly, so the hang comes from the enable and not from the added cells.

3. Gating proof
===============

``make gating-proof-coarse CPUS=4-6 THREADS=3 EQUIV_THREADS=3`` synthesized
the copy, its copy without the gates' reset term and release 2.0, and ran
the proof. The release job passed in 28.0 s. The gates job ended with exit
1 in 5.7 s and reported 16 of 5,861 differing points, all in
``g_dec[0].u_dec.u_records.next_offset_q``, with ``u_records_gate`` of that
decoder named as the suspect. The target passes on that outcome only, and
took 91 s. ``make gating-proof-coarse-open`` passed all three jobs (30.2 s,
9.3 s and 69.7 s) in 145 s. The checker's own lines stand in the tools
README, section 5.

4. Not Checked
==============

The waveform of the hang was not traced. The bench shows the lost
descriptors, but whether a frozen store held its record valid and the merge
repeated it, or held it low, was not looked at. The gate-level bench, the
unit test, coverage and mutants were not run on the copy, and there is no
assertion on a coarse gate, since the RTL has none. The gates job compares
next values in every state, so it would also fail a coarse gate with a
correct enable. A failing gates job therefore shows that a coarse gate is
present, and only the bench shows that this one loses records. A coarse gate
with a correct enable was not built.
