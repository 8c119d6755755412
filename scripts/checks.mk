# -----------------------------------------------------------------------------
# checks.mk : the project's own checks beside sign-off
# -----------------------------------------------------------------------------
# Included by the Makefile after tools/tools.mk. The simulator is called only
# through SIM_RUN_RTL and SIM_RUN_GATES from tools/tools.mk; each takes the
# testbench top and then '-f FILES'.

CHECKS_OUT      ?= build/checks
CHECK_CASES     ?= tests/cases/checks
CHECK_TIMEOUT   ?= 3600
KLAYOUT_PYTHON  ?= $(PYTHON_EXE)
CORNERS         ?= slow typical fast
# minimum reset lengths of the specification, in ns
RESET_LENGTHS   ?= +core_reset_ns=80 +apb_reset_ns=40 +fabric_reset_ns=80
MODES           ?= func shift

# inputs from the flow; the final stages override these once they exist
SCAN_DEF        ?= $(PLACED).def
STITCH_LOG      ?= $(LOGS)/3_2_scan_stitch.log
FINAL_GDS       ?= $(FLOW)/6_final.gds
FINAL_LAYOUT    ?= $(FLOW)/6_final.def
# each corner reads the final extraction at its own capacitance scale
FINAL_SPEF       = $(FLOW)/6_final_$(1).spef
CLOCK_SPEFS      = $(if $(PARASITICS),,$(foreach corner,$(CORNERS),$(call FINAL_SPEF,$(corner))))
# PARASITICS = placement reads a placed layout with the placement estimate
PARASITICS      ?=

STITCHED        := $(CHECKS_OUT)/$(TOP)_stitched.v
CLOCK_ENV        = KIT_DIR=$(KIT) LAYOUT=$(FINAL_LAYOUT) \
                   PARASITICS=$(if $(PARASITICS),$(PARASITICS),$(call FINAL_SPEF,$(1)))

.PHONY: own-checks check-scan check-xcheck check-xcheck-rtl check-xcheck-netlist check-topmetal2 \
        check-clock-slew check-clock-report check-selftest check-final-shapes check-final-floorplan

own-checks: check-scan check-xcheck check-topmetal2 check-clock-slew check-clock-report check-final-shapes \
            check-final-floorplan check-reset-clear

need-simulator = $(if $(and $(SIM_RUN_RTL),$(SIM_RUN_GATES)),,$(error SIM_RUN_RTL and SIM_RUN_GATES are not set in tools/tools.mk))

# =============================================================================
# Scan shift
# =============================================================================
# The netlist is written from the stitched layout, so that it holds the
# chains as placed and any buffers that repair put into them.
$(STITCHED): $(SCAN_DEF) scripts/def_to_verilog.tcl
	mkdir -p $(CHECKS_OUT)
	KIT_DIR=$(KIT) DEF=$(SCAN_DEF) NETLIST=$@ $(OPENROAD) -exit scripts/def_to_verilog.tcl > $(CHECKS_OUT)/def_to_verilog.log 2>&1 \
	  || { tail -20 $(CHECKS_OUT)/def_to_verilog.log; exit 1; }

check-scan: $(STITCHED)
	$(need-simulator)
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(STITCHED) --kit $(KIT) --tb scripts/scan_shift_tb.sv \
	  --out $(CHECKS_OUT)/scan --sim "$(SIM_RUN_GATES)" --stitch-log $(STITCH_LOG) --timeout $(CHECK_TIMEOUT) \
	  | tee $(CHECKS_OUT)/scan_shift.log

# =============================================================================
# Outputs known after reset
# =============================================================================
check-xcheck: check-xcheck-rtl check-xcheck-netlist

check-xcheck-rtl:
	$(need-simulator)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) is missing or lists none"; exit 1; }
	mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/xcheck.py --kit $(KIT) --tb scripts/xcheck_tb.sv --out $(CHECKS_OUT)/xcheck_rtl \
	  --sim "$(SIM_RUN_RTL)" --timeout $(CHECK_TIMEOUT) --plusargs "$(RESET_LENGTHS)" $(RTL_FILES) | tee $(CHECKS_OUT)/xcheck_rtl.log

