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
CTS         := $(FLOW)/4_cts
GROUTED     := $(FLOW)/5_1_global_route
ROUTED      := $(FLOW)/5_2_route
ECO         := $(FLOW)/5_3_eco
FINAL       := $(FLOW)/6_final
REPORTS     := $(FLOW)/reports

# PNR_OPTIONS may name a Tcl file of the layout tool's own settings, which
# tools/tools.mk keeps; every stage sources it after the constraints.
PNR_OPTIONS ?=
STAGE_ENV    = SETTINGS=$(SETTINGS) KIT_DIR=$(KIT) FLOW_DIR=$(FLOW) SDC=$(SDC_FUNC) PNR_OPTIONS=$(PNR_OPTIONS)
# wall time of each stage, in seconds, beside its log
TIMED        = /usr/bin/time -f "%e" -o $(LOGS)/$(basename $(notdir $@)).time

include tests/cases/Makefile.inc
include model/murphi/model.mk
include scripts/checks.mk
include tools/equiv.mk
include tools/gating.mk
include tests/unit/unit.mk
include tests/entry/entry.mk
include tests/mutants/mutants.mk
include scripts/views.mk
include flow/eco2.mk
include tests/eco/eco2_tests.mk
include tests/frames/frames.mk

.PHONY: all kit synth floorplan macros pins scan pdn place cts global-route route flow times checks \
        check-release check-release-bad check-sram-inputs check-sram-inputs-bad check-floorplan check-floorplan-bad picture routed-picture early test clean-flow \
        eco final signoff design-grades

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
	/usr/bin/time -f "%e" -o $(LOGS)/1_synth.time $(PINNED) $(SYNTH_RUN) $(FLOW)/synth $(KIT) $(SDC_FUNC) $(THREADS) $(RTL_FILES) > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	$(PYTHON) scripts/check_release_shapes.py --kit $(KIT) $@
	$(PYTHON) scripts/cell_table.py $(addprefix --lef ,$(filter-out %tech.lef,$(KIT_LEFS))) $@ $(FLOW)/synth/cells_by_unit.txt

# =============================================================================
# Layout stages
# =============================================================================
# Each stage starts from the previous stage's database and saves its own, so
# a change reruns the flow from the stage that it touches.
flow: global-route
floorplan: $(FLOW)/2_1_floorplan.odb
macros: $(FLOW)/2_2_macros.odb
pins: $(FLOW)/2_3_pins.odb
scan: $(FLOW)/2_4_scan.odb
pdn: $(FLOW)/2_5_pdn.odb
place: $(PLACED).odb
cts: $(CTS).odb
global-route: $(GROUTED).odb
route: $(ROUTED).odb
eco: $(ECO).odb
final: $(FINAL).gds

$(FLOW)/floorplan.json: flow/floorplan.py flow/flow_settings.py $(SETTINGS) $(NETLIST)
	$(PYTHON) flow/floorplan.py --settings $(SETTINGS) --netlist $(NETLIST) \
	  $(addprefix --lef ,$(filter-out %tech.lef,$(KIT_LEFS))) --json $@ --tcl $(FLOW)/floorplan_geometry.tcl

$(FLOW)/2_1_floorplan.odb: flow/floorplan.tcl flow/load.tcl $(PNR_OPTIONS) $(FLOW)/floorplan.json
	$(STAGE_ENV) START=$(NETLIST) $(TIMED) $(PINNED) $(PNR_RUN) flow/floorplan.tcl > $(LOGS)/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(LOGS)/2_1_floorplan.log; exit 1; }

$(FLOW)/macro_placement.tcl: flow/place_macros.py $(FLOW)/2_1_floorplan.odb
	$(PINNED) $(OPENROAD) -python -exit flow/place_macros.py $(SETTINGS) $(FLOW)/floorplan.json $@ $(FLOW)/macros.json \
	  $(KIT_LEFS) $(FLOW)/2_1_floorplan.def > $(LOGS)/2_2_place_macros.log 2>&1 \
	  || { tail -20 $(LOGS)/2_2_place_macros.log; exit 1; }
	grep "^place_macros" $(LOGS)/2_2_place_macros.log

$(FLOW)/2_2_macros.odb: flow/macros.tcl $(FLOW)/macro_placement.tcl
	$(STAGE_ENV) START=$(FLOW)/2_1_floorplan.odb $(TIMED) $(PINNED) $(PNR_RUN) flow/macros.tcl > $(LOGS)/2_2_macros.log 2>&1 \
	  || { tail -20 $(LOGS)/2_2_macros.log; exit 1; }

