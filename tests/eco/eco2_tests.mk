# -----------------------------------------------------------------------------
# eco2_tests.mk : decoder mask testbench on the patched RTL and netlists
# -----------------------------------------------------------------------------
# Included by the Makefile after flow/eco2.mk. The simulator is reached
# through SIM_RUN_RTL and SIM_RUN_GATES, which take the testbench top and
# then '-f FILES'. Each line of tests/eco/eco2_runs.txt is one run: its name,
# then its plusargs.

ECO2              ?= build/eco2
ECO2_TEST_DESIGN  ?= $(ECO2)/design.json
ECO2_TEST_OUT     ?= $(ECO2)/test
ECO2_GATE_OUT     ?= $(ECO2)/gate_test
ECO2_BAD          ?= $(ECO2)/ignored_mask
ECO2_RUN_LIST     ?= tests/eco/eco2_runs.txt
ECO2_TIMEOUT      ?= 900
ECO2_GATE_TIMEOUT ?= 14400
# core_clk of the fast grade for gates, of the standard grade for RTL
ECO2_PERIOD_RTL   ?= 7.8125
ECO2_PERIOD_GATES ?= 6.944
ECO2_GATE_PKG     ?= rtl/t2p_pkg.sv

ECO2_TB_TOP   := sacile_t2p_eco2_tb
ECO2_TB_FILES := tb/t2p_tb_apb_master.sv tb/t2p_tb_axi_slave.sv tb/t2p_tb_desc_checker.sv tb/t2p_tb_resets.sv \
                 tests/eco/sacile_t2p_eco2_tb.sv
ECO2_MODELS   := sg13g2_udp sg13g2_stdcell RM_IHPSG13_1P_core_behavioral_bm_bist \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_512x32_c2_bm_bist \
                 RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

.PHONY: eco2-test eco2-gate-test eco2-test-bad

# =============================================================================
# Runs
# =============================================================================
# $(1) simulator call, $(2) output folder, $(3) core_clk period, $(4) time-out.
# Every run goes ahead after a failure, and the recipe fails at the end when
# any run has no BENCH PASS, a BENCH FAIL, a non-zero exit or a time-out.
define eco2-runs
	test -s $(ECO2_RUN_LIST)
	failed=0; \
	while read -r name plusargs; do \
	  test -n "$$name" || continue; \
	  start=$$(date +%s.%N); \
	  status=0; \
	  $(PINNED) timeout $(4) $(1) $(ECO2_TB_TOP) -f $(2)/files.f $$plusargs +period_ns=$(3) \
	    > $(2)/$$name.log 2>&1 < /dev/null || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(2)/$$name.log && ! grep -q "^BENCH FAIL" $(2)/$$name.log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf "%-12s %-4s %7.1f s  exit %-3s %s\n" $$name $$verdict $$seconds $$status \
	    "$$(grep -h '^FIGURE' $(2)/$$name.log | tr '\n' ' ')" | tee -a $(2)/summary.txt; \
	done < $(ECO2_RUN_LIST); \
	echo "eco2 runs: $$failed failed" | tee -a $(2)/summary.txt; \
	test $$failed -eq 0
endef

