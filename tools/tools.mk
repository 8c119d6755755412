# -----------------------------------------------------------------------------
# tools.mk : the team's tools and how the Makefile calls them
# -----------------------------------------------------------------------------

# =============================================================================
# Tools
# =============================================================================
SYNTH      ?= gatesyn
PNR        ?= laypnr
SIM        ?= poppy
EQUIV      ?= eqcheck

# =============================================================================
# Calls
# =============================================================================
# synthesis: the script takes the output folder, the kit copy, the SDC, the
# thread count and the RTL files
SYNTH_RUN   = $(SYNTH) tools/synth.tcl
# layout stages: OpenROAD Tcl, ended by the tool after the script
PNR_RUN     = $(PNR) -exit
# simulator: the testbench top follows, then '-f FILES'
SIM_RUN_RTL   = $(SIM) sim --threads 2 --top
SIM_RUN_GATES = $(SIM) sim --threads 2 -nospecify --top
# the layout tool's own steps, sourced by every stage
PNR_OPTIONS ?= tools/pnr_options.tcl
