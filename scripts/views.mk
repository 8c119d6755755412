# -----------------------------------------------------------------------------
# views.mk : hand-off views of the final layout and their checks
# -----------------------------------------------------------------------------

# stem of the final database (.odb, .def, .v, .spef, .gds)
VIEWS_FROM        ?= $(FINAL)
VIEWS             ?= build/views
VIEWS_WORK        := $(VIEWS)/work
# The models are written one corner a session, fast first.
VIEW_CORNERS      := fast typ slow
LIBERTY_TOLERANCE ?= 0.02

# One layout serves both speed grades. The functional SDC is written for
# each grade, with its core_clk period. The timing model is written from the
# first grade's and checked against the block at both.
VIEW_GRADES       := 144 128
GRADE_PERIOD_144  := 6.944
GRADE_PERIOD_128  := 7.8125
VIEW_RESETS       := core_rst_n m_axi_aresetn presetn

# Corner names, the session's corner and the capacitance scale that sign-off
# applies to the nominal extraction.
CORNER_NAME_slow  := slow_1p08V_125C
CORNER_NAME_typ   := typ_1p20V_25C
CORNER_NAME_fast  := fast_1p32V_m40C
CORNER_STA_slow   := slow
CORNER_STA_typ    := typical
CORNER_STA_fast   := fast
CORNER_SCALE_slow := 1.12
CORNER_SCALE_typ  := 1.0
CORNER_SCALE_fast := 0.88

VIEW_GDS     := $(VIEWS)/gds/$(TOP).gds
VIEW_NETLIST := $(VIEWS)/netlist/$(TOP).v
VIEW_PG      := $(VIEWS)/netlist/$(TOP).pg.v
VIEW_LEF     := $(VIEWS)/lef/$(TOP).lef
VIEW_PINS    := $(VIEWS)/pins/$(TOP)_pins.txt
VIEW_RAW     := $(VIEWS_WORK)/abstract/raw.lef
VIEW_OUTLINE := $(VIEWS_WORK)/abstract/outline.tsv
VIEW_WRAPPER := $(VIEWS_WORK)/$(TOP)_top.v
view_spef      = $(VIEWS)/spef/$(TOP)_$(CORNER_NAME_$(1)).spef
view_shift_sdc = $(VIEWS)/sdc/$(TOP)_shift_$(CORNER_NAME_$(1)).sdc
view_func_sdc  = $(VIEWS)/sdc/$(TOP)_func_$(1)_$(CORNER_NAME_$(2)).sdc
view_lib       = $(VIEWS)/lib/$(TOP)_$(CORNER_NAME_$(1)).lib
MODEL_GRADE   := $(firstword $(VIEW_GRADES))

VIEW_FILES := $(VIEW_GDS) $(VIEW_NETLIST) $(VIEW_PG) $(VIEW_LEF) $(VIEW_PINS) \
              $(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(corner)) $(call view_shift_sdc,$(corner)) \
                $(call view_lib,$(corner)) $(foreach grade,$(VIEW_GRADES),$(call view_func_sdc,$(grade),$(corner))))
VIEW_CHECKS := $(VIEWS)/checks/lef.log \
               $(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/checks/liberty_$(grade)_$(corner).log))

.PHONY: views views-files views-check views-check-bad views-abstract views-compare views-compare-bad

views: views-files views-check

views-files: $(VIEW_FILES)

views-check: $(VIEW_CHECKS)

views-abstract: $(VIEW_LEF) $(VIEW_PINS)

# =============================================================================
# GDS and netlists
# =============================================================================
$(VIEW_GDS): $(VIEWS_FROM).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEW_NETLIST): $(VIEWS_FROM).v
	mkdir -p $(@D)
	cp $< $@

# =============================================================================
# Abstract and pin order
# =============================================================================
# One session gives the raw abstract, the outline, the pin shapes and the
# netlist with supply connections.
$(VIEW_RAW) $(VIEW_OUTLINE) $(VIEWS_WORK)/abstract/pins.tsv $(VIEW_PG) &: scripts/views/abstract.tcl $(VIEWS_FROM).odb
	mkdir -p $(VIEWS_WORK)/abstract $(dir $(VIEW_PG))
	LAYOUT=$(VIEWS_FROM).odb WORK=$(VIEWS_WORK)/abstract NETLIST=$(VIEW_PG) \
	  $(PINNED) $(PNR_RUN) scripts/views/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	grep "^abstract:" $(VIEWS_WORK)/abstract.log

