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
# Files
# =============================================================================
# The synthesized netlist is release 2.1's with the ECO's edits.
[files]
synth = "$eco/synth/sacile_t2p.v"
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
