# -----------------------------------------------------------------------------
# eco2.mk : metal-only ECO 2, patched RTL and design files
# -----------------------------------------------------------------------------
# Included by the Makefile, after the flow's variables, which it reads.

ECO2         ?= build/eco2
ECO2_PATCH   ?= eco/eco2_rtl.patch
ECO2_STAMP   := $(ECO2)/rtl.stamp
ECO2_DESIGNS := $(ECO2)/design.json $(ECO2)/design_144.json

.PHONY: eco2-rtl eco2-rtl-bad

eco2-rtl: $(ECO2_DESIGNS)

# =============================================================================
# Patched sources
# =============================================================================
# The patch is applied without fuzz to a fresh copy of rtl/ and may touch
# nothing else. The testbench is the locked one, read from tb/.
$(ECO2_STAMP): $(ECO2_PATCH) $(wildcard rtl/*) flow/eco_design.py
	rm -rf $(ECO2)/rtl
	mkdir -p $(ECO2)
	cp -r rtl $(ECO2)/rtl
	$(PYTHON) flow/eco_design.py apply --patch $(ECO2_PATCH) --folder rtl --root $(ECO2)
	touch $@

$(ECO2_DESIGNS): $(ECO2)/%.json: %.json $(ECO2_STAMP) flow/eco_design.py
	$(PYTHON) flow/eco_design.py design --design $< --root $(ECO2) --out $@

# =============================================================================
# Bad input
# =============================================================================
# The patch's last context line is changed, so that every hunk before it
# would apply: the dry run must stop the stage with the copy unchanged.
eco2-rtl-bad:
	rm -rf $(ECO2)/bad
	mkdir -p $(ECO2)/bad
	tac $(ECO2_PATCH) | sed '0,/^ /s/^ \(.*\)$$/ \1 changed/' | tac > $(ECO2)/bad/unmatched.patch
	! cmp -s $(ECO2_PATCH) $(ECO2)/bad/unmatched.patch
	cp -r rtl $(ECO2)/bad/rtl
	! $(PYTHON) flow/eco_design.py apply --patch $(ECO2)/bad/unmatched.patch --folder rtl --root $(ECO2)/bad \
	  > $(ECO2)/bad/apply.log 2>&1
	grep "^eco: .* does not apply" $(ECO2)/bad/apply.log
	diff -r rtl $(ECO2)/bad/rtl

# =============================================================================
# Edits on the release 2.1 layout
# =============================================================================
# The plan names the spare cells; the nets they join are found by query on
# release 2.1's final netlist and places, which make rebuilds exactly.
ECO2_START ?= $(FINAL)
# Layers that no touched net of release 2.1 may use, since its wires are
# drawn again; the sign-off configurations hold the same layers frozen.
ECO2_HELD_LAYERS := TopVia1 TopMetal1 TopVia2 TopMetal2
ECO2_LOGS  := $(ECO2)/logs
ECO2_ENV    = SETTINGS=$(SETTINGS) KIT_DIR=$(KIT) FLOW_DIR=$(ECO2) SDC=$(SDC_FUNC) PNR_OPTIONS=$(PNR_OPTIONS) \
              CORNERS="slow fast"
ECO2_TIMED  = /usr/bin/time -f "%e" -o $(ECO2_LOGS)/$(basename $(notdir $@)).time

.PHONY: eco2 eco2-plan eco2-route eco2-final

eco2: $(ECO2)/6_final.gds
eco2-plan: $(ECO2)/eco2_edits.tsv
eco2-route: $(ECO2)/7_eco2.odb
eco2-final: $(ECO2)/6_final.odb

$(ECO2)/eco2_edits.tsv: flow/eco2_plan.py eco/eco2_plan.tsv $(ECO2_START).v $(ECO2_START).def $(KIT_STAMP)
	mkdir -p $(ECO2_LOGS)
	$(PYTHON) flow/eco2_plan.py --netlist $(ECO2_START).v --def $(ECO2_START).def \
	  --liberty $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --plan eco/eco2_plan.tsv --edits $@ \
	  --cells $(ECO2)/eco2_cells.tsv --nets $(ECO2)/eco2_nets.txt --report $(ECO2)/eco2_plan.txt \
	  --held-layers "$(ECO2_HELD_LAYERS)" \
	  > $(ECO2_LOGS)/7_0_plan.log 2>&1 || { tail -20 $(ECO2_LOGS)/7_0_plan.log; exit 1; }
	grep "^eco2:" $(ECO2_LOGS)/7_0_plan.log

$(ECO2)/7_eco2.odb: flow/eco2.tcl flow/routed_repair.tcl flow/report_timing.tcl $(ECO2)/eco2_edits.tsv $(ECO2_START).odb
	$(ECO2_ENV) START=$(ECO2_START).odb EDITS=$(ECO2)/eco2_edits.tsv NETS=$(ECO2)/eco2_nets.txt \
	  $(ECO2_TIMED) $(PINNED) $(PNR_RUN) flow/eco2.tcl > $(ECO2_LOGS)/7_eco2.log 2>&1 \
	  || { grep "^eco2:" $(ECO2_LOGS)/7_eco2.log; tail -5 $(ECO2_LOGS)/7_eco2.log; exit 1; }
	grep "^eco2:" $(ECO2_LOGS)/7_eco2.log
	grep -A4 "^timing" $(ECO2_LOGS)/7_eco2.log

# =============================================================================
# Final views
# =============================================================================
# The release's final stage and GDS merge, on the ECO's folder.
$(ECO2)/6_final.odb: flow/final.tcl flow/routed_repair.tcl flow/report_timing.tcl $(ECO2)/7_eco2.odb
	$(ECO2_ENV) START=$(ECO2)/7_eco2.odb $(ECO2_TIMED) $(PINNED) $(PNR_RUN) flow/final.tcl > $(ECO2_LOGS)/6_final.log 2>&1 \
	  || { tail -20 $(ECO2_LOGS)/6_final.log; exit 1; }
	grep -A4 "^timing" $(ECO2_LOGS)/6_final.log

$(ECO2)/6_final.gds: scripts/stream_gds.py scripts/check_names.py $(ECO2)/6_final.odb
	$(PYTHON) scripts/check_names.py $(ECO2)/6_final.def
	$(PINNED) $(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(ECO2)/6_final.def --top $(TOP) --map $(KIT)/platform/sg13g2.map \
	  $(addprefix --lef ,$(KIT_LEFS)) --gds $(KIT)/gds/sg13g2_stdcell.gds \
	  $(addprefix --gds $(KIT)/gds/,$(addsuffix .gds,$(shell cat $(KIT_STAMP) 2>/dev/null))) \
	  --out $@ > $(ECO2_LOGS)/6_stream.log 2>&1 || { grep -v "^Warning: No mapping" $(ECO2_LOGS)/6_stream.log | tail -20; exit 1; }
	grep "^stream:" $(ECO2_LOGS)/6_stream.log

# =============================================================================
# Own checks on the ECO's layout
# =============================================================================
# The checks of release 2.1 on the ECO's folder. The floorplan files come
# from release 2.1, whose floorplan the ECO keeps, and the scan chains are
# release 2.1's stitch. The four-state reset check reads the patched RTL, the
# synthesized netlist with the ECO's edits and the ECO's layout netlist.
ECO2_CHECKS     ?= $(ECO2)/checks
ECO2_CHECK_VARS  = FLOW=$(ECO2) CHECKS_OUT=$(ECO2_CHECKS) SCAN_DEF=$(ECO2)/6_final.def \
                   STITCH_LOG=$(LOGS)/3_2_scan_stitch.log DESIGN_JSON=$(ECO2)/design.json \
                   FINAL_LAYOUT=$(ECO2)/6_final.def FINAL_GDS=$(ECO2)/6_final.gds

.PHONY: eco2-release-files eco2-own-checks

eco2-release-files: $(ECO2)/6_final.gds
	cp $(FLOW)/floorplan.json $(FLOW)/macros.json $(ECO2)/

eco2-own-checks: eco2-release-files
	$(MAKE) --no-print-directory -k own-checks $(ECO2_CHECK_VARS)

# =============================================================================
# Views
# =============================================================================
# The ECO's views of both grades, compared with release 2.1's: the abstract
# must not change.
ECO2_VIEWS ?= $(ECO2)/views

.PHONY: eco2-views eco2-views-compare

eco2-views: $(ECO2)/6_final.gds
	$(MAKE) --no-print-directory -k views VIEWS_FROM=$(ECO2)/6_final VIEWS=$(ECO2_VIEWS)

eco2-views-compare:
	$(MAKE) --no-print-directory views-compare VIEWS=$(ECO2_VIEWS) VIEWS_BASE=$(VIEWS)

# =============================================================================
# Path and slew report
# =============================================================================
# The new paths, the paths from prec_ready through the cut and the slew of
# every new net, at each grade and corner, on the final extraction.
ECO2_GRADES  := 144 128
ECO2_REPORTS := $(foreach grade,$(ECO2_GRADES),$(foreach corner,slow typical fast,$(ECO2)/reports/eco2_$(grade)_$(corner).log))

.PHONY: eco2-report

eco2-report: $(ECO2_REPORTS)

$(ECO2)/reports/eco2_%.log: scripts/eco2_report.tcl scripts/sta_setup.tcl $(ECO2)/6_final.odb
	mkdir -p $(ECO2)/reports
	$(PYTHON) scripts/corner_spef.py $(ECO2)/6_final.spef $(word 2,$(subst _, ,$*)) $(ECO2)/6_final_$(word 2,$(subst _, ,$*)).spef
	KIT_DIR=$(KIT) CORNER=$(word 2,$(subst _, ,$*)) LAYOUT=$(ECO2)/6_final.def SDC=$(SDC_FUNC) \
	  PARASITICS=$(ECO2)/6_final_$(word 2,$(subst _, ,$*)).spef CORE_PERIOD=$(GRADE_PERIOD_$(word 1,$(subst _, ,$*))) \
	  $(OPENROAD) -exit scripts/eco2_report.tcl > $@.full 2>&1 || { tail -20 $@.full; exit 1; }
	sed -n '/^eco2 report:/,$$p' $@.full > $@
	grep "^eco2 slew " $@ | awk '$$4 > 0.6 { bad = 1; print "eco2: slew over 0.6 ns on " $$3 } END { exit bad }'

# =============================================================================
# Sign-off of the ECO
# =============================================================================
# Both configurations on the ECO's layout, the own checks, the path report,
# the GDS comparison with release 2.1, and the views of both grades with
# their comparison against release 2.1's. All run to the end.
ECO2_SIGNOFF_144_LOG ?= build/signoff_$(TOP)_eco2_144.log
ECO2_SIGNOFF_LOG     ?= build/signoff_$(TOP)_eco2.log

.PHONY: eco2-signoff

eco2-signoff: $(ECO2)/6_final.gds $(ECO2_DESIGNS) eco2-synth cases
	status=0; \
	signoff run signoff/$(TOP)_eco2_144.toml $(SIGNOFF_ARGS) 2>&1 | tee $(ECO2_SIGNOFF_144_LOG) || status=1; \
	signoff run signoff/$(TOP)_eco2.toml $(SIGNOFF_ARGS) 2>&1 | tee $(ECO2_SIGNOFF_LOG) || status=1; \
	$(MAKE) -k eco2-own-checks eco2-report eco2-compare-gds eco2-test eco2-gate-tests || status=1; \
	$(MAKE) -k eco2-views || status=1; \
	$(MAKE) eco2-views-compare || status=1; \
	tail -1 $(ECO2_SIGNOFF_144_LOG); \
	tail -1 $(ECO2_SIGNOFF_LOG); \
	exit $$status

# The decoder mask's testbench on the synthesized netlist with the ECO's
# edits and on the ECO's layout netlist.
.PHONY: eco2-gate-tests

eco2-gate-tests: $(ECO2)/6_final.v eco2-synth
	$(MAKE) --no-print-directory eco2-gate-test NETLIST=$(ECO2)/synth/$(TOP).v ECO2_GATE_OUT=$(ECO2)/test_synth
	$(MAKE) --no-print-directory eco2-gate-test NETLIST=$(ECO2)/6_final.v ECO2_GATE_OUT=$(ECO2)/test_layout

# =============================================================================
# Synthesized netlist with the ECO's edits, and the GDS comparison
# =============================================================================
# The sign-off configurations read the edited netlist as their synthesized
# netlist. The GDS comparison lists the layers that change against release
# 2.1's GDS and fails on any other.
ECO2_CHANGED_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

.PHONY: eco2-synth eco2-compare-gds

eco2-synth: $(ECO2)/6_final.gds
	$(MAKE) --no-print-directory eco-netlist ECO_DIR=$(ECO2)

eco2-compare-gds: $(ECO2)/6_final.gds
	$(MAKE) --no-print-directory compare-gds GDS_OLD=$(FINAL_GDS) GDS_NEW=$(ECO2)/6_final.gds \
	  GDS_CHANGED="$(ECO2_CHANGED_LAYERS)" GDS_COMPARE_OUT=$(ECO2)/checks/compare_gds

# =============================================================================
# Landing check of the ECO's route
# =============================================================================
# The flow's landing check on the ECO's routed database. The congestion
# report is release 2.1's, since the ECO routes only the touched nets again
# and writes none.
.PHONY: eco2-check-flow

eco2-check-flow: $(ECO2)/7_eco2.odb
	mkdir -p $(ECO2)/reports
	cp $(FLOW)/reports/congestion.rpt $(ECO2)/reports/congestion.rpt
	$(MAKE) --no-print-directory check-flow FLOW=$(ECO2) FLOW_LAST=$(ECO2)/7_eco2 CHECKS_OUT=$(ECO2_CHECKS) \
	  FLOW_DRC=$(ECO2)/reports/eco2_route_drc.rpt FLOW_SPEF='$(ECO2)/7_eco2_{corner}.spef'

# =============================================================================
# Pictures
# =============================================================================
# The ECO's nets and used groups on the whole die, and a close view of the
# groups at the register file.
.PHONY: eco2-picture

eco2-picture: $(ECO2)/pictures/eco2_die.png $(ECO2)/pictures/eco2_register_file.png

$(ECO2)/pictures/eco2_die.png: scripts/eco2_picture.tcl $(ECO2)/6_final.odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) DEF=$(ECO2)/6_final.def PNG=$@ \
	  $(OPENROAD) -gui -exit scripts/eco2_picture.tcl > $(@D)/eco2_die.log 2>&1 || { tail -20 $(@D)/eco2_die.log; exit 1; }

$(ECO2)/pictures/eco2_register_file.png: scripts/eco2_picture.tcl $(ECO2)/6_final.odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) DEF=$(ECO2)/6_final.def PNG=$@ AREA="150 1180 880 1620" \
	  $(OPENROAD) -gui -exit scripts/eco2_picture.tcl > $(@D)/eco2_register_file.log 2>&1 \
	  || { tail -20 $(@D)/eco2_register_file.log; exit 1; }
