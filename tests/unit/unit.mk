# -----------------------------------------------------------------------------
# unit.mk : back-end unit test of merge, queue and drain
# -----------------------------------------------------------------------------
# Included by the Makefile after tools/tools.mk. The simulator is reached
# through SIM_RUN_RTL, which takes the testbench top and then '-f FILES'.

UNIT_OUT      ?= build/unit
UNIT_SEED     ?= 1
UNIT_ROUNDS   ?= 4
# the specification's merge rate, in records per cycle
UNIT_MIN_RATE ?= 1.0
# the source offers one record every UNIT_THROTTLE cycles
UNIT_THROTTLE ?= 1
UNIT_TIMEOUT  ?= 600

UNIT_TB     := tests/unit/t2p_back_end_tb.sv
UNIT_RTL    := rtl/t2p_pkg.sv rtl/t2p_hd_load_reg.sv rtl/t2p_clock_gate.sv rtl/t2p_sram_sp512x32.sv \
               rtl/t2p_sram_sp512x64.sv rtl/t2p_sram_tp512x32.sv rtl/t2p_merge.sv rtl/t2p_queue.sv rtl/t2p_drain.sv
UNIT_MODELS := sg13g2_udp sg13g2_stdcell RM_IHPSG13_1P_core_behavioral_bm_bist \
               RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

.PHONY: unit-test unit-test-bad

unit-test: $(KIT_STAMP) $(UNIT_RTL) $(UNIT_TB)
	$(if $(SIM_RUN_RTL),,$(error SIM_RUN_RTL is not set in tools/tools.mk))
	mkdir -p $(UNIT_OUT)
	{ echo "+define+FUNCTIONAL"; \
	  $(foreach model,$(UNIT_MODELS),echo "-v $(KIT)/verilog/$(model).v";) \
	  $(foreach file,$(UNIT_RTL) $(UNIT_TB),echo "$(file)";) } > $(UNIT_OUT)/files.f
	$(PINNED) timeout $(UNIT_TIMEOUT) $(SIM_RUN_RTL) t2p_back_end_tb -f $(UNIT_OUT)/files.f \
	  +seed=$(UNIT_SEED) +rounds=$(UNIT_ROUNDS) +min_rate=$(UNIT_MIN_RATE) +throttle=$(UNIT_THROTTLE) > $(UNIT_OUT)/sim.log 2>&1 \
	  || { grep -v "^ *Time:" $(UNIT_OUT)/sim.log | tail -30; exit 1; }
	grep "^LOWEST\|^MISS" $(UNIT_OUT)/sim.log
	grep -q "^UNIT PASS" $(UNIT_OUT)/sim.log

# A source that offers one record every two cycles must fail, and only on
# floors and on the handover cases that its gaps leave unreached, so that a
# broken bench can't pass it
unit-test-bad:
	! $(MAKE) --no-print-directory unit-test UNIT_THROTTLE=2 UNIT_OUT=$(UNIT_OUT)/bad
	grep "below its floor" $(UNIT_OUT)/bad/sim.log | head -3
	test "$$(grep -v '^MISS' $(UNIT_OUT)/bad/sim.log | grep -c -E 'below its floor|handed over one at a time: .* was not reached')" \
	  = "$$(sed -n 's/^UNIT FAIL (\([0-9]*\) errors)$$/\1/p' $(UNIT_OUT)/bad/sim.log)"

# Instrumented copy: the cause of every idle merge cycle, per phase and round
UNIT_STALLS_OUT  ?= build/unit_stalls
UNIT_STALLS_ARGS ?=
UNIT_STALLS      := tests/unit/t2p_back_end_stalls.sv

.PHONY: unit-stalls

unit-stalls: $(KIT_STAMP) $(UNIT_RTL) $(UNIT_TB) $(UNIT_STALLS)
	$(if $(SIM_RUN_RTL),,$(error SIM_RUN_RTL is not set in tools/tools.mk))
	mkdir -p $(UNIT_STALLS_OUT)
	rm -f $(UNIT_STALLS_OUT)/stalls.csv $(UNIT_STALLS_OUT)/stalls.txt
	{ echo "+define+FUNCTIONAL"; \
	  $(foreach model,$(UNIT_MODELS),echo "-v $(KIT)/verilog/$(model).v";) \
	  $(foreach file,$(UNIT_RTL) $(UNIT_TB) $(UNIT_STALLS),echo "$(file)";) } > $(UNIT_STALLS_OUT)/files.f
	$(PINNED) timeout $(UNIT_TIMEOUT) $(SIM_RUN_RTL) t2p_back_end_tb -f $(UNIT_STALLS_OUT)/files.f \
	  +seed=$(UNIT_SEED) +rounds=$(UNIT_ROUNDS) +min_rate=$(UNIT_MIN_RATE) +throttle=$(UNIT_THROTTLE) \
	  +stalls_csv=$(UNIT_STALLS_OUT)/stalls.csv +stalls_table=$(UNIT_STALLS_OUT)/stalls.txt $(UNIT_STALLS_ARGS) \
	  > $(UNIT_STALLS_OUT)/sim.log 2>&1 || { grep -v "^ *Time:" $(UNIT_STALLS_OUT)/sim.log | tail -30; exit 1; }
	grep "^RATE" $(UNIT_STALLS_OUT)/sim.log | sed 's/^RATE/STALLRATE/' | sort > $(UNIT_STALLS_OUT)/rates_test.txt
	grep "^STALLRATE" $(UNIT_STALLS_OUT)/sim.log | sort > $(UNIT_STALLS_OUT)/rates_stalls.txt
	diff $(UNIT_STALLS_OUT)/rates_test.txt $(UNIT_STALLS_OUT)/rates_stalls.txt
	grep -q "^UNIT PASS" $(UNIT_STALLS_OUT)/sim.log
	cat $(UNIT_STALLS_OUT)/stalls.txt
	grep "^STALLS" $(UNIT_STALLS_OUT)/sim.log
	grep -q "^STALLS PASS" $(UNIT_STALLS_OUT)/sim.log
