===================================================
Runs i03 and i04: index-table bank registers
===================================================

Both runs are trial placements at 6.944 ns (``make synth place``, slow
corner, ideal clocks, placement parasitics, scan flip-flops and clock gates
in), i03 of commit 39bb0ae and i04 of commit 6d11553, made one after the
other with the same flow. The paths below were read with
``find_timing_paths`` and ``report_checks`` on each placed database.

Cause
=====

Runs f01 to f05 found 48 SRAM inputs driven by logic, the address, enable,
write enable and read enable of each index-table bank. The dispatcher's
lookup register and the marker reader's write register were decoded by bank
and the write address chosen over the read address in the cycle before the
macro samples, so these pins had a decode and a 2:1 choice behind them and
a macro clock that leads the registers by 0.8 ns. ``make check-sram-inputs``
reads the same 48 pins in i03's netlist::

    u_index_table.u_bank_0     64 register   12 logic
    from logic: u_index_table.u_bank_3 A_ADDR[0] <- ..._065_ (sg13g2_a22oi_1)
    sram_inputs: 48 inputs from logic

Fix
===

The bank decode and the address choice now come one cycle earlier, from
the dispatcher's pick and the marker reader's write condition, and load a
register of each bank (address, enable, write enable) at the edge that used
to load the dispatcher's lookup register. The read enable is tied high, so
a write reads through, which the table never selects. The macro still
samples at edge 1, so the lookup still reaches the AR register in 4 cycles.
In i04's netlist every SRAM address, enable and data pin of the index table
comes from a register or a tie::

    u_index_table.u_bank_0     75 register    1 constant    0 logic
    sram_inputs: 0 inputs from logic

The logic moved into the pick cycle. The worst path into a bank register
of i04 starts in the dispatcher's slot counters::

    u_dispatcher.slot_left_q[12]/Q           0.398
    ... lookup request and round robin       2.492
    u_index_table._0375_/Y (a22oi_1)         3.012
    ... parity and bank hit, 2:1 choice      4.850
    u_index_table.bank_addr_q[18]/D          5.015   slack +1.336

Figures
=======

The following table compares the two runs.

=============================================  ==============  ==============
Path or figure                                 i03             i04
=============================================  ==============  ==============
pick into the lookup or bank registers         +2.238 ns       +1.336 ns
marker reader into the write or bank           +2.621 ns       +1.630 ns
registers
lookup or bank registers into macro inputs     +3.676 ns       +5.610 ns
entry register into macro data                 +5.717 ns       +5.608 ns
macro read into capture registers              -0.381 ns       -0.378 ns
index table to request queue                   +1.943 ns       +1.954 ns
marker reader into its entry register          +0.387 ns       +0.898 ns
index-table macro inputs from logic            48              0
core_clk WNS of the design                     -0.523 ns       -0.997 ns
core_clk TNS                                   -257.3 ns       -257.9 ns
failing endpoints                              653             645
hold WNS                                       -0.677 ns       -0.670 ns
synthesized cells                              101,462         101,103
=============================================  ==============  ==============

The macro read into the capture registers misses in both runs because the
macro clock's lead of 0.8 ns comes only with the clock tree, and the same
lead will come off the paths into the macro inputs. The design's WNS of i04 is a scan output's path from a chain end
4,674 um from its pin (-0.997 ns), which the tree stage moves; i03's is the
reorder buffer's macro read (-0.523 ns), which is -0.524 ns in i04.

A variant that loads each bank's address register every cycle, so that the
lookup address passes only the write choice and not the bank hit, was
placed the same way (trial i05, not committed). The pick path gained
0.09 ns (+1.427 ns), but the write choice then selects all 36 address bits
every cycle, and the marker reader's path into them fell to +1.009 ns
through a chain of small inverters, so i04's registers, loaded only when
their bank is enabled, stay.

Not Checked
===========

Neither run went on to the clock tree or routing. The pick path into the
bank registers (+1.336 ns) now crosses from the dispatcher to the index
table at the east edge, so its wire after extraction and the skew between
the two units are not in these figures. Hold at the bank registers' macro
inputs waits for hold repair after the tree. Sign-off timing was not run.
