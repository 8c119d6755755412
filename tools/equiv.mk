# -----------------------------------------------------------------------------
# equiv.mk : eqcheck of a netlist against the RTL
# -----------------------------------------------------------------------------
# Included by the Makefile after scripts/checks.mk. EQUIV_NETLIST is a Verilog
# netlist, or a layout DEF from which OpenROAD writes one first.

EQUIV_NETLIST    ?= $(NETLIST)
EQUIV_SYNTH      ?= $(NETLIST)
EQUIV_HINTS      ?= $(FLOW)/synth/hints
EQUIV_OUT        ?= build/equiv
EQUIV_THREADS    ?= 4
EQUIV_WALL       ?= 3600
EQUIV_CONSTANTS  ?= scan_en=0 test_mode=0
EQUIV_SCAN_PORTS ?= scan_out
EQUIV_BAD_CELLS  ?= --prefix u_apb_regs.u_core --from sg13g2_nand2_1 --to sg13g2_nor2_1

EQUIV_VERILOG     = $(if $(filter %.def,$(EQUIV_NETLIST)),$(EQUIV_OUT)/layout/$(TOP).v,$(EQUIV_NETLIST))
# a layout netlist goes through the synthesized one that it came from
EQUIV_THROUGH     = $(if $(filter-out $(EQUIV_SYNTH),$(EQUIV_VERILOG)),$(EQUIV_SYNTH))

# spare cells that a metal-only ECO uses, kept in the layout netlist, and
# its flops named after their register bits
EQUIV_USED       ?=
EQUIV_REGISTERS  ?=
EQUIV_BAD_PIN    ?=
# a fresh synthesis of the RTL, with EQUIV_HINTS its hints, to go through
EQUIV_FRESH      ?=

EQUIV_RUN = $(PYTHON) tools/equiv.py --design $(DESIGN_JSON) --kit $(KIT) --hints $(EQUIV_HINTS) \
            $(addprefix --constant ,$(EQUIV_CONSTANTS)) $(addprefix --scan-port ,$(EQUIV_SCAN_PORTS)) \
            --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) --synthesis $(SYNTH) --checker $(EQUIV) \
            $(addprefix --used-cells ,$(EQUIV_USED)) $(addprefix --registers ,$(EQUIV_REGISTERS)) \
            $(addprefix --through ,$(EQUIV_FRESH))

.PHONY: equiv equiv-bad equiv-bad-layout equiv-bad-pin equiv-eco equiv-eco-bad

# =============================================================================
# Netlist against the RTL
# =============================================================================
equiv: $(EQUIV_VERILOG) $(EQUIV_THROUGH) $(EQUIV_FRESH) $(KIT_STAMP)
	$(EQUIV_RUN) --netlist $(EQUIV_VERILOG) $(addprefix --synthesized ,$(EQUIV_THROUGH)) --out $(EQUIV_OUT)/run

ifneq ($(filter %.def,$(EQUIV_NETLIST)),)
$(EQUIV_OUT)/layout/$(TOP).v: $(EQUIV_NETLIST) scripts/def_to_verilog.tcl
	mkdir -p $(@D)
	KIT_DIR=$(KIT) DEF=$(EQUIV_NETLIST) NETLIST=$@ $(OPENROAD) -exit scripts/def_to_verilog.tcl > $(@D)/def_to_verilog.log 2>&1 \
	  || { tail -20 $(@D)/def_to_verilog.log; exit 1; }
endif

# =============================================================================
# Self-test on a changed gate
# =============================================================================
# One gate of the netlist is swapped for another with the same pins. Only
# exit 1 with a reported difference passes: no answer or a run past the
# budget fails these targets too. The layout case needs EQUIV_NETLIST set to
# a layout, and fails in the second job, after the first has passed.
equiv-bad: $(NETLIST) $(KIT_STAMP)
	mkdir -p $(EQUIV_OUT)/bad
	$(PYTHON) tests/cases/equiv/change_gate.py $(EQUIV_BAD_CELLS) $(NETLIST) $(EQUIV_OUT)/bad/$(TOP)_changed.v
	$(EQUIV_RUN) --netlist $(EQUIV_OUT)/bad/$(TOP)_changed.v --out $(EQUIV_OUT)/bad_run --expect different

