# -----------------------------------------------------------------------------
# eco1.mk : functional ECO 1 on the routed release 1.1 layout
# -----------------------------------------------------------------------------
# Included by the Makefile, after the flow's variables, which it reads.

ECO1          ?= build/eco1
ECO1_PATCH    ?= eco/eco1_rtl.patch
ECO1_TB_PATCH ?= eco/eco1_tb.patch
ECO1_START    ?= $(FINAL).odb
ECO1_LOGS     := $(ECO1)/logs
ECO1_DESIGN   := $(ECO1)/design.json
ECO1_BASE     := design.json
ECO1_NETLIST  := $(ECO1)/synth/$(TOP).v
ECO1_ENV       = SETTINGS=$(SETTINGS) KIT_DIR=$(KIT) FLOW_DIR=$(ECO1) SDC=$(SDC_FUNC) PNR_OPTIONS=$(PNR_OPTIONS) \
                 CORNERS="slow fast"
ECO1_TIMED     = /usr/bin/time -f "%e" -o $(ECO1_LOGS)/$(basename $(notdir $@)).time
ECO1_HAS_TB    = $(wildcard $(ECO1_TB_PATCH))

.PHONY: eco1 eco1-rtl eco1-synth eco1-edit eco1-place eco1-route eco1-final eco1-check-bad eco1-equiv

eco1: $(ECO1)/6_final.gds eco1-frozen-check
eco1-rtl: $(ECO1_DESIGN)
eco1-synth: $(ECO1_NETLIST)
eco1-edit: $(ECO1)/7_1_edit.odb
eco1-place: $(ECO1)/7_2_place.odb
eco1-route: $(ECO1)/7_3_route.odb
eco1-final: $(ECO1)/6_final.odb