$(VIEW_LEF): scripts/views/abstract_lef.py $(VIEW_RAW) $(VIEW_OUTLINE)
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/views/abstract_lef.py --raw $(VIEW_RAW) --outline $(VIEW_OUTLINE) \
	  --tech-lef $(KIT)/lef/sg13g2_tech.lef --out $@

$(VIEW_PINS): scripts/views/pin_order.py $(VIEWS_WORK)/abstract/pins.tsv $(VIEW_OUTLINE)
	mkdir -p $(@D)
	$(PYTHON) scripts/views/pin_order.py --pins $(VIEWS_WORK)/abstract/pins.tsv --outline $(VIEW_OUTLINE) \
	  --source $(notdir $(VIEWS_FROM)).odb --out $@

# =============================================================================
# Parasitics and shift constraints by corner
# =============================================================================
# $(1) is the corner. The shift SDC does not depend on the grade.
define corner_views
$(call view_spef,$(1)): scripts/views/scale_spef.py $(VIEWS_FROM).spef
	mkdir -p $$(@D)
	$(PYTHON) scripts/views/scale_spef.py --scale $(CORNER_SCALE_$(1)) $(VIEWS_FROM).spef $$@

# mean clock arrivals, from the committed SDC
$(VIEWS_WORK)/arrivals_shift_$(1).tsv: scripts/views/port_timing.tcl scripts/views/port_table.tcl $(SDC_SHIFT) $(SDC_ALL) \
    $(call view_spef,$(1))
	mkdir -p $(VIEWS_WORK)
	KIT_DIR=$(KIT) CORNER=$(CORNER_STA_$(1)) SDC=$(SDC_SHIFT) LAYOUT=$(VIEWS_FROM).odb \
	  PARASITICS=$(call view_spef,$(1)) TABLE=$$@ \
	  $(PINNED) $(PNR_RUN) scripts/views/port_timing.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

$(call view_shift_sdc,$(1)): scripts/views/standalone_sdc.py $(VIEWS_WORK)/arrivals_shift_$(1).tsv
	mkdir -p $$(@D)
	$(PYTHON) scripts/views/standalone_sdc.py --sdc $(SDC_SHIFT) --arrivals $(VIEWS_WORK)/arrivals_shift_$(1).tsv \
	  --corner $(CORNER_NAME_$(1)) --out $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))

# =============================================================================
# Timing models by corner
# =============================================================================
# $(1) is the corner. The model of each corner waits for the one before it,
# so that exactly one corner is loaded in each session and they run in
# order.
define model_views
$(call view_lib,$(1)): scripts/views/timing_model.tcl scripts/views/reset_arcs.py $(call view_func_sdc,$(MODEL_GRADE),$(1)) \
    $(call view_spef,$(1)) $(VIEW_OUTLINE)
	mkdir -p $$(@D)
	KIT_DIR=$(KIT) CORNER=$(CORNER_STA_$(1)) SDC=$(call view_func_sdc,$(MODEL_GRADE),$(1)) LAYOUT=$(VIEWS_FROM).odb \
	  PARASITICS=$(call view_spef,$(1)) MODEL=$$@ LIBRARY=$(TOP)_$(CORNER_NAME_$(1)) OUTLINE=$(VIEW_OUTLINE) \
	  MODEL_SDC=$(VIEWS_WORK)/model_$(1).sdc RESET_PORTS="$(VIEW_RESETS)" RESETS=$(VIEWS_WORK)/resets_$(1).tsv \
	  $(PINNED) $(PNR_RUN) scripts/views/timing_model.tcl > $(VIEWS_WORK)/model_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/model_$(1).log; exit 1; }
	grep "^timing_model:" $(VIEWS_WORK)/model_$(1).log
	$(PYTHON) scripts/views/reset_arcs.py --liberty $$@ --bounds $(VIEWS_WORK)/resets_$(1).tsv
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_views,$(corner))))

$(call view_lib,typ): | $(call view_lib,fast)
$(call view_lib,slow): | $(call view_lib,typ)

