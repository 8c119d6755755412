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