check-xcheck-netlist: $(NETLIST) $(STITCHED)
	$(need-simulator)
	$(PYTHON) scripts/xcheck.py --kit $(KIT) --tb scripts/xcheck_tb.sv --out $(CHECKS_OUT)/xcheck_synth \
	  --sim "$(SIM_RUN_GATES)" --timeout $(CHECK_TIMEOUT) --plusargs "$(RESET_LENGTHS)" $(NETLIST) | tee $(CHECKS_OUT)/xcheck_synth.log
	$(PYTHON) scripts/xcheck.py --kit $(KIT) --tb scripts/xcheck_tb.sv --out $(CHECKS_OUT)/xcheck_stitched \
	  --sim "$(SIM_RUN_GATES)" --timeout $(CHECK_TIMEOUT) --plusargs "$(RESET_LENGTHS)" $(STITCHED) | tee $(CHECKS_OUT)/xcheck_stitched.log

# =============================================================================
# Final netlist and outline
# =============================================================================
check-final-shapes:
	mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/check_release_shapes.py --kit $(KIT) $(FLOW)/6_final.v | tee $(CHECKS_OUT)/final_shapes.log

check-final-floorplan:
	mkdir -p $(CHECKS_OUT)
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(SETTINGS) $(FLOW)/floorplan.json $(FLOW)/macros.json \
	  $(KIT_LEFS) $(FINAL_LAYOUT) --final 2>&1 | tee $(CHECKS_OUT)/final_floorplan.log | grep -v "^\[INFO ODB\|^OpenROAD\|^Features"
	grep -q "^floorplan check: PASS" $(CHECKS_OUT)/final_floorplan.log

# =============================================================================
# TopMetal2
# =============================================================================
check-topmetal2:
	mkdir -p $(CHECKS_OUT)
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py --top $(TOP) $(FINAL_GDS) | tee $(CHECKS_OUT)/topmetal2.log

# =============================================================================
# Clock trees
# =============================================================================
# One timing session for each corner and mode, so that no corner's clock
# latency mixes into another's.
CLOCK_SLEW_LOGS   := $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(CHECKS_OUT)/clock_slew_$(corner)_$(mode).log))
CLOCK_REPORT_LOGS := $(foreach corner,$(CORNERS),$(CHECKS_OUT)/clock_report_$(corner).log)

check-clock-slew: $(CLOCK_SLEW_LOGS)
check-clock-report: $(CLOCK_REPORT_LOGS)

$(FLOW)/6_final_%.spef: $(FLOW)/6_final.spef scripts/corner_spef.py
	$(PYTHON) scripts/corner_spef.py $< $* $@

$(CHECKS_OUT)/clock_slew_%.log: FORCE $(CLOCK_SPEFS)
	mkdir -p $(CHECKS_OUT)
	$(call CLOCK_ENV,$(word 1,$(subst _, ,$*))) CORNER=$(word 1,$(subst _, ,$*)) \
	  SDC=constraints/$(TOP)_$(word 2,$(subst _, ,$*)).sdc \
	  timeout --foreground $(CHECK_TIMEOUT) $(OPENROAD) -exit scripts/check_clock_slew.tcl > $@.full 2>&1 \
	  || { grep -v "^\[INFO ODB" $@.full | tail -30; exit 1; }
	sed -n '/^setup:/,$$p' $@.full | tee $@

$(CHECKS_OUT)/clock_report_%.log: FORCE $(CLOCK_SPEFS)
	mkdir -p $(CHECKS_OUT)
	$(call CLOCK_ENV,$*) CORNER=$* SDC=$(SDC_FUNC) \
	  timeout --foreground $(CHECK_TIMEOUT) $(OPENROAD) -exit scripts/clock_report.tcl > $@.full 2>&1 \
	  || { grep -v "^\[INFO ODB" $@.full | tail -40; exit 1; }
	sed -n '/^setup:/,$$p' $@.full | tee $@

# =============================================================================
# Core reset clears
# =============================================================================
# One session for each corner, in the functional mode, on the final layout.
RESET_CLEAR_LOGS := $(foreach corner,$(CORNERS),$(CHECKS_OUT)/reset_clear_$(corner).log)
RESET_CLEAR_BAD  := $(CHECKS_OUT)/reset_clear_bad

.PHONY: check-reset-clear check-reset-clear-bad

check-reset-clear: $(RESET_CLEAR_LOGS)

$(CHECKS_OUT)/reset_clear_%.log: FORCE $(CLOCK_SPEFS)
	mkdir -p $(CHECKS_OUT)
	$(call CLOCK_ENV,$*) CORNER=$* SDC=$(SDC_FUNC) \
	  timeout --foreground $(CHECK_TIMEOUT) $(OPENROAD) -exit scripts/check_reset_clear.tcl > $@.full 2>&1 \
	  || { grep -v "^\[INFO ODB" $@.full | tail -30; exit 1; }
	sed -n '/^setup:/,$$p' $@.full | tee $@

