# -----------------------------------------------------------------------------
# sacile_t2p_144.toml : sign-off of the block at 144 MHz
# -----------------------------------------------------------------------------

name     = "sacile_t2p_144"
include  = ["signoff/sacile_t2p_144.limits.toml", "signoff/sacile_t2p_block.toml"]
design   = "design_144.json"
patience = 3

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/sacile_t2p_func.sdc"]
vars = { CORE_PERIOD = "6.944" }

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