$(FLOW)/pin_placement.tcl: flow/place_pins.py flow/pins_release_1_2.txt $(SETTINGS) $(FLOW)/2_2_macros.odb
	$(PYTHON) flow/place_pins.py --settings $(SETTINGS) --floorplan $(FLOW)/floorplan.json \
	  --macros $(FLOW)/macros.json --tcl $@

$(FLOW)/2_3_pins.odb: flow/pins.tcl $(FLOW)/pin_placement.tcl
	$(STAGE_ENV) START=$(FLOW)/2_2_macros.odb $(TIMED) $(PINNED) $(PNR_RUN) flow/pins.tcl > $(LOGS)/2_3_pins.log 2>&1 \
	  || { tail -20 $(LOGS)/2_3_pins.log; exit 1; }

$(FLOW)/2_4_scan.odb: flow/scan_swap.tcl $(FLOW)/2_3_pins.odb
	$(STAGE_ENV) START=$(FLOW)/2_3_pins.odb $(TIMED) $(PINNED) $(PNR_RUN) flow/scan_swap.tcl > $(LOGS)/2_4_scan.log 2>&1 \
	  || { tail -20 $(LOGS)/2_4_scan.log; exit 1; }
	grep "^scan_swap" $(LOGS)/2_4_scan.log

$(FLOW)/2_5_pdn.odb: flow/pdn.tcl $(FLOW)/2_4_scan.odb
	$(STAGE_ENV) START=$(FLOW)/2_4_scan.odb $(TIMED) $(PINNED) $(PNR_RUN) flow/pdn.tcl > $(LOGS)/2_5_pdn.log 2>&1 \
	  || { tail -20 $(LOGS)/2_5_pdn.log; exit 1; }
	! grep -E "WARNING PDN|ERROR" $(LOGS)/2_5_pdn.log

$(FLOW)/3_1_global_place.odb: flow/global_place.tcl flow/regions.tcl flow/groups.tcl $(FLOW)/2_5_pdn.odb
	$(STAGE_ENV) START=$(FLOW)/2_5_pdn.odb $(TIMED) $(PINNED) $(PNR_RUN) flow/global_place.tcl > $(LOGS)/3_1_global_place.log 2>&1 \
	  || { tail -20 $(LOGS)/3_1_global_place.log; exit 1; }
	grep "^regions" $(LOGS)/3_1_global_place.log

# Spare groups follow the placed logic, and their flops must exist before
# the stitch puts them on chains.
$(FLOW)/spare_places.tcl: flow/place_spares.py flow/flow_settings.py $(SETTINGS) $(FLOW)/3_1_global_place.odb
	$(PINNED) $(OPENROAD) -python -exit flow/place_spares.py $(SETTINGS) $(FLOW)/floorplan.json $@ \
	  $(KIT_LEFS) $(FLOW)/3_1_global_place.def > $(LOGS)/3_1_place_spares.log 2>&1 \
	  || { tail -20 $(LOGS)/3_1_place_spares.log; exit 1; }
	grep "^place_spares" $(LOGS)/3_1_place_spares.log

$(FLOW)/3_1_spares.odb: flow/spares.tcl flow/ties.tcl $(FLOW)/spare_places.tcl
	$(STAGE_ENV) START=$(FLOW)/3_1_global_place.odb $(TIMED) $(PINNED) $(PNR_RUN) flow/spares.tcl > $(LOGS)/3_1_spares.log 2>&1 \
	  || { tail -20 $(LOGS)/3_1_spares.log; exit 1; }
	grep "^spares" $(LOGS)/3_1_spares.log

$(FLOW)/3_2_scan_stitch.odb: flow/scan_stitch.tcl $(FLOW)/3_1_spares.odb
	$(STAGE_ENV) START=$(FLOW)/3_1_spares.odb $(TIMED) $(PINNED) $(PNR_RUN) flow/scan_stitch.tcl > $(LOGS)/3_2_scan_stitch.log 2>&1 \
	  || { tail -20 $(LOGS)/3_2_scan_stitch.log; exit 1; }
	grep "^scan_stitch" $(LOGS)/3_2_scan_stitch.log

$(FLOW)/3_2_trees.odb: flow/trees.tcl flow/join_groups.tcl flow/spares_join.tcl $(FLOW)/3_2_scan_stitch.odb
	$(STAGE_ENV) START=$(FLOW)/3_2_scan_stitch.odb $(TIMED) $(PINNED) $(PNR_RUN) flow/trees.tcl > $(LOGS)/3_2_trees.log 2>&1 \
	  || { tail -20 $(LOGS)/3_2_trees.log; exit 1; }
	grep "^trees" $(LOGS)/3_2_trees.log