# =============================================================================
# Patched sources
# =============================================================================
# Each patch is applied without fuzz to a fresh copy, and may touch only the
# folder that it is for.
$(ECO1_DESIGN): $(ECO1_PATCH) $(wildcard $(ECO1_TB_PATCH)) $(ECO1_BASE) $(wildcard rtl/*) $(if $(ECO1_HAS_TB),$(wildcard tb/*)) flow/eco_design.py
	rm -rf $(ECO1)/rtl $(ECO1)/tb
	mkdir -p $(ECO1)
	cp -r rtl $(ECO1)/rtl
	$(PYTHON) flow/eco_design.py apply --patch $(ECO1_PATCH) --folder rtl --root $(ECO1)
	$(if $(ECO1_HAS_TB),cp -r tb $(ECO1)/tb)
	$(if $(ECO1_HAS_TB),$(PYTHON) flow/eco_design.py apply --patch $(ECO1_TB_PATCH) --folder tb --root $(ECO1))
	$(PYTHON) flow/eco_design.py design --design $(ECO1_BASE) --root $(ECO1) $(if $(ECO1_HAS_TB),--bench) --out $@

# =============================================================================
# Synthesis of the patched RTL
# =============================================================================
# Same script, kit, constraints and thread count as release 1.1, so that only
# the patched modules come out different.
$(ECO1_NETLIST): $(ECO1_DESIGN) $(SDC_ALL) tools/synth.tcl $(KIT_STAMP)
	mkdir -p $(ECO1)/synth $(ECO1_LOGS)
	rm -rf $(ECO1)/synth/stages $(ECO1)/synth/hints
	/usr/bin/time -f "%e" -o $(ECO1_LOGS)/1_synth.time $(PINNED) $(SYNTH_RUN) $(ECO1)/synth $(KIT) $(SDC_FUNC) $(THREADS) \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))') > $(ECO1_LOGS)/1_synth.log 2>&1 \
	  || { tail -30 $(ECO1_LOGS)/1_synth.log; exit 1; }
	$(PYTHON) scripts/check_release_shapes.py --kit $(KIT) $@

# =============================================================================
# Changed cones
# =============================================================================
# Sinks whose cones differ between the two synthesized netlists; the start's
# own netlist gives the nets that the copies may use again.
ECO1_START_NETLIST ?= $(FINAL).v

$(ECO1)/eco1_edits.tsv: flow/eco_cones.py $(ECO1_NETLIST) $(NETLIST) $(ECO1_START_NETLIST)
	mkdir -p $(ECO1_LOGS)
	$(PYTHON) flow/eco_cones.py --old $(NETLIST) --new $(ECO1_NETLIST) --layout $(ECO1_START_NETLIST) \
	  --liberty $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(addprefix --lef ,$(wildcard $(KIT)/lef/RM_*.lef)) \
	  --edits $@ --expect $(ECO1)/eco1_expect.tsv --report $(ECO1)/eco1_cones.txt \
	  > $(ECO1_LOGS)/7_0_cones.log 2>&1 || { tail -20 $(ECO1_LOGS)/7_0_cones.log; exit 1; }
	grep "^eco:" $(ECO1_LOGS)/7_0_cones.log

# =============================================================================
# ECO steps on the routed layout
# =============================================================================
# Each step saves its database, so that a change reruns from the step that it
# touches.
$(ECO1)/7_1_edit.odb: flow/eco1_edit.tcl flow/eco1_lib.tcl $(ECO1)/eco1_edits.tsv $(ECO1_START)
	$(ECO1_ENV) START=$(ECO1_START) EDITS=$(ECO1)/eco1_edits.tsv EXPECT=$(ECO1)/eco1_expect.tsv \
	  $(ECO1_TIMED) $(PINNED) $(PNR_RUN) flow/eco1_edit.tcl > $(ECO1_LOGS)/7_1_edit.log 2>&1 \
	  || { grep "^eco:" $(ECO1_LOGS)/7_1_edit.log; tail -5 $(ECO1_LOGS)/7_1_edit.log; exit 1; }
	grep "^eco:" $(ECO1_LOGS)/7_1_edit.log

$(ECO1)/7_2_place.odb: flow/eco1_place.tcl $(ECO1)/7_1_edit.odb
	$(ECO1_ENV) START=$(ECO1)/7_1_edit.odb $(ECO1_TIMED) $(PINNED) $(PNR_RUN) flow/eco1_place.tcl > $(ECO1_LOGS)/7_2_place.log 2>&1 \
	  || { grep "^eco:" $(ECO1_LOGS)/7_2_place.log; tail -5 $(ECO1_LOGS)/7_2_place.log; exit 1; }
	grep "^eco:" $(ECO1_LOGS)/7_2_place.log

$(ECO1)/7_3_route.odb: flow/eco1_route.tcl $(ECO1)/7_2_place.odb
	$(ECO1_ENV) START=$(ECO1)/7_2_place.odb EXPECT=$(ECO1)/eco1_expect.tsv $(ECO1_TIMED) $(PINNED) $(PNR_RUN) flow/eco1_route.tcl \
	  > $(ECO1_LOGS)/7_3_route.log 2>&1 || { grep "^eco:" $(ECO1_LOGS)/7_3_route.log; tail -5 $(ECO1_LOGS)/7_3_route.log; exit 1; }
	grep "^eco:" $(ECO1_LOGS)/7_3_route.log
	grep -A4 "^timing" $(ECO1_LOGS)/7_3_route.log

# =============================================================================
# Final views
# =============================================================================
# The release's final stage and GDS merge, on the ECO's folder.
$(ECO1)/6_final.odb: flow/final.tcl flow/report_timing.tcl $(ECO1)/7_3_route.odb
	$(ECO1_ENV) START=$(ECO1)/7_3_route.odb $(ECO1_TIMED) $(PINNED) $(PNR_RUN) flow/final.tcl > $(ECO1_LOGS)/6_final.log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/6_final.log; exit 1; }
	grep -A4 "^timing" $(ECO1_LOGS)/6_final.log

$(ECO1)/6_final.gds: scripts/stream_gds.py $(ECO1)/6_final.odb
	$(PINNED) $(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(ECO1)/6_final.def --top $(TOP) --map $(KIT)/platform/sg13g2.map \
	  $(addprefix --lef ,$(KIT_LEFS)) --gds $(KIT)/gds/sg13g2_stdcell.gds \
	  $(addprefix --gds $(KIT)/gds/,$(addsuffix .gds,$(shell cat $(KIT_STAMP) 2>/dev/null))) \
	  --out $@ > $(ECO1_LOGS)/6_stream.log 2>&1 || { grep -v "^Warning: No mapping" $(ECO1_LOGS)/6_stream.log | tail -20; exit 1; }
	grep "^stream:" $(ECO1_LOGS)/6_stream.log

# =============================================================================
# Sign-off inputs
# =============================================================================
$(ECO1)/eco1_frozen.toml: flow/eco_design.py $(ECO1)/7_3_route.odb
	$(PYTHON) flow/eco_design.py frozen --cells $(ECO1)/eco1_cells.txt --out $@

# The sign-off configuration includes a committed copy of the list, so that it
# reads without a layout; the stage fails when the copy is not its own list.
ECO1_FROZEN := signoff/sacile_t2p_eco1_frozen.toml

.PHONY: eco1-frozen-check eco1-frozen-list

eco1-frozen-check: $(ECO1)/eco1_frozen.toml
	diff <(grep -v '^#' $(ECO1_FROZEN)) <(grep -v '^#' $<) > $(ECO1_LOGS)/frozen_check.log \
	  || { head -20 $(ECO1_LOGS)/frozen_check.log; echo "eco: $(ECO1_FROZEN) is not the stage's list: make eco1-frozen-list"; exit 1; }
	@echo "eco: $(ECO1_FROZEN) holds the stage's $$(grep -c "^  '" $<) exceptions"

eco1-frozen-list: $(ECO1)/eco1_frozen.toml
	{ echo "# Generated by flow/eco_design.py (make eco1-frozen-list) from the cell list of the ECO 1 stage"; \
	  grep -v '^#' $<; } > $(ECO1_FROZEN)

# =============================================================================
# Equivalence
# =============================================================================
# The ECO layout against the patched RTL, through its synthesized netlist.
eco1-equiv: $(ECO1)/6_final.odb $(ECO1_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(ECO1)/6_final.def EQUIV_SYNTH=$(ECO1_NETLIST) EQUIV_HINTS=$(ECO1)/synth/hints \
	  DESIGN_JSON=$(ECO1_DESIGN) EQUIV_OUT=$(ECO1)/equiv

# =============================================================================
# Bad inputs
# =============================================================================
# A patch whose first context line no longer matches must stop the stage
# before the copy changes, and an edit list that leaves one changed pin on
# its old cone must fail the edit step's own check.
eco1-check-bad: $(ECO1)/eco1_edits.tsv
	rm -rf $(ECO1)/bad
	mkdir -p $(ECO1)/bad
	sed '0,/^ /s/^ \(.*\)$$/ \1 changed/' $(ECO1_PATCH) > $(ECO1)/bad/unmatched.patch
	cp -r rtl $(ECO1)/bad/rtl
	! $(PYTHON) flow/eco_design.py apply --patch $(ECO1)/bad/unmatched.patch --folder rtl --root $(ECO1)/bad \
	  > $(ECO1)/bad/apply.log 2>&1
	grep "^eco: .* does not apply" $(ECO1)/bad/apply.log
	diff -r rtl $(ECO1)/bad/rtl
	awk -F '\t' '$$1 == "sink" && !left { left = 1; next } { print }' $(ECO1)/eco1_edits.tsv > $(ECO1)/bad/eco1_edits.tsv
	! $(ECO1_ENV) FLOW_DIR=$(ECO1)/bad START=$(ECO1_START) EDITS=$(ECO1)/bad/eco1_edits.tsv EXPECT=$(ECO1)/eco1_expect.tsv \
	  $(PINNED) $(PNR_RUN) flow/eco1_edit.tcl > $(ECO1)/bad/7_1_edit.log 2>&1
	grep "^eco: FAIL .* is not on its new cone" $(ECO1)/bad/7_1_edit.log
	test ! -f $(ECO1)/bad/7_1_edit.odb

# =============================================================================
# Own checks on the ECO's layout
# =============================================================================
# The checks of release 1.1 on the ECO's folder. The floorplan files and the
# global-route congestion report come from release 1.1, because the ECO keeps
# its floorplan and routes only the touched nets again, which writes no
# congestion report.
ECO1_CHECKS ?= $(ECO1)/checks
ECO1_CHECK_VARS = FLOW=$(ECO1) CHECKS_OUT=$(ECO1_CHECKS) SCAN_DEF=$(ECO1)/6_final.def \
                  STITCH_LOG=$(LOGS)/3_2_scan_stitch.log DESIGN_JSON=$(ECO1_DESIGN) \
                  FLOW_DRC=$(ECO1)/reports/7_3_route_drc.rpt

.PHONY: eco1-own-checks eco1-check-flow eco1-release-files

eco1-release-files: $(ECO1)/6_final.gds
	mkdir -p $(ECO1)/reports
	cp $(FLOW)/floorplan.json $(FLOW)/macros.json $(ECO1)/
	cp $(FLOW)/reports/congestion.rpt $(ECO1)/reports/congestion.rpt

eco1-own-checks: eco1-release-files
	$(MAKE) --no-print-directory -k own-checks check-flow $(ECO1_CHECK_VARS)

eco1-check-flow: eco1-release-files
	$(MAKE) --no-print-directory check-flow $(ECO1_CHECK_VARS)

# =============================================================================
# Picture
# =============================================================================
.PHONY: eco1-picture

eco1-picture: $(ECO1)/$(TOP)_routed.png

$(ECO1)/$(TOP)_routed.png: scripts/picture.tcl $(ECO1)/6_final.odb
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) DEF=$(ECO1)/6_final.def PNG=$@ ROUTED=1 \
	  $(PINNED) $(OPENROAD) -gui -exit scripts/picture.tcl > $(ECO1_LOGS)/picture_routed.log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/picture_routed.log; exit 1; }
	test -s $@
