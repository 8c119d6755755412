# -----------------------------------------------------------------------------
# sacile_t2p.toml : sign-off of the block at 128 MHz
# -----------------------------------------------------------------------------

include  = ["signoff/sacile_t2p.limits.toml", "signoff/sacile_t2p_block.toml"]
design   = "design.json"
patience = 3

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
[files]
synth = "build/flow/synth/sacile_t2p.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"
