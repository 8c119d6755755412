# -----------------------------------------------------------------------------
# sacile_t2p_eco1.toml : sign-off of functional ECO 1 on release 1.1
# -----------------------------------------------------------------------------

name     = "sacile_t2p_eco1"
include  = ["signoff/sacile_t2p.limits.toml", "signoff/sacile_t2p_block.toml", "signoff/sacile_t2p_eco1_frozen.toml"]
design   = "$eco/design.json"
patience = 3

[vars]
eco = "build/eco1"

# =============================================================================
# Files
# =============================================================================
[files]
synth = "$eco/synth/sacile_t2p.v"
def   = "$eco/6_final.def"
gds   = "$eco/6_final.gds"

# =============================================================================
# Frozen layout
# =============================================================================
# The exceptions, the cells that the ECO removed or resized and the registers
# that it added, are in the generated include sacile_t2p_eco1_frozen.toml,
# which the ECO stage compares with its own list.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 copies the cones that the patched RTL changes into the routed release 1.1 layout and removes the gates of their old cones; other cells are only resized where they stand, the pclk branch buffer that drove the latest registers among them, so the clock tree is not kept"
