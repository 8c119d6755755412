# -----------------------------------------------------------------------------
# benches.mk : extra testbenches on the RTL and on netlists
# -----------------------------------------------------------------------------
# Bench NAME is tests/NAME/sacile_t2p_NAME_tb.sv with its run list
# tests/NAME/NAME_runs.txt, one run a line: its name, then its plusargs.
# The simulator is reached through SIM_RUN_RTL and SIM_RUN_GATES, which take
# the testbench top and then '-f FILES'.

BENCHES            := mask frames
BENCH_OUT          ?= build/tests
BENCH_DESIGN       ?= $(DESIGN_JSON)
BENCH_TIMEOUT      ?= 900
BENCH_GATE_TIMEOUT ?= 14400
# core_clk of the standard grade for RTL, of the fast grade for gates
BENCH_PERIOD_RTL   ?= 7.8125
BENCH_PERIOD_GATES ?= 6.944
BENCH_PKG          ?= rtl/t2p_pkg.sv

BENCH_SHARED := tb/t2p_tb_apb_master.sv tb/t2p_tb_axi_slave.sv tb/t2p_tb_desc_checker.sv tb/t2p_tb_resets.sv
BENCH_MODELS := sg13g2_udp sg13g2_stdcell RM_IHPSG13_1P_core_behavioral_bm_bist \
                RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_512x32_c2_bm_bist \
                RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

bench-top   = sacile_t2p_$(1)_tb
bench-files = $(BENCH_SHARED) tests/$(1)/sacile_t2p_$(1)_tb.sv
bench-list  = tests/$(1)/$(1)_runs.txt

.PHONY: benches $(addsuffix -test,$(BENCHES)) $(addsuffix -gate-test,$(BENCHES))

benches: $(addsuffix -test,$(BENCHES))

# =============================================================================
# Runs
# =============================================================================
# $(1) simulator call, $(2) bench, $(3) output folder, $(4) core_clk period,
# $(5) time-out. Every run goes ahead after a failure, and the recipe fails
# at the end when any run has no BENCH PASS, a BENCH FAIL, a non-zero exit
# or a time-out.
define bench-runs
	test -s $(call bench-list,$(2))
	failed=0; \
	while read -r name plusargs; do \
	  test -n "$$name" || continue; \
	  start=$$(date +%s.%N); \
	  status=0; \
	  $(PINNED) timeout $(5) $(1) $(call bench-top,$(2)) -f $(3)/files.f $$plusargs +period_ns=$(4) \
	    > $(3)/$$name.log 2>&1 < /dev/null || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(3)/$$name.log && ! grep -q "^BENCH FAIL" $(3)/$$name.log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf "%-16s %-4s %7.1f s  exit %-3s %s\n" $$name $$verdict $$seconds $$status \
	    "$$(grep -h '^FIGURE' $(3)/$$name.log | tr '\n' ' ')" | tee -a $(3)/summary.txt; \
	done < $(call bench-list,$(2)); \
	echo "$(2) runs: $$failed failed" | tee -a $(3)/summary.txt; \
	test $$failed -eq 0
endef

# =============================================================================
# RTL
# =============================================================================
# BENCH_DESIGN names a design file whose "files" list gives the RTL.
$(addsuffix -test,$(BENCHES)): %-test: $(KIT_STAMP) $(CASES_DIR)/cases.stamp
	$(if $(SIM_RUN_RTL),,$(error SIM_RUN_RTL is not set in tools/tools.mk))
	test -s $(BENCH_DESIGN)
	rm -rf $(BENCH_OUT)/$*
	mkdir -p $(BENCH_OUT)/$*
	{ echo "+define+FUNCTIONAL"; \
	  $(foreach model,$(BENCH_MODELS),echo "-v $(KIT)/verilog/$(model).v";) \
	  $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["files"]))'; \
	  for file in $(call bench-files,$*); do echo "$$file"; done; } > $(BENCH_OUT)/$*/files.f
	$(call bench-runs,$(SIM_RUN_RTL),$*,$(BENCH_OUT)/$*,$(BENCH_PERIOD_RTL),$(BENCH_TIMEOUT))

# =============================================================================
# Gate-level netlist
# =============================================================================
# NETLIST is a synthesized or layout netlist; the kit's cell and SRAM models
# stand for its cells. The descriptor checker takes its types from the RTL
# package.
$(addsuffix -gate-test,$(BENCHES)): %-gate-test: $(KIT_STAMP) $(CASES_DIR)/cases.stamp
	$(if $(SIM_RUN_GATES),,$(error SIM_RUN_GATES is not set in tools/tools.mk))
	$(if $(GATE_NETLIST),,$(error GATE_NETLIST names no netlist))
	test -s $(GATE_NETLIST)
	rm -rf $(BENCH_OUT)/$*_gates
	mkdir -p $(BENCH_OUT)/$*_gates
	{ echo "+define+FUNCTIONAL"; \
	  $(foreach model,$(BENCH_MODELS),echo "-v $(KIT)/verilog/$(model).v";) \
	  echo "$(BENCH_PKG)"; \
	  echo "$(GATE_NETLIST)"; \
	  for file in $(call bench-files,$*); do echo "$$file"; done; } > $(BENCH_OUT)/$*_gates/files.f
	$(call bench-runs,$(SIM_RUN_GATES),$*,$(BENCH_OUT)/$*_gates,$(BENCH_PERIOD_GATES),$(BENCH_GATE_TIMEOUT))

# =============================================================================
# Bad copies
# =============================================================================
# $(1) folder: a copy of rtl/ there and a design file naming it
define bench-copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	$(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
	  d["files"] = ["$(1)/" + f if f.startswith("rtl/") else f for f in d["files"]]; \
	  json.dump(d, open("$(1)/design.json", "w"), indent=2)'
endef
