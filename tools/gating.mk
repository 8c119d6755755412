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
GATING_SYNTH    = tools/synth.tcl $(SDC_ALL) $(KIT_STAMP)

# enable of the gated address banks in each RTL case
GATING_ENABLE_bad   := late
GATING_ENABLE_gated := load

GATING_RELEASE_NETLIST := $(GATING_SOURCE)/synth/$(TOP).v
GATING_CASE            := $(PYTHON) tests/cases/gating/gate_address_bank.py
GATING_COARSE          := $(PYTHON) tests/cases/gating/coarse_decoder_gate.py
GATING_PLAIN           := $(PYTHON) scripts/gates_without_reset.py

GATING_RUN = $(PINNED) $(PYTHON) tools/gating.py --design $(DESIGN_JSON) --release $(GATING_SOURCE) --kit $(KIT) \
             --release-netlist $(GATING_RELEASE_NETLIST) --release-hints $(GATING_SOURCE)/synth/hints \
             $(addprefix --names ,$(GATING_NAMES)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
             $(addprefix --scan-port ,$(EQUIV_SCAN_PORTS)) --threads $(EQUIV_THREADS) --wall $(GATING_WALL) \
             --synthesis $(SYNTH) --checker $(EQUIV)

# A copy of the RTL, changed by a command and synthesized by the flow's
# script: $(1) the RTL root, $(2) the copy's folder, $(3) the command.
define gating_copy
	rm -rf $(2)
	mkdir -p $(2)/rtl
	cp $(addprefix $(1)/,$(RTL_FILES)) $(2)/rtl/
	$(3)
	$(PINNED) $(SYNTH_RUN) $(2)/synth $(KIT) $(SDC_FUNC) $(THREADS) $(addprefix $(2)/,$(RTL_FILES)) \
	  > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
endef

.PHONY: gating-proof gating-proof-bad gating-proof-gated gating-proof-coarse gating-proof-coarse-open

# =============================================================================
# Release 2.0
# =============================================================================
# The sources are taken from the commit at build time and never committed as
# a copy. Today's script synthesizes them, since their netlist only links
# their RTL to the gated netlist.
$(GATING_SOURCE)/design.json:
	rm -rf $(GATING_SOURCE)
	mkdir -p $(GATING_SOURCE)
	git archive $(GATING_RELEASE) rtl design.json | tar -x -C $(GATING_SOURCE)

$(GATING_RELEASE_NETLIST): $(GATING_SOURCE)/design.json $(GATING_SYNTH)
	rm -rf $(@D)
	mkdir -p $(@D)
	files=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<); \
	$(PINNED) $(SYNTH_RUN) $(@D) $(KIT) $(SDC_FUNC) $(THREADS) $$(printf "$(GATING_SOURCE)/%s " $$files) \
	  > $(GATING_SOURCE)/synth.log 2>&1 || { tail -30 $(GATING_SOURCE)/synth.log; exit 1; }

# =============================================================================
# Synthesized netlist against the release
# =============================================================================
# The gates job takes the RTL with the reset term of the gate wrapper taken
# out, and the reset job proves that term harmless.
$(GATING_OUT)/plain_rtl/synth/$(TOP).v: $(RTL_FILES) scripts/gates_without_reset.py $(GATING_SYNTH)
	$(call gating_copy,.,$(GATING_OUT)/plain_rtl,$(GATING_PLAIN) $(GATING_OUT)/plain_rtl)

gating-proof: $(NETLIST) $(GATING_OUT)/plain_rtl/synth/$(TOP).v $(GATING_RELEASE_NETLIST) $(GATING_NAMES)
	$(GATING_RUN) --plain-netlist $(GATING_OUT)/plain_rtl/synth/$(TOP).v --netlist $(NETLIST) --out $(GATING_OUT)/run

# =============================================================================
# Self-test on RTL cases
# =============================================================================
# Each case gates u_index_table.bank_addr_q bank by bank. In the bad case the
# gate opens a cycle late, and only exit 1 of the gates job with a reported
# difference passes. The gated case keeps the banks' load enable and has to
# pass like the RTL.
$(GATING_OUT)/case_%/synth/$(TOP).v: $(RTL_FILES) tests/cases/gating/gate_address_bank.py $(GATING_SYNTH)
	$(call gating_copy,.,$(GATING_OUT)/case_$*,$(GATING_CASE) --enable $(GATING_ENABLE_$*) . $(GATING_OUT)/case_$*)

$(GATING_OUT)/plain_case_%/synth/$(TOP).v: $(GATING_OUT)/case_%/synth/$(TOP).v scripts/gates_without_reset.py
	$(call gating_copy,$(GATING_OUT)/case_$*,$(GATING_OUT)/plain_case_$*,$(GATING_PLAIN) $(GATING_OUT)/plain_case_$*)

gating-proof-bad: $(GATING_OUT)/case_bad/synth/$(TOP).v $(GATING_OUT)/plain_case_bad/synth/$(TOP).v \
                  $(GATING_RELEASE_NETLIST) $(GATING_NAMES)
	$(GATING_RUN) --plain-netlist $(GATING_OUT)/plain_case_bad/synth/$(TOP).v --netlist $< \
	  --out $(GATING_OUT)/case_bad/run --expect different

gating-proof-gated: $(GATING_OUT)/case_gated/synth/$(TOP).v $(GATING_OUT)/plain_case_gated/synth/$(TOP).v \
                    $(GATING_RELEASE_NETLIST) $(GATING_NAMES)
	$(GATING_RUN) --plain-netlist $(GATING_OUT)/plain_case_gated/synth/$(TOP).v --netlist $< \
	  --out $(GATING_OUT)/case_gated/run

# =============================================================================
# Coarse decoder gate
# =============================================================================
# Each decoder's record store sits behind one more gate. In the coarse case
# it closes once the decoder holds no precinct, while the store can still
# hold up to 48 records of the last layer, and only exit 1 of the gates job
# with a reported difference passes. The open case keeps the same cells with
# the enable tied high and has to pass like the RTL.
$(GATING_OUT)/case_coarse/synth/$(TOP).v: $(RTL_FILES) tests/cases/gating/coarse_decoder_gate.py $(GATING_SYNTH)
	$(call gating_copy,.,$(GATING_OUT)/case_coarse,$(GATING_COARSE) --enable precinct . $(GATING_OUT)/case_coarse)

$(GATING_OUT)/case_coarse_open/synth/$(TOP).v: $(RTL_FILES) tests/cases/gating/coarse_decoder_gate.py $(GATING_SYNTH)
	$(call gating_copy,.,$(GATING_OUT)/case_coarse_open,$(GATING_COARSE) --enable open . $(GATING_OUT)/case_coarse_open)

gating-proof-coarse: $(GATING_OUT)/case_coarse/synth/$(TOP).v $(GATING_OUT)/plain_case_coarse/synth/$(TOP).v \
                     $(GATING_RELEASE_NETLIST) $(GATING_NAMES)
	$(GATING_RUN) --plain-netlist $(GATING_OUT)/plain_case_coarse/synth/$(TOP).v --netlist $< \
	  --out $(GATING_OUT)/case_coarse/run --expect different

gating-proof-coarse-open: $(GATING_OUT)/case_coarse_open/synth/$(TOP).v \
                          $(GATING_OUT)/plain_case_coarse_open/synth/$(TOP).v $(GATING_RELEASE_NETLIST) $(GATING_NAMES)
	$(GATING_RUN) --plain-netlist $(GATING_OUT)/plain_case_coarse_open/synth/$(TOP).v --netlist $< \
	  --out $(GATING_OUT)/case_coarse_open/run
