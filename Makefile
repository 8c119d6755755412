# -----------------------------------------------------------------------------
# Makefile : SACILE-T2P build, layout flow and checks
# -----------------------------------------------------------------------------

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP         := sacile_t2p
KIT         ?= build/kit
FLOW        ?= build/flow
LOGS        := $(FLOW)/logs
THREADS     ?= 8
CPUS        ?= 0-7
PINNED      := taskset -c $(CPUS)
OPENROAD    ?= openroad
PYTHON      ?= python3

DESIGN_JSON ?= design.json
RTL_FILES   ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SDC_FUNC    := constraints/$(TOP)_func.sdc
SDC_SHIFT   := constraints/$(TOP)_shift.sdc
SDC_ALL     := $(SDC_FUNC) $(SDC_SHIFT) constraints/$(TOP)_common.sdc
SETTINGS    ?= flow/settings.tcl

KIT_STAMP   := $(KIT)/shapes.txt
NETLIST     := $(FLOW)/synth/$(TOP).v
KIT_LEFS     = $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(wildcard $(KIT)/lef/RM_*.lef)
PLACED      := $(FLOW)/3_3_detail_place

STAGE_ENV    = SETTINGS=$(SETTINGS) KIT_DIR=$(KIT) FLOW_DIR=$(FLOW) SDC=$(SDC_FUNC)

include tests/cases/Makefile.inc
include model/murphi/model.mk
include scripts/checks.mk

.PHONY: all kit synth floorplan macros pins scan pdn place flow checks \
        check-release check-release-bad check-floorplan check-floorplan-bad picture early test clean-flow

all: flow checks

# =============================================================================
# Technology set-up
# =============================================================================
kit: $(KIT_STAMP)

$(KIT_STAMP): scripts/setup_kit.py
	$(PYTHON) scripts/setup_kit.py --out $(KIT)

# =============================================================================
# Synthesis
# =============================================================================
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC_ALL) tools/synth.tcl $(KIT_STAMP)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) is missing or lists none"; exit 1; }
	mkdir -p $(FLOW)/synth $(LOGS)
	rm -rf $(FLOW)/synth/stages $(FLOW)/synth/hints
	$(PINNED) $(SYNTH_RUN) $(FLOW)/synth $(KIT) $(SDC_FUNC) $(THREADS) $(RTL_FILES) > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	$(PYTHON) scripts/check_release_shapes.py --kit $(KIT) $@
	$(PYTHON) scripts/cell_table.py $(addprefix --lef ,$(filter-out %tech.lef,$(KIT_LEFS))) $@ $(FLOW)/synth/cells_by_unit.txt

# =============================================================================
# Layout stages
# =============================================================================
# Each stage starts from the previous stage's database and saves its own, so
# a change reruns the flow from the stage that it touches.
flow: place
floorplan: $(FLOW)/2_1_floorplan.odb
macros: $(FLOW)/2_2_macros.odb
pins: $(FLOW)/2_3_pins.odb
scan: $(FLOW)/2_4_scan.odb
pdn: $(FLOW)/2_5_pdn.odb
place: $(PLACED).odb

$(FLOW)/floorplan.json: flow/floorplan.py flow/flow_settings.py $(SETTINGS) $(NETLIST)
	$(PYTHON) flow/floorplan.py --settings $(SETTINGS) --netlist $(NETLIST) \
	  $(addprefix --lef ,$(filter-out %tech.lef,$(KIT_LEFS))) --json $@ --tcl $(FLOW)/floorplan_geometry.tcl

$(FLOW)/2_1_floorplan.odb: flow/floorplan.tcl flow/load.tcl $(FLOW)/floorplan.json
	$(STAGE_ENV) START=$(NETLIST) $(PNR_RUN) flow/floorplan.tcl > $(LOGS)/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(LOGS)/2_1_floorplan.log; exit 1; }

$(FLOW)/macro_placement.tcl: flow/place_macros.py $(FLOW)/2_1_floorplan.odb
	$(OPENROAD) -python -exit flow/place_macros.py $(SETTINGS) $(FLOW)/floorplan.json $@ $(FLOW)/macros.json \
	  $(KIT_LEFS) $(FLOW)/2_1_floorplan.def > $(LOGS)/2_2_place_macros.log 2>&1 \
	  || { tail -20 $(LOGS)/2_2_place_macros.log; exit 1; }
	grep "^place_macros" $(LOGS)/2_2_place_macros.log

$(FLOW)/2_2_macros.odb: flow/macros.tcl $(FLOW)/macro_placement.tcl
	$(STAGE_ENV) START=$(FLOW)/2_1_floorplan.odb $(PNR_RUN) flow/macros.tcl > $(LOGS)/2_2_macros.log 2>&1 \
	  || { tail -20 $(LOGS)/2_2_macros.log; exit 1; }

$(FLOW)/pin_placement.tcl: flow/place_pins.py $(FLOW)/2_2_macros.odb
	$(PYTHON) flow/place_pins.py --settings $(SETTINGS) --floorplan $(FLOW)/floorplan.json \
	  --macros $(FLOW)/macros.json --tcl $@