# =============================================================================
# Functional constraints and Liberty checks by grade and corner
# =============================================================================
# $(1) is the grade, $(2) the corner.
define grade_views
$(VIEWS_WORK)/arrivals_func_$(1)_$(2).tsv: scripts/views/port_timing.tcl scripts/views/port_table.tcl $(SDC_FUNC) $(SDC_ALL) \
    $(call view_spef,$(2))
	mkdir -p $(VIEWS_WORK)
	KIT_DIR=$(KIT) CORNER=$(CORNER_STA_$(2)) SDC=$(SDC_FUNC) CORE_PERIOD=$(GRADE_PERIOD_$(1)) LAYOUT=$(VIEWS_FROM).odb \
	  PARASITICS=$(call view_spef,$(2)) TABLE=$$@ \
	  $(PINNED) $(PNR_RUN) scripts/views/port_timing.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

$(call view_func_sdc,$(1),$(2)): scripts/views/standalone_sdc.py $(VIEWS_WORK)/arrivals_func_$(1)_$(2).tsv
	mkdir -p $$(@D)
	$(PYTHON) scripts/views/standalone_sdc.py --sdc $(SDC_FUNC) --arrivals $(VIEWS_WORK)/arrivals_func_$(1)_$(2).tsv \
	  --corner $(CORNER_NAME_$(2)) --grade "$(1) MHz" --env CORE_PERIOD=$(GRADE_PERIOD_$(1)) --out $$@

# full timing of the block with the stand-alone SDC, the model's reference
$(VIEWS_WORK)/block_$(1)_$(2).tsv: scripts/views/port_timing.tcl scripts/views/port_table.tcl $(call view_func_sdc,$(1),$(2))
	KIT_DIR=$(KIT) CORNER=$(CORNER_STA_$(2)) SDC=$(call view_func_sdc,$(1),$(2)) LAYOUT=$(VIEWS_FROM).odb \
	  PARASITICS=$(call view_spef,$(2)) TABLE=$$@ \
	  $(PINNED) $(PNR_RUN) scripts/views/port_timing.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

$(VIEWS_WORK)/model_$(1)_$(2).tsv: scripts/views/model_timing.tcl scripts/views/port_table.tcl $(call view_lib,$(2)) \
    $(call view_func_sdc,$(1),$(2)) $(VIEW_WRAPPER)
	KIT_DIR=$(KIT) CORNER=$(CORNER_STA_$(2)) MODEL=$(call view_lib,$(2)) WRAPPER=$(VIEW_WRAPPER) \
	  SDC=$(call view_func_sdc,$(1),$(2)) TABLE=$$@ \
	  $(PINNED) $(PNR_RUN) scripts/views/model_timing.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

$(VIEWS)/checks/liberty_$(1)_$(2).log: scripts/views/compare_ports.py $(VIEWS_WORK)/block_$(1)_$(2).tsv \
    $(VIEWS_WORK)/model_$(1)_$(2).tsv
	mkdir -p $$(@D)
	$(PYTHON) scripts/views/compare_ports.py --block $(VIEWS_WORK)/block_$(1)_$(2).tsv \
	  --model $(VIEWS_WORK)/model_$(1)_$(2).tsv --tolerance $(LIBERTY_TOLERANCE) \
	  --corner "$(CORNER_NAME_$(2)), $(1) MHz" > $$@.full || { cat $$@.full; exit 1; }
	mv $$@.full $$@
	cat $$@
endef
$(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call grade_views,$(grade),$(corner)))))

$(VIEW_WRAPPER): scripts/views/model_wrapper.py $(VIEWS_FROM).v
	mkdir -p $(@D)
	$(PYTHON) scripts/views/model_wrapper.py --netlist $(VIEWS_FROM).v --out $@

# =============================================================================
# Checks
# =============================================================================
$(VIEWS)/checks/lef.log: scripts/views/check_lef.py $(VIEW_LEF) $(VIEWS_FROM).def
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/views/check_lef.py --lef $(VIEW_LEF) --def $(VIEWS_FROM).def > $@.full || { cat $@.full; exit 1; }
	mv $@.full $@
	cat $@

# =============================================================================
# Checks on bad copies
# =============================================================================
# Each check must refuse a spoiled copy of the views: a pin on the notch's
# edge, an obstruction touching it, a pin on TopMetal2, a statement it does
# not read, a missing file, and a model with 0.1 ns more setup at desc_ready.
VIEWS_BAD   := $(VIEWS)/bad
BAD_GRADE   := $(firstword $(VIEW_GRADES))