$(PLACED).odb: flow/detail_place.tcl flow/ties.tcl flow/join_groups.tcl flow/spares_join.tcl flow/report_timing.tcl $(FLOW)/3_2_trees.odb
	$(STAGE_ENV) START=$(FLOW)/3_2_trees.odb $(TIMED) $(PINNED) $(PNR_RUN) flow/detail_place.tcl > $(LOGS)/3_3_detail_place.log 2>&1 \
	  || { tail -20 $(LOGS)/3_3_detail_place.log; exit 1; }
	grep -A4 "^timing" $(LOGS)/3_3_detail_place.log
	$(PYTHON) flow/path_report.py --reports $(REPORTS) --stage placed --out $(REPORTS)/placed_paths.txt \
	  --title "Late paths at placement: slow corner, ideal clocks, placement estimates" > /dev/null

$(CTS).odb: flow/cts.tcl flow/join_groups.tcl flow/report_timing.tcl $(PLACED).odb
	$(STAGE_ENV) START=$(PLACED).odb CORNERS="slow fast" $(TIMED) $(PINNED) $(PNR_RUN) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 \
	  || { tail -20 $(LOGS)/4_cts.log; exit 1; }
	grep -A6 "^timing" $(LOGS)/4_cts.log
	$(PYTHON) flow/path_report.py --reports $(REPORTS) --stage cts --out $(REPORTS)/cts_paths.txt \
	  --title "Late paths after the clock tree: slow corner, propagated clocks, placement estimates" > /dev/null

$(GROUTED).odb: flow/global_route.tcl flow/report_timing.tcl $(CTS).odb
	$(STAGE_ENV) START=$(CTS).odb CORNERS="slow fast" $(TIMED) $(PINNED) $(PNR_RUN) flow/global_route.tcl > $(LOGS)/5_1_global_route.log 2>&1 \
	  || { tail -20 $(LOGS)/5_1_global_route.log; exit 1; }
	grep -A6 "^timing" $(LOGS)/5_1_global_route.log
	grep "^overflow" $(LOGS)/5_1_global_route.log
	$(PYTHON) flow/path_report.py --reports $(REPORTS) --stage routed --out $(REPORTS)/global_route_paths.txt \
	  --title "Late paths at global route: slow corner, propagated clocks, global-route estimates" > /dev/null

# Detailed routing takes tens of minutes at this size: it is a target of its
# own, outside 'flow'.
$(ROUTED).odb: flow/detail_route.tcl flow/routed_repair.tcl flow/report_timing.tcl $(GROUTED).odb
	$(STAGE_ENV) START=$(GROUTED).odb CORNERS="slow fast" $(TIMED) $(PINNED) $(PNR_RUN) flow/detail_route.tcl > $(LOGS)/5_2_route.log 2>&1 \
	  || { tail -20 $(LOGS)/5_2_route.log; exit 1; }
	grep "^route:" $(LOGS)/5_2_route.log
	grep -A6 "^timing" $(LOGS)/5_2_route.log
	$(PYTHON) flow/path_report.py --reports $(REPORTS) --stage route --out $(REPORTS)/route_paths.txt \
	  --title "Late paths at detailed route: slow corner, propagated clocks, extracted" > /dev/null

# The last repair runs as a stage of its own on the routed database.
$(ECO).odb: flow/eco.tcl flow/ties.tcl flow/routed_repair.tcl flow/report_timing.tcl $(ROUTED).odb
	$(STAGE_ENV) START=$(ROUTED).odb CORNERS="slow fast" $(TIMED) $(PINNED) $(PNR_RUN) flow/eco.tcl > $(LOGS)/5_3_eco.log 2>&1 \
	  || { tail -20 $(LOGS)/5_3_eco.log; exit 1; }
	grep "^eco:" $(LOGS)/5_3_eco.log
	grep -A6 "^timing" $(LOGS)/5_3_eco.log

# The final stage starts from the repaired database; the GDS takes every
# cell's and memory's drawn layout from the kit.
$(FINAL).odb: flow/final.tcl flow/routed_repair.tcl flow/report_timing.tcl $(ECO).odb
	$(STAGE_ENV) START=$(ECO).odb CORNERS="slow fast" $(TIMED) $(PINNED) $(PNR_RUN) flow/final.tcl > $(LOGS)/6_final.log 2>&1 \
	  || { tail -20 $(LOGS)/6_final.log; exit 1; }
	grep -A6 "^timing" $(LOGS)/6_final.log
	$(PYTHON) flow/path_report.py --reports $(REPORTS) --stage final --out $(REPORTS)/final_paths.txt \
	  --title "Late paths at the final stage: slow corner, propagated clocks, extracted" > /dev/null

