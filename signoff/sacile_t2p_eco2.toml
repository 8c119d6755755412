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
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"]
reason = "ECO 2 joins release 2.1's spare cells to the register file and the dispatcher in the metal and via layers alone"
