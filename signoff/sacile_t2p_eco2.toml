# -----------------------------------------------------------------------------
# sacile_t2p_eco2.toml : sign-off of ECO 2 at 128 MHz
# -----------------------------------------------------------------------------

name     = "sacile_t2p_eco2"
include  = ["signoff/sacile_t2p.limits.toml", "signoff/sacile_t2p_block.toml"]
design   = "$eco/design.json"
patience = 3

[vars]
eco = "build/eco2"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/sacile_t2p_func.sdc"]
vars = { CORE_PERIOD = "7.8125" }

[[mode]]
name = "shift"
sdc  = ["constraints/sacile_t2p_shift.sdc"]

# =============================================================================
# The decoder mask's testbench
# =============================================================================
# It counts for coverage and mutants of the patched RTL; make eco2-test and
# make eco2-gate-test run it on the RTL and on the ECO's netlists.
[[extra_bench]]
top      = "sacile_t2p_eco2_tb"
files    = ["tb/t2p_tb_apb_master.sv", "tb/t2p_tb_axi_slave.sv", "tb/t2p_tb_desc_checker.sv",
            "tb/t2p_tb_resets.sv", "tests/eco/sacile_t2p_eco2_tb.sv"]
plusargs = ["+test=registers +seed=1", "+test=single +seed=2", "+test=masks +seed=3", "+test=hold +seed=4",
            "+test=sweep +seed=5", "+test=sweep +one_free +seed=6", "+test=core_reset +seed=7",
            "+test=apb_reset +seed=8", "+test=rate +seed=9"]

# =============================================================================
# Files
# =============================================================================
# The synthesized netlist is release 2.1's with the ECO's edits.
[files]
synth = "$eco/sacile_t2p_synth_edited.v"
def   = "$eco/6_final.def"
gds   = "$eco/6_final.gds"

# =============================================================================
# Frozen layout
# =============================================================================
# The check holds the layers that it names unchanged: every cell and the
# fill through base_layers, and the metal and via layers above the ECO's.
# The ECO routes on Metal2 to Metal5, and draws Metal1 only where a new
# Via1 lands on a cell pin.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 2 joins release 2.1's spare cells to the register file and the dispatcher in Metal1 to Metal5 and Via1 to Via4 alone"