$(FINAL).gds: scripts/stream_gds.py scripts/check_names.py $(FINAL).odb
	$(PYTHON) scripts/check_names.py $(FINAL).def
	$(PINNED) $(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(FINAL).def --top $(TOP) --map $(KIT)/platform/sg13g2.map \
	  $(addprefix --lef ,$(KIT_LEFS)) --gds $(KIT)/gds/sg13g2_stdcell.gds \
	  $(addprefix --gds $(KIT)/gds/,$(addsuffix .gds,$(shell cat $(KIT_STAMP) 2>/dev/null))) \
	  --out $@ > $(LOGS)/6_stream.log 2>&1 || { grep -v "^Warning: No mapping" $(LOGS)/6_stream.log | tail -20; exit 1; }
	grep "^stream:" $(LOGS)/6_stream.log

routed-picture: $(FLOW)/$(TOP)_routed.png

$(FLOW)/$(TOP)_routed.png: scripts/picture.tcl $(FINAL).odb
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) DEF=$(FINAL).def PNG=$@ ROUTED=1 \
	  $(PINNED) $(OPENROAD) -gui -exit scripts/picture.tcl > $(LOGS)/picture_routed.log 2>&1 || { tail -20 $(LOGS)/picture_routed.log; exit 1; }
	test -s $@