equiv-bad-layout: $(EQUIV_VERILOG) $(EQUIV_THROUGH) $(KIT_STAMP)
	@test -n "$(EQUIV_THROUGH)" || { echo "equiv-bad-layout: EQUIV_NETLIST names no layout"; exit 1; }
	mkdir -p $(EQUIV_OUT)/bad
	$(PYTHON) tests/cases/equiv/change_gate.py $(EQUIV_BAD_CELLS) $(EQUIV_VERILOG) $(EQUIV_OUT)/bad/$(TOP)_layout_changed.v
	$(EQUIV_RUN) --netlist $(EQUIV_OUT)/bad/$(TOP)_layout_changed.v --synthesized $(EQUIV_THROUGH) \
	  --out $(EQUIV_OUT)/bad_layout_run --expect different

# One pin of the layout netlist moved to another net; the second job alone.
equiv-bad-pin: $(EQUIV_VERILOG) $(EQUIV_THROUGH) $(KIT_STAMP)
	@test -n "$(EQUIV_THROUGH)" || { echo "equiv-bad-pin: EQUIV_NETLIST names no layout"; exit 1; }
	@test -n "$(EQUIV_BAD_PIN)" || { echo "equiv-bad-pin: EQUIV_BAD_PIN names no pin"; exit 1; }
	mkdir -p $(EQUIV_OUT)/bad
	$(PYTHON) tests/cases/equiv/move_pin.py $(EQUIV_BAD_PIN) $(EQUIV_VERILOG) $(EQUIV_OUT)/bad/$(TOP)_layout_moved.v
	$(EQUIV_RUN) --netlist $(EQUIV_OUT)/bad/$(TOP)_layout_moved.v --synthesized $(EQUIV_THROUGH) --layout-only \
	  --out $(EQUIV_OUT)/bad_pin_run --expect different

# =============================================================================
# Metal-only ECO
# =============================================================================
# The patched RTL against release 2.1's synthesized netlist with the ECO's
# edits (scripts/checks.mk, eco-netlist), then that netlist against the ECO's
# layout, from which only the spare cells still as in release 2.1 are taken
# off. ECO_DESIGN is the design file of the patched RTL, ECO_LAYOUT the ECO's
# final DEF or netlist. The first step goes through a fresh synthesis of the
# patched RTL with its own hints: the patched RTL against that netlist, then
# that netlist against the edited one register by register. The used spare
# flops carry their register names into every job. The bad case moves the
# pin that ECO_BAD_PIN names, and must fail the layout's job.
ECO_DESIGN      ?= $(ECO_DIR)/design.json
ECO_LAYOUT      ?= $(ECO_DIR)/6_final.def
ECO_SYNTH_DIR   ?= $(ECO_DIR)/synth
ECO_FRESH       ?= $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
# The release's RTL files go down too: with the patched ones the release's
# synthesized netlist, which the edited netlist starts from, would be made
# anew from the patched RTL.
ECO_EQUIV        = DESIGN_JSON=$(ECO_DESIGN) RTL_FILES="$(RTL_FILES)" EQUIV_NETLIST=$(ECO_LAYOUT) \
                   EQUIV_SYNTH=$(ECO_EDITED) EQUIV_USED=$(ECO_CELLS) EQUIV_REGISTERS=$(ECO_REGISTERS) \
                   EQUIV_OUT=$(EQUIV_OUT)/eco

$(ECO_FRESH): $(ECO_DESIGN) $(SDC_ALL) tools/synth.tcl $(KIT_STAMP)
	@test -n "$(ECO_RTL_FILES)" || { echo "no RTL files: $(ECO_DESIGN) is missing or lists none"; exit 1; }
	mkdir -p $(@D)
	rm -rf $(@D)/stages $(@D)/hints
	$(SYNTH_RUN) $(@D) $(KIT) $(SDC_FUNC) $(EQUIV_THREADS) $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

equiv-eco: $(ECO_EDITED) $(ECO_FRESH)
	$(MAKE) equiv $(ECO_EQUIV) EQUIV_FRESH=$(ECO_FRESH) EQUIV_HINTS=$(ECO_SYNTH_DIR)/hints

equiv-eco-bad: $(ECO_EDITED)
	$(MAKE) equiv-bad-pin $(ECO_EQUIV) EQUIV_BAD_PIN="$(ECO_BAD_PIN)"
