# -----------------------------------------------------------------------------
# mask.mk : bad copy for the decoder mask testbench
# -----------------------------------------------------------------------------

MASK_BAD ?= $(BENCH_OUT)/mask_bad

.PHONY: mask-test-bad

# A copy of the RTL whose dispatcher is given a mask of zero, so the
# register reads back but no decoder is ever kept out. Every run must fail,
# and on the bench's own check of masked decoders or of the hold.
mask-test-bad:
	$(call bench-copy,$(MASK_BAD)/copy)
	sed -i "/^  t2p_dispatcher/,/);/ s/(dec_mask)/(4'd0)/" $(MASK_BAD)/copy/rtl/sacile_t2p.sv
	! cmp -s rtl/sacile_t2p.sv $(MASK_BAD)/copy/rtl/sacile_t2p.sv
	! $(MAKE) --no-print-directory mask-test BENCH_DESIGN=$(MASK_BAD)/copy/design.json BENCH_OUT=$(MASK_BAD)
	test "$$(grep -c ' FAIL ' $(MASK_BAD)/mask/summary.txt)" = "$$(grep -c . $(call bench-list,mask))"
	for log in $(MASK_BAD)/mask/*.log; do \
	  grep -q -E "\[mask\] .*(is masked|masked decoder|every decoder masked|took no precinct)" $$log \
	    || { echo "$$log fails on no check of the mask"; exit 1; }; \
	done
	grep -h -m 1 -E "\[mask\] .*(is masked|masked decoder|every decoder masked)" $(MASK_BAD)/mask/*.log
