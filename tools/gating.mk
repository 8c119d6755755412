# -----------------------------------------------------------------------------
# gating.mk : eqcheck of the gated netlist against release 2.0's RTL
# -----------------------------------------------------------------------------
# Included by the Makefile after tools/equiv.mk, whose constants, scan ports
# and thread count it shares.

GATING_RELEASE ?= 8bb3d44
GATING_OUT     ?= build/gating
GATING_SOURCE  := $(GATING_OUT)/release_$(GATING_RELEASE)
GATING_NAMES   ?= $(wildcard tests/cases/gating/register_names.txt)
GATING_WALL    ?= 3600

# enable of the gated address bank in each RTL copy
GATING_ENABLE_bad   := late
GATING_ENABLE_gated := load

GATING_RELEASE_NETLIST := $(GATING_SOURCE)/synth/$(TOP).v

GATING_RUN = $(PINNED) $(PYTHON) tools/gating.py --design $(DESIGN_JSON) --release $(GATING_SOURCE) --kit $(KIT) \
             --release-netlist $(GATING_RELEASE_NETLIST) --release-hints $(GATING_SOURCE)/synth/hints \
             $(addprefix --names ,$(GATING_NAMES)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
             $(addprefix --scan-port ,$(EQUIV_SCAN_PORTS)) --threads $(EQUIV_THREADS) --wall $(GATING_WALL) \
             --synthesis $(SYNTH) --checker $(EQUIV)

.PHONY: gating-proof gating-proof-bad gating-proof-gated

# =============================================================================
# Release sources
# =============================================================================
# Taken from the commit at build time and never committed as a copy.
$(GATING_SOURCE)/design.json:
	rm -rf $(GATING_SOURCE)
	mkdir -p $(GATING_SOURCE)
	git archive $(GATING_RELEASE) rtl design.json | tar -x -C $(GATING_SOURCE)

# The release is synthesized by today's script, since its netlist only links
# its RTL to the gated netlist.
$(GATING_RELEASE_NETLIST): $(GATING_SOURCE)/design.json $(SDC_ALL) tools/synth.tcl $(KIT_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	files=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<); \
	$(PINNED) $(SYNTH_RUN) $(@D) $(KIT) $(SDC_FUNC) $(THREADS) $$(printf "$(GATING_SOURCE)/%s " $$files) \
	  > $(GATING_SOURCE)/synth.log 2>&1 || { tail -30 $(GATING_SOURCE)/synth.log; exit 1; }

# =============================================================================
# Synthesized netlist against the release
# =============================================================================
gating-proof: $(NETLIST) $(GATING_RELEASE_NETLIST) $(GATING_NAMES) $(KIT_STAMP)
	$(GATING_RUN) --netlist $(NETLIST) --out $(GATING_OUT)/run

# =============================================================================
# Self-test on RTL copies
# =============================================================================
# Each copy puts u_index_table.bank_addr_q behind a new gate and goes through
# the same synthesis. In the bad copy the gate opens a cycle late, and only
# exit 1 with a reported difference passes. The gated copy keeps the bank's
# load enable and has to pass like the RTL.
$(GATING_OUT)/%/synth/$(TOP).v: $(RTL_FILES) tests/cases/gating/gate_address_bank.py $(SDC_ALL) tools/synth.tcl $(KIT_STAMP)
	rm -rf $(GATING_OUT)/$*/rtl $(GATING_OUT)/$*/synth
	mkdir -p $(GATING_OUT)/$*/rtl
	cp $(RTL_FILES) $(GATING_OUT)/$*/rtl/
	$(PYTHON) tests/cases/gating/gate_address_bank.py --enable $(GATING_ENABLE_$*) . $(GATING_OUT)/$*
	$(PINNED) $(SYNTH_RUN) $(GATING_OUT)/$*/synth $(KIT) $(SDC_FUNC) $(THREADS) $(addprefix $(GATING_OUT)/$*/,$(RTL_FILES)) \
	  > $(GATING_OUT)/$*/synth.log 2>&1 || { tail -30 $(GATING_OUT)/$*/synth.log; exit 1; }

gating-proof-bad: $(GATING_OUT)/bad/synth/$(TOP).v $(GATING_RELEASE_NETLIST) $(GATING_NAMES) $(KIT_STAMP)
	$(GATING_RUN) --netlist $< --out $(GATING_OUT)/bad/run --expect different

gating-proof-gated: $(GATING_OUT)/gated/synth/$(TOP).v $(GATING_RELEASE_NETLIST) $(GATING_NAMES) $(KIT_STAMP)
	$(GATING_RUN) --netlist $< --out $(GATING_OUT)/gated/run
