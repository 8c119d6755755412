# -----------------------------------------------------------------------------
# entry.mk : proof of the index entry's derived fields
# -----------------------------------------------------------------------------

YOSYS       ?= yosys
ENTRY_OUT   ?= build/entry
ENTRY_SLIP  ?= 0
ENTRY_FILES := rtl/t2p_pkg.sv tests/entry/t2p_entry_proof.sv

.PHONY: entry-proof entry-proof-bad

# For every base, offset and length, the stored carries and beat count must
# give base + offset and the first-fetch rule. The testbench's frame bases
# never carry into address bit 24, so this proof is what covers that case.
entry-proof: $(ENTRY_FILES)
	mkdir -p $(ENTRY_OUT)
	$(PINNED) $(YOSYS) -p "read_slang $(ENTRY_FILES) --top t2p_entry_proof -G ADDRESS_SLIP=$(ENTRY_SLIP); \
	  prep -top t2p_entry_proof; flatten; sat -prove ok 1 -verify -show-inputs" > $(ENTRY_OUT)/proof.log 2>&1 \
	  || { grep -E "model found: FAIL|^ +\\\\(base|offset|length) " $(ENTRY_OUT)/proof.log; exit 1; }
	grep "SAT proof finished" $(ENTRY_OUT)/proof.log

# An address off by one must be refuted with a counterexample.
entry-proof-bad:
	! $(MAKE) --no-print-directory entry-proof ENTRY_SLIP=1 ENTRY_OUT=$(ENTRY_OUT)/bad
	grep -q "model found: FAIL" $(ENTRY_OUT)/bad/proof.log
