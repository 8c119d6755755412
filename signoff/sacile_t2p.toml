# -----------------------------------------------------------------------------
# sacile_t2p.toml : sign-off configuration of the block
# -----------------------------------------------------------------------------

include = ["signoff/sacile_t2p.limits.toml", "signoff/sacile_t2p_block.toml"]
design  = "design.json"
patience = 3

# =============================================================================
# Files
# =============================================================================
[files]
synth = "build/flow/synth/sacile_t2p.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"