views-check-bad: $(VIEW_LEF) $(call view_lib,slow) $(VIEWS_WORK)/block_$(BAD_GRADE)_slow.tsv $(VIEW_WRAPPER)
	mkdir -p $(VIEWS_BAD)
	$(PYTHON) tests/cases/views/spoil_views.py --lef $(VIEW_LEF) --liberty $(call view_lib,slow) --out $(VIEWS_BAD)
	! $(KLAYOUT_PYTHON) scripts/views/check_lef.py --lef $(VIEWS_BAD)/pin_on_notch.lef --def $(VIEWS_FROM).def \
	  > $(VIEWS_BAD)/pin_on_notch.log
	grep -q "pin apb_irq on Metal4 in the notch or on its edges" $(VIEWS_BAD)/pin_on_notch.log
	grep -q "pin apb_irq is on the notch west edge, not the north" $(VIEWS_BAD)/pin_on_notch.log
	! $(KLAYOUT_PYTHON) scripts/views/check_lef.py --lef $(VIEWS_BAD)/obs_on_notch.lef --def $(VIEWS_FROM).def \
	  > $(VIEWS_BAD)/obs_on_notch.log
	grep -q "obstruction on Metal3 in the notch or on its edges" $(VIEWS_BAD)/obs_on_notch.log
	! $(KLAYOUT_PYTHON) scripts/views/check_lef.py --lef $(VIEWS_BAD)/pin_layer.lef --def $(VIEWS_FROM).def \
	  > $(VIEWS_BAD)/pin_layer.log
	grep -q "pin desc_valid on TopMetal2, outside Metal1 to TopMetal1" $(VIEWS_BAD)/pin_layer.log
	! $(KLAYOUT_PYTHON) scripts/views/check_lef.py --lef $(VIEWS_BAD)/unread.lef --def $(VIEWS_FROM).def \
	  > $(VIEWS_BAD)/unread.log
	grep -q "cannot read 'PROPERTY keepout 1 ;'" $(VIEWS_BAD)/unread.log
	! $(KLAYOUT_PYTHON) scripts/views/check_lef.py --lef $(VIEWS_BAD)/missing.lef --def $(VIEWS_FROM).def \
	  > $(VIEWS_BAD)/missing_lef.log
	grep -q "missing.lef is missing" $(VIEWS_BAD)/missing_lef.log
	KIT_DIR=$(KIT) CORNER=slow MODEL=$(VIEWS_BAD)/setup_later.lib WRAPPER=$(VIEW_WRAPPER) \
	  SDC=$(call view_func_sdc,$(BAD_GRADE),slow) TABLE=$(VIEWS_BAD)/model_setup_later.tsv \
	  $(PINNED) $(PNR_RUN) scripts/views/model_timing.tcl > $(VIEWS_BAD)/model_setup_later.tsv.log 2>&1
	! $(PYTHON) scripts/views/compare_ports.py --block $(VIEWS_WORK)/block_$(BAD_GRADE)_slow.tsv --model $(VIEWS_BAD)/model_setup_later.tsv \
	  --tolerance $(LIBERTY_TOLERANCE) --corner $(CORNER_NAME_slow) > $(VIEWS_BAD)/setup_later.log
	grep -q "FAIL: desc_ready setup: model" $(VIEWS_BAD)/setup_later.log
	sed '5s/\t/ /g' $(VIEWS_BAD)/model_setup_later.tsv > $(VIEWS_BAD)/unread.tsv
	! $(PYTHON) scripts/views/compare_ports.py --block $(VIEWS_WORK)/block_$(BAD_GRADE)_slow.tsv --model $(VIEWS_BAD)/unread.tsv \
	  --tolerance $(LIBERTY_TOLERANCE) --corner $(CORNER_NAME_slow) > $(VIEWS_BAD)/unread_table.log
	grep -q "cannot read" $(VIEWS_BAD)/unread_table.log
	! $(PYTHON) scripts/views/compare_ports.py --block $(VIEWS_WORK)/block_$(BAD_GRADE)_slow.tsv --model $(VIEWS_BAD)/missing.tsv \
	  --tolerance $(LIBERTY_TOLERANCE) --corner $(CORNER_NAME_slow) > $(VIEWS_BAD)/missing_table.log
	grep -q "missing.tsv is missing" $(VIEWS_BAD)/missing_table.log
	@echo "views-check-bad: each view check refused its bad copy"

# =============================================================================
# Abstract against a base release
# =============================================================================
# VIEWS_BASE names the views folder of the base release. A change of the
# outline, of a pin or supply strap or of the pin order fails the comparison,
# while antenna figures and obstructions are only listed. The views of VIEWS
# are read as they stand, so that this target never builds a finished
# release again.
VIEWS_BASE        ?=
VIEWS_COMPARE_LOG ?= $(VIEWS)/checks/compare.log