# =============================================================================
# Patched RTL
# =============================================================================
eco2-test: $(KIT_STAMP) $(ECO2_TEST_DESIGN) $(CASES_DIR)/cases.stamp $(ECO2_TB_FILES) $(ECO2_RUN_LIST)
	$(if $(SIM_RUN_RTL),,$(error SIM_RUN_RTL is not set in tools/tools.mk))
	rm -rf $(ECO2_TEST_OUT)
	mkdir -p $(ECO2_TEST_OUT)
	{ echo "+define+FUNCTIONAL"; \
	  $(foreach model,$(ECO2_MODELS),echo "-v $(KIT)/verilog/$(model).v";) \
	  $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(ECO2_TEST_DESIGN)"))["files"]))'; \
	  $(foreach file,$(ECO2_TB_FILES),echo "$(file)";) } > $(ECO2_TEST_OUT)/files.f
	$(call eco2-runs,$(SIM_RUN_RTL),$(ECO2_TEST_OUT),$(ECO2_PERIOD_RTL),$(ECO2_TIMEOUT))

# =============================================================================
# Gate-level netlist
# =============================================================================
# NETLIST is a synthesized or layout netlist of the patched design; the
# kit's cell and SRAM models stand for its cells. The descriptor checker
# takes its types from the RTL package.
eco2-gate-test: $(KIT_STAMP) $(CASES_DIR)/cases.stamp $(ECO2_TB_FILES) $(ECO2_RUN_LIST)
	$(if $(SIM_RUN_GATES),,$(error SIM_RUN_GATES is not set in tools/tools.mk))
	$(if $(NETLIST),,$(error NETLIST names no netlist))
	test -s $(NETLIST)
	rm -rf $(ECO2_GATE_OUT)
	mkdir -p $(ECO2_GATE_OUT)
	{ echo "+define+FUNCTIONAL"; \
	  $(foreach model,$(ECO2_MODELS),echo "-v $(KIT)/verilog/$(model).v";) \
	  echo "$(ECO2_GATE_PKG)"; \
	  echo "$(NETLIST)"; \
	  $(foreach file,$(ECO2_TB_FILES),echo "$(file)";) } > $(ECO2_GATE_OUT)/files.f
	$(call eco2-runs,$(SIM_RUN_GATES),$(ECO2_GATE_OUT),$(ECO2_PERIOD_GATES),$(ECO2_GATE_TIMEOUT))

# =============================================================================
# Bad input
# =============================================================================
# A copy of the patched RTL whose dispatcher is given a mask of zero, so the
# register reads back but no decoder is ever kept out. Every run must fail,
# and on the bench's own check of masked decoders or of the hold.
eco2-test-bad: $(ECO2_TEST_DESIGN)
	rm -rf $(ECO2_BAD)
	mkdir -p $(ECO2_BAD)
	cp -r $(ECO2)/rtl $(ECO2_BAD)/rtl
	sed -i "/^  t2p_dispatcher/,/);/ s/(dec_mask)/(4'd0)/" $(ECO2_BAD)/rtl/sacile_t2p.sv
	! cmp -s $(ECO2)/rtl/sacile_t2p.sv $(ECO2_BAD)/rtl/sacile_t2p.sv
	$(PYTHON) flow/eco_design.py design --design design.json --root $(ECO2_BAD) --out $(ECO2_BAD)/design.json
	! $(MAKE) --no-print-directory eco2-test ECO2_TEST_DESIGN=$(ECO2_BAD)/design.json ECO2_TEST_OUT=$(ECO2_BAD)/test
	test "$$(grep -c ' FAIL ' $(ECO2_BAD)/test/summary.txt)" = "$$(grep -c . $(ECO2_RUN_LIST))"
	for log in $(ECO2_BAD)/test/*.log; do \
	  grep -q -E "\[eco2\] .*(is masked|masked decoder|every decoder masked|took no precinct)" $$log \
	    || { echo "$$log fails on no check of the mask"; exit 1; }; \
	done
	grep -h -m 1 -E "\[eco2\] .*(is masked|masked decoder|every decoder masked)" $(ECO2_BAD)/test/*.log

# =============================================================================
# Mutants of the patch's lines
# =============================================================================
# Each line of the list changes one line of the patch in a copy of the
# patched RTL; the testbench must fail on every copy. The bad list holds a
# change that keeps the function, which must be reported as surviving.
ECO2_MUTANTS     ?= tests/eco/patch_mutants.tsv
ECO2_MUTANTS_OUT ?= $(ECO2)/patch_mutants

.PHONY: eco2-patch-mutants eco2-patch-mutants-bad

eco2-patch-mutants: $(ECO2_TEST_DESIGN)
	rm -rf $(ECO2_MUTANTS_OUT)
	mkdir -p $(ECO2_MUTANTS_OUT)
	survived=0; number=0; \
	while IFS="$$(printf '\t')" read -r file expression change; do \
	  case "$$file" in ''|\#*) continue;; esac; \
	  number=$$((number + 1)); \
	  folder=$(ECO2_MUTANTS_OUT)/$$number; \
	  mkdir -p $$folder; \
	  cp -r $(ECO2)/rtl $$folder/rtl; \
	  sed -i "$$expression" $$folder/rtl/$$file; \
	  if cmp -s $(ECO2)/rtl/$$file $$folder/rtl/$$file; then \
	    echo "eco2 mutant $$number: FAIL, '$$change' changes nothing in $$file"; exit 1; \
	  fi; \
	  $(PYTHON) flow/eco_design.py design --design design.json --root $$folder --out $$folder/design.json > /dev/null || exit 1; \
	  if $(MAKE) --no-print-directory eco2-test ECO2_TEST_DESIGN=$$folder/design.json ECO2_TEST_OUT=$$folder/test \
	      > $$folder/test.log 2>&1; then \
	    verdict=survived; survived=$$((survived + 1)); \
	  else \
	    verdict="caught by $$(grep -c ' FAIL ' $$folder/test/summary.txt) runs"; \
	  fi; \
	  echo "eco2 mutant $$number: $$change: $$verdict" | tee -a $(ECO2_MUTANTS_OUT)/summary.txt; \
	done < $(ECO2_MUTANTS); \
	echo "eco2 mutants: $$number drawn, $$survived survived" | tee -a $(ECO2_MUTANTS_OUT)/summary.txt; \
	test $$number -gt 0 -a $$survived -eq 0

eco2-patch-mutants-bad: $(ECO2_TEST_DESIGN)
	! $(MAKE) --no-print-directory eco2-patch-mutants ECO2_MUTANTS=tests/eco/patch_mutants_bad.tsv \
	  ECO2_MUTANTS_OUT=$(ECO2)/patch_mutants_bad
	grep -q "white space only: survived" $(ECO2)/patch_mutants_bad/summary.txt