times:
	@for file in $(LOGS)/*.time; do printf "%-24s %8s s\n" "$$(basename $$file .time)" "$$(tail -1 $$file)"; done

# =============================================================================
# Checks
# =============================================================================
checks: check-release check-sram-inputs check-floorplan picture

check-release: $(NETLIST)
	$(PYTHON) scripts/check_release_shapes.py --kit $(KIT) $(NETLIST)

# The committed bad case instantiates a withdrawn 1,024-word shape: the check must refuse it.
check-release-bad: $(KIT_STAMP)
	mkdir -p $(LOGS)
	! $(PYTHON) scripts/check_release_shapes.py --kit $(KIT) tests/cases/flow/release_shape_withdrawn.v \
	  | tee $(LOGS)/check_release_bad.log
	grep -q "RM_IHPSG13_1P_1024x64_c2_bm_bist, which the release does not hold" $(LOGS)/check_release_bad.log

# Every SRAM address, enable and data input must come from a register, a
# tie, or an inverter after a register.
check-sram-inputs: $(NETLIST)
	$(PYTHON) scripts/sram_inputs.py $(NETLIST)

check-sram-inputs-bad:
	mkdir -p $(LOGS)
	! $(PYTHON) scripts/sram_inputs.py tests/cases/flow/sram_input_from_logic.v | tee $(LOGS)/check_sram_inputs_bad.log
	grep -q "from logic: u_macro A_ADDR\[0\] <- u_gate" $(LOGS)/check_sram_inputs_bad.log

check-floorplan: $(PLACED).odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(SETTINGS) $(FLOW)/floorplan.json $(FLOW)/macros.json \
	  $(KIT_LEFS) $(PLACED).def 2>&1 | tee $(LOGS)/check_floorplan.log | grep -v "^\[INFO ODB\|^OpenROAD\|^Features"
	grep -q "^floorplan check: PASS" $(LOGS)/check_floorplan.log

# A copy of the placed DEF with a macro turned 90 degrees, a cell in the notch,
# a pin on a notch edge, a chain that ends on a flop without reset, no spare
# groups in the region decoder_1, a spare group without its mux2, one with
# its clock gate's enable open and one whose inverter is rewired, checked
# with a list of used cells that leaves that inverter out and holds a line
# without tabs: the check must fail on each.
check-floorplan-bad: $(PLACED).odb
	$(PYTHON) scripts/spoil_floorplan.py $(FLOW)/floorplan.json $(PLACED).def $(FLOW)/spoiled.def
	printf 'spare_004\tspare_004_nand2_0\tsg13g2_nand2_1\tcut\nspare_005 spare_005_buf sg13g2_buf_4 repeater\n' \
	  > $(FLOW)/spoiled_used.tsv
	! $(OPENROAD) -python -exit scripts/check_floorplan.py $(SETTINGS) $(FLOW)/floorplan.json $(FLOW)/macros.json \
	  $(KIT_LEFS) $(FLOW)/spoiled.def --used $(FLOW)/spoiled_used.tsv 2>&1 | tee $(LOGS)/check_floorplan_bad.log | grep "FAIL"
	grep -q "has orientation R270" $(LOGS)/check_floorplan_bad.log
	grep -q "in the notch" $(LOGS)/check_floorplan_bad.log
	grep -q "on a notch edge" $(LOGS)/check_floorplan_bad.log
	grep -q "ends on .*, a flop without reset" $(LOGS)/check_floorplan_bad.log
	grep -q "spare groups, the free rows call for .* are missing" $(LOGS)/check_floorplan_bad.log
	grep -q "of logic cells lie within 150 um of a spare group, under" $(LOGS)/check_floorplan_bad.log
	grep -q "spare group .*: lacks its mux2" $(LOGS)/check_floorplan_bad.log
	grep -q "spare group .*: clock gate enable GATE is not on its flop.s output" $(LOGS)/check_floorplan_bad.log
	grep -q "spare group .*: inv_0 is in use (A on spare_[0-9]*_tie_[0-9]*_net), but the list of used cells leaves it out" \
	  $(LOGS)/check_floorplan_bad.log
	grep -q "spoiled_used.tsv:2: not '<group>.t<instance>.t<master>.t<role>'" $(LOGS)/check_floorplan_bad.log
	grep -q "spare group 4: nand2_0 is listed as used, but its pins are as in release 2.1" $(LOGS)/check_floorplan_bad.log

picture: $(FLOW)/$(TOP)_placed.png $(FLOW)/$(TOP)_congestion.png

$(FLOW)/$(TOP)_placed.png: scripts/picture.tcl $(PLACED).odb
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) DEF=$(PLACED).def PNG=$@ \
	  $(PINNED) $(OPENROAD) -gui -exit scripts/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	test -s $@

# global-route overflow drawn over the layout
$(FLOW)/$(TOP)_congestion.png: scripts/picture.tcl $(GROUTED).odb
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) DEF=$(GROUTED).def PNG=$@ MARKERS=$(REPORTS)/congestion.rpt \
	  $(PINNED) $(OPENROAD) -gui -exit scripts/picture.tcl > $(LOGS)/picture_congestion.log 2>&1 \
	  || { tail -20 $(LOGS)/picture_congestion.log; exit 1; }
	test -s $@

# =============================================================================
# Sign-off entry points
# =============================================================================
test: cases unit-test entry-proof design-grades eco2-test $(ECO2_DESIGNS)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
	signoff run signoff/$(TOP)_144.toml --only lock,design,bench --out build/signoff_ci_144
	signoff run signoff/$(TOP)_eco2_144.toml --only lock,design,bench --out build/signoff_ci_eco2_144

# The design file of the 144 MHz grade differs from the 128 MHz one in the
# core_clk period alone.
design-grades:
	@$(PYTHON) -c 'import json, sys; \
	  a = json.load(open("design.json")); b = json.load(open("design_144.json")); \
	  [c.update(period_ns=6.944, target_ns=6.944) for c in a["clocks"] if c["port"] == "core_clk"]; \
	  sys.exit(0 if a == b else "design_144.json differs from design.json beyond the core_clk period")'

early: $(PLACED).odb
	signoff run signoff/$(TOP)_144.toml --early $(PLACED).def --out build/signoff_early_144
	signoff run signoff/$(TOP).toml --early $(PLACED).def --out build/signoff_early

# The whole sign-off of release 2.1's layout at both grades, the project's
# own checks on it and its hand-off views, then the same for ECO 2 on that
# layout (flow/eco2.mk). All run to the end, so that one run gives every
# miss.
SIGNOFF_LOG     ?= build/signoff_$(TOP).log
SIGNOFF_144_LOG ?= build/signoff_$(TOP)_144.log
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS    ?=

signoff: $(FINAL).gds cases
	status=0; \
	signoff run signoff/$(TOP)_144.toml $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_144_LOG) || status=1; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG) || status=1; \
	$(MAKE) -k own-checks check-selftest check-flow SCAN_DEF=$(FINAL).def || status=1; \
	$(MAKE) -k views VIEWS_FROM=$(FINAL) || status=1; \
	$(MAKE) -k eco2-signoff || status=1; \
	tail -1 $(SIGNOFF_144_LOG); \
	tail -1 $(SIGNOFF_LOG); \
	exit $$status

clean-flow:
	rm -rf $(FLOW)