views-compare: scripts/views/compare_abstract.py
	@test -n "$(VIEWS_BASE)" || { echo "FAIL: VIEWS_BASE names no views folder"; exit 1; }
	mkdir -p $(dir $(VIEWS_COMPARE_LOG))
	$(PYTHON) scripts/views/compare_abstract.py --lef $(VIEW_LEF) --pins $(VIEW_PINS) \
	  --base-lef $(VIEWS_BASE)/lef/$(TOP).lef --base-pins $(VIEWS_BASE)/pins/$(TOP)_pins.txt \
	  > $(VIEWS_COMPARE_LOG) || { cat $(VIEWS_COMPARE_LOG); exit 1; }
	cat $(VIEWS_COMPARE_LOG)

# A pin moved by one track, a pin on another layer, a wider box and two pins
# swapped in the order must fail; a changed antenna figure is listed and
# passes.
VIEWS_COMPARE_BAD := $(VIEWS_BAD)/compare

views-compare-bad: scripts/views/compare_abstract.py scripts/views/spoil_abstract.py
	mkdir -p $(VIEWS_COMPARE_BAD)
	$(PYTHON) scripts/views/spoil_abstract.py --lef $(VIEW_LEF) --pins $(VIEW_PINS) --out $(VIEWS_COMPARE_BAD)
	! $(PYTHON) scripts/views/compare_abstract.py --lef $(VIEWS_COMPARE_BAD)/moved_pin.lef --pins $(VIEW_PINS) \
	  --base-lef $(VIEW_LEF) --base-pins $(VIEW_PINS) > $(VIEWS_COMPARE_BAD)/moved_pin.log
	grep -q "FAIL: pin desc_valid: shape Metal3 .* not in the base" $(VIEWS_COMPARE_BAD)/moved_pin.log
	! $(PYTHON) scripts/views/compare_abstract.py --lef $(VIEWS_COMPARE_BAD)/pin_layer.lef --pins $(VIEW_PINS) \
	  --base-lef $(VIEW_LEF) --base-pins $(VIEW_PINS) > $(VIEWS_COMPARE_BAD)/pin_layer.log
	grep -q "FAIL: pin desc_valid: layers Metal2, base Metal3" $(VIEWS_COMPARE_BAD)/pin_layer.log
	! $(PYTHON) scripts/views/compare_abstract.py --lef $(VIEWS_COMPARE_BAD)/outline.lef --pins $(VIEW_PINS) \
	  --base-lef $(VIEW_LEF) --base-pins $(VIEW_PINS) > $(VIEWS_COMPARE_BAD)/outline.log
	grep -q "FAIL: outline: SIZE" $(VIEWS_COMPARE_BAD)/outline.log
	! $(PYTHON) scripts/views/compare_abstract.py --lef $(VIEW_LEF) --pins $(VIEWS_COMPARE_BAD)/swapped_pins.txt \
	  --base-lef $(VIEW_LEF) --base-pins $(VIEW_PINS) > $(VIEWS_COMPARE_BAD)/swapped_pins.log
	grep -q "FAIL: pin order, south edge: .* first difference at 2" $(VIEWS_COMPARE_BAD)/swapped_pins.log
	$(PYTHON) scripts/views/compare_abstract.py --lef $(VIEWS_COMPARE_BAD)/antenna.lef --pins $(VIEW_PINS) \
	  --base-lef $(VIEW_LEF) --base-pins $(VIEW_PINS) > $(VIEWS_COMPARE_BAD)/antenna.log
	grep -q "differs: pin apb_paddr\[9\]: ANTENNAGATEAREA, Metal4 9.999999" $(VIEWS_COMPARE_BAD)/antenna.log
	! $(PYTHON) scripts/views/compare_abstract.py --lef $(VIEW_LEF) --pins $(VIEW_PINS) \
	  --base-lef $(VIEWS_COMPARE_BAD)/missing.lef --base-pins $(VIEW_PINS) > $(VIEWS_COMPARE_BAD)/missing.log
	grep -q "missing.lef is missing" $(VIEWS_COMPARE_BAD)/missing.log
	@echo "views-compare-bad: the comparison refused a moved pin, a pin on another layer, a wider box, swapped pins and a missing file"