$(FLOW)/2_3_pins.odb: flow/pins.tcl $(FLOW)/pin_placement.tcl
	$(STAGE_ENV) START=$(FLOW)/2_2_macros.odb $(PNR_RUN) flow/pins.tcl > $(LOGS)/2_3_pins.log 2>&1 \
	  || { tail -20 $(LOGS)/2_3_pins.log; exit 1; }

$(FLOW)/2_4_scan.odb: flow/scan_swap.tcl $(FLOW)/2_3_pins.odb
	$(STAGE_ENV) START=$(FLOW)/2_3_pins.odb $(PNR_RUN) flow/scan_swap.tcl > $(LOGS)/2_4_scan.log 2>&1 \
	  || { tail -20 $(LOGS)/2_4_scan.log; exit 1; }
	grep "^scan_swap" $(LOGS)/2_4_scan.log

$(FLOW)/2_5_pdn.odb: flow/pdn.tcl $(FLOW)/2_4_scan.odb
	$(STAGE_ENV) START=$(FLOW)/2_4_scan.odb $(PNR_RUN) flow/pdn.tcl > $(LOGS)/2_5_pdn.log 2>&1 \
	  || { tail -20 $(LOGS)/2_5_pdn.log; exit 1; }
	! grep -E "WARNING PDN|ERROR" $(LOGS)/2_5_pdn.log

$(FLOW)/3_1_global_place.odb: flow/global_place.tcl flow/regions.tcl $(FLOW)/2_5_pdn.odb
	$(STAGE_ENV) START=$(FLOW)/2_5_pdn.odb $(PINNED) $(PNR_RUN) flow/global_place.tcl > $(LOGS)/3_1_global_place.log 2>&1 \
	  || { tail -20 $(LOGS)/3_1_global_place.log; exit 1; }
	grep "^regions" $(LOGS)/3_1_global_place.log

$(FLOW)/3_2_scan_stitch.odb: flow/scan_stitch.tcl $(FLOW)/3_1_global_place.odb
	$(STAGE_ENV) START=$(FLOW)/3_1_global_place.odb $(PNR_RUN) flow/scan_stitch.tcl > $(LOGS)/3_2_scan_stitch.log 2>&1 \
	  || { tail -20 $(LOGS)/3_2_scan_stitch.log; exit 1; }
	grep "^scan_stitch" $(LOGS)/3_2_scan_stitch.log

$(PLACED).odb: flow/detail_place.tcl $(FLOW)/3_2_scan_stitch.odb
	$(STAGE_ENV) START=$(FLOW)/3_2_scan_stitch.odb $(PINNED) $(PNR_RUN) flow/detail_place.tcl > $(LOGS)/3_3_detail_place.log 2>&1 \
	  || { tail -20 $(LOGS)/3_3_detail_place.log; exit 1; }
	grep -A4 "^timing" $(LOGS)/3_3_detail_place.log

# =============================================================================
# Checks
# =============================================================================
checks: check-release check-floorplan picture

check-release: $(NETLIST)
	$(PYTHON) scripts/check_release_shapes.py --kit $(KIT) $(NETLIST)

# The committed bad case instantiates a withdrawn 1,024-word shape: the check must refuse it.
check-release-bad: $(KIT_STAMP)
	mkdir -p $(LOGS)
	! $(PYTHON) scripts/check_release_shapes.py --kit $(KIT) tests/cases/flow/release_shape_withdrawn.v \
	  | tee $(LOGS)/check_release_bad.log
	grep -q "RM_IHPSG13_1P_1024x64_c2_bm_bist, which the release does not hold" $(LOGS)/check_release_bad.log

check-floorplan: $(PLACED).odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(SETTINGS) $(FLOW)/floorplan.json $(FLOW)/macros.json \
	  $(KIT_LEFS) $(PLACED).def 2>&1 | tee $(LOGS)/check_floorplan.log | grep -v "^\[INFO ODB\|^OpenROAD\|^Features"
	grep -q "^floorplan check: PASS" $(LOGS)/check_floorplan.log

# A copy of the placed DEF with a macro turned 90 degrees, a cell in the notch
# and a pin on a notch edge: the check must fail on each.
check-floorplan-bad: $(PLACED).odb
	$(PYTHON) scripts/spoil_floorplan.py $(FLOW)/floorplan.json $(PLACED).def $(FLOW)/spoiled.def
	! $(OPENROAD) -python -exit scripts/check_floorplan.py $(SETTINGS) $(FLOW)/floorplan.json $(FLOW)/macros.json \
	  $(KIT_LEFS) $(FLOW)/spoiled.def 2>&1 | tee $(LOGS)/check_floorplan_bad.log | grep "FAIL"
	grep -q "has orientation R270" $(LOGS)/check_floorplan_bad.log
	grep -q "in the notch" $(LOGS)/check_floorplan_bad.log
	grep -q "on a notch edge" $(LOGS)/check_floorplan_bad.log

picture: $(FLOW)/$(TOP)_placed.png

$(FLOW)/$(TOP)_placed.png: scripts/picture.tcl $(PLACED).odb
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) DEF=$(PLACED).def PNG=$@ \
	  $(OPENROAD) -exit scripts/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	test -s $@

# =============================================================================
# Sign-off entry points
# =============================================================================
test:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff_ci

early: $(PLACED).odb
	signoff run signoff/$(TOP).toml --early $(PLACED).def --out build/signoff_early

clean-flow:
	rm -rf $(FLOW)