# The AR register's address, ID and lengths are made to load from the grant
# mux whatever core_run is, in a copy of the RTL: the check must refuse its
# synthesis and accept that of the RTL.
check-reset-clear-bad: $(NETLIST)
	rm -rf $(RESET_CLEAR_BAD)
	mkdir -p $(RESET_CLEAR_BAD)
	cp -r rtl $(RESET_CLEAR_BAD)/rtl
	sed -i 's/^        end else if (core_run) begin$$/        end else begin/' $(RESET_CLEAR_BAD)/rtl/t2p_axi_read.sv
	! cmp -s rtl/t2p_axi_read.sv $(RESET_CLEAR_BAD)/rtl/t2p_axi_read.sv
	$(PINNED) $(SYNTH_RUN) $(RESET_CLEAR_BAD)/synth $(KIT) $(SDC_FUNC) $(THREADS) \
	  $(addprefix $(RESET_CLEAR_BAD)/,$(RTL_FILES)) > $(RESET_CLEAR_BAD)/synth.log 2>&1 \
	  || { tail -30 $(RESET_CLEAR_BAD)/synth.log; exit 1; }
	KIT_DIR=$(KIT) CORNER=slow SDC=$(SDC_FUNC) LAYOUT=$(NETLIST) PARASITICS=none \
	  $(OPENROAD) -exit scripts/check_reset_clear.tcl > $(RESET_CLEAR_BAD)/good.log 2>&1 \
	  || { tail -20 $(RESET_CLEAR_BAD)/good.log; exit 1; }
	grep -q "^reset clear check: PASS" $(RESET_CLEAR_BAD)/good.log
	! KIT_DIR=$(KIT) CORNER=slow SDC=$(SDC_FUNC) LAYOUT=$(RESET_CLEAR_BAD)/synth/$(TOP).v PARASITICS=none \
	  $(OPENROAD) -exit scripts/check_reset_clear.tcl > $(RESET_CLEAR_BAD)/bad.log 2>&1
	grep -q "^reset clear check: FAIL: .* registers reached through clear arcs with core_run low" $(RESET_CLEAR_BAD)/bad.log
	grep "^reached with core_run low" $(RESET_CLEAR_BAD)/bad.log | head -5
	@echo "check-reset-clear-bad: the check refused the copy that loads the AR address from the cleared requesters"

FORCE:

# =============================================================================
# Self-test on bad cases
# =============================================================================
# Each check runs once on a small case that it must refuse, and where a case
# can pass, once on one that it must accept.
check-selftest:
	$(need-simulator)
	mkdir -p $(CHECKS_OUT)/selftest
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(CHECK_CASES)/scan_good.v --kit $(KIT) --tb scripts/scan_shift_tb.sv \
	  --out $(CHECKS_OUT)/selftest/scan_good --sim "$(SIM_RUN_GATES)" --timeout 300
	! $(PYTHON) scripts/scan_shift_sim.py --netlist $(CHECK_CASES)/scan_fork.v --kit $(KIT) --tb scripts/scan_shift_tb.sv \
	  --out $(CHECKS_OUT)/selftest/scan_fork --sim "$(SIM_RUN_GATES)" --timeout 300 > $(CHECKS_OUT)/selftest/scan_fork.log
	grep -q "FAIL: chain 4 forks" $(CHECKS_OUT)/selftest/scan_fork.log
	! $(PYTHON) scripts/scan_shift_sim.py --netlist $(CHECK_CASES)/scan_enable.v --kit $(KIT) --tb scripts/scan_shift_tb.sv \
	  --out $(CHECKS_OUT)/selftest/scan_enable --sim "$(SIM_RUN_GATES)" --timeout 300 > $(CHECKS_OUT)/selftest/scan_enable.log
	grep -q "FAIL: chain 7 did not shift" $(CHECKS_OUT)/selftest/scan_enable.log
	! $(PYTHON) scripts/xcheck.py --kit $(KIT) --tb scripts/xcheck_tb.sv --out $(CHECKS_OUT)/selftest/xcheck_unreset \
	  --sim "$(SIM_RUN_RTL)" --timeout 300 $(CHECK_CASES)/xcheck_unreset.sv > $(CHECKS_OUT)/selftest/xcheck_unreset.log
	grep -q "FAIL: desc_valid is unknown after reset" $(CHECKS_OUT)/selftest/xcheck_unreset.log
	$(KLAYOUT_PYTHON) $(CHECK_CASES)/make_topmetal2_cases.py $(CHECKS_OUT)/selftest/topmetal2
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(CHECKS_OUT)/selftest/topmetal2/clean.gds
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py --allow-shapes $(CHECKS_OUT)/selftest/topmetal2/spaced.gds
	! $(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(CHECKS_OUT)/selftest/topmetal2/present.gds \
	  > $(CHECKS_OUT)/selftest/topmetal2_present.log
	grep -q "FAIL: 1 TopMetal2 shapes on 134/25" $(CHECKS_OUT)/selftest/topmetal2_present.log
	! $(KLAYOUT_PYTHON) scripts/check_topmetal2.py --allow-shapes $(CHECKS_OUT)/selftest/topmetal2/close.gds \
	  > $(CHECKS_OUT)/selftest/topmetal2_close.log
	grep -q "FAIL: 1 TM2.bR violations" $(CHECKS_OUT)/selftest/topmetal2_close.log
	KIT_DIR=$(KIT) CORNER=slow SDC=$(CHECK_CASES)/clock_small.sdc LAYOUT=$(CHECK_CASES)/clock_small_good.v \
	  PARASITICS=none $(OPENROAD) -exit scripts/check_clock_slew.tcl > $(CHECKS_OUT)/selftest/clock_slew_good.log 2>&1
	! KIT_DIR=$(KIT) CORNER=slow SDC=$(CHECK_CASES)/clock_small_tight.sdc LAYOUT=$(CHECK_CASES)/clock_small_good.v \
	  PARASITICS=none $(OPENROAD) -exit scripts/check_clock_slew.tcl > $(CHECKS_OUT)/selftest/clock_slew_tight.log 2>&1
	grep -q "over the clock-path limit 0.005 ns" $(CHECKS_OUT)/selftest/clock_slew_tight.log
	KIT_DIR=$(KIT) CORNER=slow SDC=$(CHECK_CASES)/clock_small.sdc LAYOUT=$(CHECK_CASES)/clock_small_good.v \
	  PARASITICS=none MACROS=1 $(OPENROAD) -exit scripts/clock_report.tcl > $(CHECKS_OUT)/selftest/clock_report_good.log 2>&1
	! KIT_DIR=$(KIT) CORNER=slow SDC=$(CHECK_CASES)/clock_small_hold.sdc LAYOUT=$(CHECK_CASES)/clock_small_late_macro.v \
	  PARASITICS=none MACROS=1 $(OPENROAD) -exit scripts/clock_report.tcl > $(CHECKS_OUT)/selftest/clock_report_late.log 2>&1
	grep -q "leads the core_clk register tree by -0.5[0-9]* ns, under its bound" $(CHECKS_OUT)/selftest/clock_report_late.log
	! KIT_DIR=$(KIT) CORNER=slow SDC=$(CHECK_CASES)/clock_small.sdc LAYOUT=$(CHECK_CASES)/missing.def \
	  PARASITICS=none $(OPENROAD) -exit scripts/check_clock_slew.tcl > $(CHECKS_OUT)/selftest/clock_missing.log 2>&1
	grep -q "FAIL: .*missing.def is missing" $(CHECKS_OUT)/selftest/clock_missing.log
	@echo "check-selftest: every check refused its bad case and accepted its good one"

# =============================================================================
# Landing checks on the flow's last stage
# =============================================================================
# FLOW_LAST names the last stage that the flow reached, and FLOW_STAGE its kind
# (placed, cts, grouted, routed). Misses that signoff/pending lists under a
# flow- key are shown as pending; any other fails.
FLOW_LAST       ?= $(FINAL)
FLOW_STAGE      ?= routed
FLOW_DRC        ?= $(FLOW)/reports/5_3_eco_drc.rpt
# the routed layout is timed at the slow and fast corners, each in a session
# of its own on its corner's copy of the final extraction
FLOW_CORNERS    ?= slow fast
FLOW_SPEF       ?= $(if $(filter routed,$(FLOW_STAGE)),$(call FINAL_SPEF,{corner}))
FLOW_SPEFS       = $(if $(FLOW_SPEF),$(foreach corner,$(FLOW_CORNERS),$(subst {corner},$(corner),$(FLOW_SPEF))))

.PHONY: check-flow check-flow-bad

check-flow: $(FLOW_SPEFS)
	mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/check_flow.py --database $(FLOW_LAST).def --stage $(FLOW_STAGE) --kit $(KIT) \
	  --sdc $(SDC_FUNC) --congestion $(FLOW)/reports/congestion.rpt --drc $(FLOW_DRC) $(if $(FLOW_SPEF),--spef '$(FLOW_SPEF)') \
	  --corners '$(FLOW_CORNERS)' --openroad $(OPENROAD) --log $(CHECKS_OUT)/check_flow.log

# The spoiled placed layout of check-floorplan-bad holds a macro turned 90
# degrees: the check must refuse it.
check-flow-bad: $(PLACED).odb
	mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/spoil_floorplan.py $(FLOW)/floorplan.json $(PLACED).def $(FLOW)/spoiled.def
	! $(PYTHON) scripts/check_flow.py --database $(FLOW)/spoiled.def --stage placed --kit $(KIT) \
	  --sdc $(SDC_FUNC) --pending /dev/null --openroad $(OPENROAD) --log $(CHECKS_OUT)/check_flow_bad.log \
	  | tee $(CHECKS_OUT)/check_flow_bad.txt
	grep -q "^FAIL flow-macros" $(CHECKS_OUT)/check_flow_bad.txt

# =============================================================================
# DRC with the kit's extra rules
# =============================================================================
# Sign-off leaves the extra rules out at this size. This run takes them in on
# the final GDS; they run on one core, for an hour or more. DRC_EXTRA_ARGS
# passes the kit's switches, for example to run the extra rules alone with
# "--no_feol --no_beol --no_offgrid --no_angle --no_density", since that
# part alone needs over 10 GB.
KIT_DRC         ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DRC_EXTRA_OUT   ?= $(CHECKS_OUT)/drc_extra
DRC_EXTRA_ARGS  ?=

.PHONY: drc-extra

drc-extra: $(FINAL_GDS)
	rm -rf $(DRC_EXTRA_OUT)
	mkdir -p $(DRC_EXTRA_OUT)
	$(KLAYOUT_PYTHON) $(KIT_DRC) --path=$(abspath $(FINAL_GDS)) --topcell=$(TOP) --run_dir=$(abspath $(DRC_EXTRA_OUT)) \
	  --mp=4 $(DRC_EXTRA_ARGS) > $(DRC_EXTRA_OUT)/drc.log 2>&1 || { tail -20 $(DRC_EXTRA_OUT)/drc.log; exit 1; }
	$(PYTHON) scripts/drc_summary.py $(DRC_EXTRA_OUT) | tee $(DRC_EXTRA_OUT)/summary.txt

# =============================================================================
# Power breakdown
# =============================================================================
# POWER_DIR is the sign-off folder of the 144 MHz grade, whose power table
# and workload activity are broken down; POWER_DIR_128 gives its groups only.
POWER_DIR       ?= build/signoff/$(TOP)_144
POWER_DIR_128   ?= build/signoff/$(TOP)
POWER_OUT       ?= $(CHECKS_OUT)/power
POWER_ARGS       = --flow $(FLOW) $(addprefix --lef ,$(filter-out %tech.lef,$(KIT_LEFS)))
POWER_BAD       := $(POWER_OUT)/bad

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power_breakdown.py --signoff $(POWER_DIR) $(POWER_ARGS) --gates $(POWER_OUT)/gates.tsv \
	  > $(POWER_OUT)/power_breakdown.txt
	$(PYTHON) scripts/power_breakdown.py --signoff $(POWER_DIR_128) --groups-only >> $(POWER_OUT)/power_breakdown.txt
	cat $(POWER_OUT)/power_breakdown.txt

# A power table cut short inside a row, and an activity file that lacks the
# section applying it: the breakdown must refuse each.
power-breakdown-bad:
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/cut/power $(POWER_BAD)/cut/activity $(POWER_BAD)/open/power $(POWER_BAD)/open/activity
	cp $(POWER_DIR)/report.json $(POWER_BAD)/cut/
	cp $(POWER_DIR)/report.json $(POWER_BAD)/open/
	head -n 200000 $(POWER_DIR)/power/instances.tsv > $(POWER_BAD)/cut/power/instances.tsv
	sed -n 200001p $(POWER_DIR)/power/instances.tsv | cut -f1-3 >> $(POWER_BAD)/cut/power/instances.tsv
	cp $(POWER_DIR)/activity/activity.tcl $(POWER_BAD)/cut/activity/
	cp $(POWER_DIR)/power/instances.tsv $(POWER_BAD)/open/power/
	sed '/^foreach/,$$d' $(POWER_DIR)/activity/activity.tcl > $(POWER_BAD)/open/activity/activity.tcl
	! $(PYTHON) scripts/power_breakdown.py --signoff $(POWER_BAD)/cut $(POWER_ARGS) > $(POWER_BAD)/cut.txt
	cat $(POWER_BAD)/cut.txt
	grep -q "FAIL: .*instances.tsv:200001: 3 fields, 6 expected" $(POWER_BAD)/cut.txt
	! $(PYTHON) scripts/power_breakdown.py --signoff $(POWER_BAD)/open $(POWER_ARGS) > $(POWER_BAD)/open.txt
	cat $(POWER_BAD)/open.txt
	grep -q "FAIL: .*the section that applies the activity is missing" $(POWER_BAD)/open.txt
	@echo "power-breakdown-bad: the breakdown refused both bad inputs"

# =============================================================================
# Layer-by-layer comparison of two GDS files
# =============================================================================
# Base layers are every layer but the metals and vias of the kit's stream map;
# a metal-only ECO must leave them as they are. GDS_CHANGED, where given,
# names the layers that must be exactly the changed set.
GDS_OLD         ?= $(FINAL_GDS)
GDS_NEW         ?= $(FINAL_GDS)
GDS_CHANGED     ?=
GDS_THREADS     ?= 2
GDS_COMPARE_OUT ?= $(CHECKS_OUT)/compare_gds
GDS_COMPARE      = $(KLAYOUT_PYTHON) scripts/compare_gds_layers.py --top $(TOP) --threads $(GDS_THREADS) \
                   --map $(KIT)/platform/sg13g2.map --names $(KIT)/platform/sg13g2.lyp
GDS_COMPARE_SMALL = $(subst --top $(TOP) ,,$(GDS_COMPARE))

.PHONY: compare-gds compare-gds-bad

compare-gds: $(KIT_STAMP)
	mkdir -p $(GDS_COMPARE_OUT)
	$(GDS_COMPARE) $(if $(GDS_CHANGED),--changed "$(GDS_CHANGED)") $(GDS_OLD) $(GDS_NEW) | tee $(GDS_COMPARE_OUT)/report.txt

# Small pairs first: a Metal2 wire and a Via1 added in the top cell must pass
# when named, a placement moved by 1 um must fail on Activ and a GatPoly box
# added to a cell on GatPoly, each with the same table as the flat XOR. Then a copy of GDS_OLD with one Activ box added, compared
# with Metal2 named as the changed layer, must fail on both counts.
compare-gds-bad: $(KIT_STAMP)
	mkdir -p $(GDS_COMPARE_OUT)/bad
	$(KLAYOUT_PYTHON) tests/cases/checks/make_gds_cases.py $(GDS_COMPARE_OUT)/bad/small
	$(GDS_COMPARE_SMALL) --changed "Metal2 Via1" $(GDS_COMPARE_OUT)/bad/small/base.gds $(GDS_COMPARE_OUT)/bad/small/wired.gds \
	  > $(GDS_COMPARE_OUT)/bad/small_wired.txt
	grep -q "^changed layers: Metal2 Via1$$" $(GDS_COMPARE_OUT)/bad/small_wired.txt
	! $(GDS_COMPARE_SMALL) $(GDS_COMPARE_OUT)/bad/small/base.gds $(GDS_COMPARE_OUT)/bad/small/moved.gds \
	  > $(GDS_COMPARE_OUT)/bad/small_moved.txt
	grep -q "^FAIL: base layers changed: Activ.drawing$$" $(GDS_COMPARE_OUT)/bad/small_moved.txt
	! $(GDS_COMPARE_SMALL) $(GDS_COMPARE_OUT)/bad/small/base.gds $(GDS_COMPARE_OUT)/bad/small/redrawn.gds \
	  > $(GDS_COMPARE_OUT)/bad/small_redrawn.txt
	grep -q "^FAIL: base layers changed: GatPoly.drawing$$" $(GDS_COMPARE_OUT)/bad/small_redrawn.txt
	for case in wired moved redrawn; do \
	  $(GDS_COMPARE_SMALL) --flat $(GDS_COMPARE_OUT)/bad/small/base.gds $(GDS_COMPARE_OUT)/bad/small/$$case.gds \
	    > $(GDS_COMPARE_OUT)/bad/small_$${case}_flat.txt || true; \
	  diff <(grep -E " (base|wiring) " $(GDS_COMPARE_OUT)/bad/small_$${case}_flat.txt) \
	    <(grep -E " (base|wiring) " $(GDS_COMPARE_OUT)/bad/small_$$case.txt); \
	done
	$(KLAYOUT_PYTHON) tests/cases/checks/add_base_shape.py $(GDS_OLD) $(GDS_COMPARE_OUT)/bad/activ_added.gds $(TOP)
	! $(GDS_COMPARE) --changed Metal2 $(GDS_OLD) $(GDS_COMPARE_OUT)/bad/activ_added.gds \
	  > $(GDS_COMPARE_OUT)/bad/activ_added.txt
	cat $(GDS_COMPARE_OUT)/bad/activ_added.txt
	grep -q "^Activ.drawing .* base *changed " $(GDS_COMPARE_OUT)/bad/activ_added.txt
	grep -q "^FAIL: base layers changed: Activ.drawing$$" $(GDS_COMPARE_OUT)/bad/activ_added.txt
	grep -q "^FAIL: the changed layers are not the expected set Metal2: Activ beyond it, Metal2 unchanged" \
	  $(GDS_COMPARE_OUT)/bad/activ_added.txt
	@echo "compare-gds-bad: the comparison accepted the named wiring change and refused the moved and the" \
	  "redrawn cell, the added Activ shape and the wrong changed set"

# =============================================================================
# ECO edits on the synthesized netlist
# =============================================================================
# The ECO's edits, in layout net names, applied to the synthesized netlist
# that the base layout came from, with the used spare cells added. The
# equivalence of a metal-only ECO goes through this netlist. The used spare
# flops take the names of the RTL register bits that they hold, since the
# checker pairs registers by name.
ECO_DIR         ?= build/eco2
ECO_EDITS       ?= $(ECO_DIR)/eco2_edits.tsv
ECO_CELLS       ?= $(ECO_DIR)/eco2_cells.tsv
ECO_REGISTERS   ?= eco/eco2_registers.tsv
# equivalence's bad case: decoder 2's request cut by decoder 1's mask bit
ECO_BAD_PIN     ?= --instance spare_026_mux2 --pin S --net eco2_mask_1_c
ECO_BASE_LAYOUT ?= $(FLOW)/6_final.v
ECO_BASE_SYNTH  ?= $(NETLIST)
ECO_EDITED      ?= $(ECO_DIR)/$(TOP)_synth_edited.v
ECO_NETLIST_RUN  = $(PYTHON) scripts/eco_netlist.py $(addprefix --lef ,$(filter-out %tech.lef,$(KIT_LEFS)))
ECO_CASES       := tests/cases/eco

.PHONY: eco-netlist eco-netlist-selftest

eco-netlist: $(ECO_EDITED)

$(ECO_EDITED): scripts/eco_netlist.py $(ECO_EDITS) $(ECO_CELLS) $(ECO_REGISTERS) $(ECO_BASE_LAYOUT) $(ECO_BASE_SYNTH) \
               $(KIT_STAMP)
	$(ECO_NETLIST_RUN) --layout $(ECO_BASE_LAYOUT) --synthesized $(ECO_BASE_SYNTH) --edits $(ECO_EDITS) \
	  --cells $(ECO_CELLS) --registers $(ECO_REGISTERS) --out $@ --map $(basename $@)_map.tsv

# The small case buffers one net, inverts another and puts an inverter pair
# on the reset: the edited netlist must follow each to its synthesized
# source, and the used flop takes its register's name. In the repair case a
# pin that the layout feeds through an inverter on an edited inverter's
# output must follow that source. An edit whose old net is wrong, a new net
# driven by a spare cell that the list leaves out, and a register list that
# names no flop must be refused.
eco-netlist-selftest:
	mkdir -p $(CHECKS_OUT)/eco_netlist
	$(PYTHON) scripts/eco_netlist.py --lef $(ECO_CASES)/cells.lef --layout $(ECO_CASES)/layout.v \
	  --synthesized $(ECO_CASES)/synthesized.v --edits $(ECO_CASES)/edits.tsv --cells $(ECO_CASES)/cells.tsv \
	  --out $(CHECKS_OUT)/eco_netlist/edited.v
	grep -q "sg13g2_nand2_1 u_out (.A(y), .B(eco_cut), .Y(z));" $(CHECKS_OUT)/eco_netlist/edited.v
	grep -q "sg13g2_inv_1 eco_inv_0(.A(y), .Y(eco_inv_0_net));" $(CHECKS_OUT)/eco_netlist/edited.v
	grep -q "sg13g2_nand2_1 spare_000_nand2_0(.A(eco_inv_0_net), .B(spare_000_flop_q), .Y(eco_cut));" \
	  $(CHECKS_OUT)/eco_netlist/edited.v
	grep -q "sg13g2_sdfrbpq_1 spare_000_flop(.CLK(spare_000_gated_clock), .D(n1), .Q(spare_000_flop_q)," \
	  $(CHECKS_OUT)/eco_netlist/edited.v
	grep -q ".RESET_B(rst_n), .SCD(1'b0), .SCE(scan_en));" $(CHECKS_OUT)/eco_netlist/edited.v
	grep -q "sg13g2_slgcp_1 spare_000_clock_gate(.CLK(clk), .GATE(en), .GCLK(spare_000_gated_clock), .SCE(scan_en));" \
	  $(CHECKS_OUT)/eco_netlist/edited.v
	! $(PYTHON) scripts/eco_netlist.py --lef $(ECO_CASES)/cells.lef --layout $(ECO_CASES)/layout.v \
	  --synthesized $(ECO_CASES)/synthesized.v --edits $(ECO_CASES)/edits_wrong_net.tsv --cells $(ECO_CASES)/cells.tsv \
	  --out $(CHECKS_OUT)/eco_netlist/wrong_net.v > $(CHECKS_OUT)/eco_netlist/wrong_net.log
	grep -q "FAIL: .*edits_wrong_net.tsv:7: u_out/B is on en in the layout, not y" $(CHECKS_OUT)/eco_netlist/wrong_net.log
	! $(PYTHON) scripts/eco_netlist.py --lef $(ECO_CASES)/cells.lef --layout $(ECO_CASES)/layout.v \
	  --synthesized $(ECO_CASES)/synthesized.v --edits $(ECO_CASES)/edits.tsv --cells $(ECO_CASES)/cells_short.tsv \
	  --out $(CHECKS_OUT)/eco_netlist/short.v > $(CHECKS_OUT)/eco_netlist/short.log
	grep -q "FAIL: new net eco_cut is driven by spare_000_nand2_0, which the list of used cells leaves out" \
	  $(CHECKS_OUT)/eco_netlist/short.log
	$(PYTHON) scripts/eco_netlist.py --lef $(ECO_CASES)/cells.lef --layout $(ECO_CASES)/layout.v \
	  --synthesized $(ECO_CASES)/synthesized.v --edits $(ECO_CASES)/edits.tsv --cells $(ECO_CASES)/cells.tsv \
	  --registers $(ECO_CASES)/registers.tsv --out $(CHECKS_OUT)/eco_netlist/named.v
	grep -q 'sg13g2_sdfrbpq_1 \\u_mask.mask\[0\]$$_DFF_PN0_ (.CLK(spare_000_gated_clock), .D(n1), .Q(\\u_mask.mask\[0\] ),' \
	  $(CHECKS_OUT)/eco_netlist/named.v
	grep -q 'sg13g2_nand2_1 spare_000_nand2_0(.A(eco_inv_0_net), .B(\\u_mask.mask\[0\] ), .Y(eco_cut));' \
	  $(CHECKS_OUT)/eco_netlist/named.v
	! $(PYTHON) scripts/eco_netlist.py --lef $(ECO_CASES)/cells.lef --layout $(ECO_CASES)/layout.v \
	  --synthesized $(ECO_CASES)/synthesized.v --edits $(ECO_CASES)/edits.tsv --cells $(ECO_CASES)/cells.tsv \
	  --registers $(ECO_CASES)/registers_not_flop.tsv --out $(CHECKS_OUT)/eco_netlist/not_flop.v \
	  > $(CHECKS_OUT)/eco_netlist/not_flop.log
	grep -q "FAIL: .*registers_not_flop.tsv:2: spare_000_nand2_0 is no flop" $(CHECKS_OUT)/eco_netlist/not_flop.log
	$(PYTHON) scripts/eco_netlist.py --lef $(ECO_CASES)/cells.lef --layout $(ECO_CASES)/repair_layout.v \
	  --synthesized $(ECO_CASES)/repair_synthesized.v --edits $(ECO_CASES)/repair_edits.tsv \
	  --cells $(ECO_CASES)/repair_cells.tsv --out $(CHECKS_OUT)/eco_netlist/repair.v
	grep -q "sg13g2_nand2_1 u_far (.A(eco_inv_0_net), .B(b), .Y(z));" $(CHECKS_OUT)/eco_netlist/repair.v
	grep -q "sg13g2_inv_1 eco_inv_0(.A(n2), .Y(eco_inv_0_net));" $(CHECKS_OUT)/eco_netlist/repair.v
	@echo "eco-netlist-selftest: the edited netlist follows both small cases, names the flop after its register," \
	  "and the three bad lists were refused"
