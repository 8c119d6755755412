# -----------------------------------------------------------------------------
# frames.mk : frame end and busy testbench on RTL and netlists
# -----------------------------------------------------------------------------
# Included by the Makefile after tests/eco/eco2_tests.mk. The simulator is
# reached through SIM_RUN_RTL and SIM_RUN_GATES, which take the testbench top
# and then '-f FILES'. Each line of tests/frames/frames_runs.txt is one run:
# its name, then its plusargs.

FRAMES_DESIGN       ?= design.json
FRAMES_TAG          ?= $(if $(filter design.json,$(FRAMES_DESIGN)),rtl,$(notdir $(patsubst %/,%,$(dir $(FRAMES_DESIGN)))))
FRAMES_OUT          ?= build/frames/$(FRAMES_TAG)
FRAMES_GATE_OUT     ?= build/frames/gate_test
FRAMES_RUN_LIST     ?= tests/frames/frames_runs.txt
FRAMES_TIMEOUT      ?= 900
FRAMES_GATE_TIMEOUT ?= 14400
# core_clk of the fast grade for gates, of the standard grade for RTL
FRAMES_PERIOD_RTL   ?= 7.8125
FRAMES_PERIOD_GATES ?= 6.944
FRAMES_GATE_PKG     ?= rtl/t2p_pkg.sv

FRAMES_TB_TOP   := sacile_t2p_frames_tb
FRAMES_TB_FILES := tb/t2p_tb_apb_master.sv tb/t2p_tb_axi_slave.sv tb/t2p_tb_desc_checker.sv tb/t2p_tb_resets.sv \
                   tests/frames/sacile_t2p_frames_tb.sv
FRAMES_MODELS   := sg13g2_udp sg13g2_stdcell RM_IHPSG13_1P_core_behavioral_bm_bist \
                   RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_512x32_c2_bm_bist \
                   RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

.PHONY: frames-test frames-gate-test

# =============================================================================
# Runs
# =============================================================================
# $(1) simulator call, $(2) output folder, $(3) core_clk period, $(4) time-out.
# Every run goes ahead after a failure, and the recipe fails at the end when
# any run has no BENCH PASS, a BENCH FAIL, a non-zero exit or a time-out.
define frames-runs
	test -s $(FRAMES_RUN_LIST)
	failed=0; \
	while read -r name plusargs; do \
	  test -n "$$name" || continue; \
	  start=$$(date +%s.%N); \
	  status=0; \
	  $(PINNED) timeout $(4) $(1) $(FRAMES_TB_TOP) -f $(2)/files.f $$plusargs +period_ns=$(3) \
	    > $(2)/$$name.log 2>&1 < /dev/null || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(2)/$$name.log && ! grep -q "^BENCH FAIL" $(2)/$$name.log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf "%-18s %-4s %7.1f s  exit %-3s %s\n" $$name $$verdict $$seconds $$status \
	    "$$(grep -h '^FIGURE' $(2)/$$name.log | tr '\n' ' ')" | tee -a $(2)/summary.txt; \
	done < $(FRAMES_RUN_LIST); \
	echo "frames runs: $$failed failed" | tee -a $(2)/summary.txt; \
	test $$failed -eq 0
endef

# =============================================================================
# RTL
# =============================================================================
# The RTL is the "files" list of FRAMES_DESIGN: design.json for rtl/, or
# build/eco2/design.json for the patched copy of release 2.2.
frames-test: $(KIT_STAMP) $(FRAMES_DESIGN) $(CASES_DIR)/cases.stamp $(FRAMES_TB_FILES) $(FRAMES_RUN_LIST)
	$(if $(SIM_RUN_RTL),,$(error SIM_RUN_RTL is not set in tools/tools.mk))
	rm -rf $(FRAMES_OUT)
	mkdir -p $(FRAMES_OUT)
	{ echo "+define+FUNCTIONAL"; \
	  $(foreach model,$(FRAMES_MODELS),echo "-v $(KIT)/verilog/$(model).v";) \
	  $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(FRAMES_DESIGN)"))["files"]))'; \
	  $(foreach file,$(FRAMES_TB_FILES),echo "$(file)";) } > $(FRAMES_OUT)/files.f
	$(call frames-runs,$(SIM_RUN_RTL),$(FRAMES_OUT),$(FRAMES_PERIOD_RTL),$(FRAMES_TIMEOUT))

# =============================================================================
# Gate-level netlist
# =============================================================================
# NETLIST is a synthesized or layout netlist; the kit's cell and SRAM models
# stand for its cells. The descriptor checker takes its types from the RTL
# package.
frames-gate-test: $(KIT_STAMP) $(CASES_DIR)/cases.stamp $(FRAMES_TB_FILES) $(FRAMES_RUN_LIST)
	$(if $(SIM_RUN_GATES),,$(error SIM_RUN_GATES is not set in tools/tools.mk))
	$(if $(NETLIST),,$(error NETLIST names no netlist))
	test -s $(NETLIST)
	rm -rf $(FRAMES_GATE_OUT)
	mkdir -p $(FRAMES_GATE_OUT)
	{ echo "+define+FUNCTIONAL"; \
	  $(foreach model,$(FRAMES_MODELS),echo "-v $(KIT)/verilog/$(model).v";) \
	  echo "$(FRAMES_GATE_PKG)"; \
	  echo "$(NETLIST)"; \
	  $(foreach file,$(FRAMES_TB_FILES),echo "$(file)";) } > $(FRAMES_GATE_OUT)/files.f
	$(call frames-runs,$(SIM_RUN_GATES),$(FRAMES_GATE_OUT),$(FRAMES_PERIOD_GATES),$(FRAMES_GATE_TIMEOUT))
