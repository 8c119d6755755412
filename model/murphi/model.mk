# -----------------------------------------------------------------------------
# model.mk : Murphi protocol models, run outside CI
# -----------------------------------------------------------------------------

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model/murphi
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

# =============================================================================
# Models and the deadlock test each one uses
# =============================================================================
MODEL_NAMES := t2p_message t2p_merge_pipeline t2p_merge_front

t2p_message_DEADLOCK        := stuck
t2p_merge_pipeline_DEADLOCK := stuttering
t2p_merge_front_DEADLOCK    := stuttering

# Each mutant sets one constant of a model and must fail with the message given.
MODEL_MUTANTS := \
  t2p_message:PLAN_AR_RESET:beat~the~marker~reader~does~not~expect \
  t2p_message:PLAN_COUNT_RESET:beat~the~marker~reader~does~not~expect \
  t2p_merge_pipeline:NO_FORWARD:node~overwritten \
  t2p_merge_pipeline:NO_STICKY:node~overwritten \
  t2p_merge_pipeline:NO_BANK_ARB:read~and~write~on~one~single-port~bank \
  t2p_merge_pipeline:EAGER_AHEAD:deadlock \
  t2p_merge_front:NO_EMPTY_GUARD:chunk~free~or~in~exactly~one~list \
  t2p_merge_front:NO_FULL_AFTER:write~outside~the~tail~chunk \
  t2p_merge_front:NO_REWIND:deadlock

.PHONY: model model-clean

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_NAMES))) \
       $(foreach m,$(MODEL_MUTANTS),$(MODEL_BUILD)/$(word 1,$(subst :, ,$(m)))-$(word 2,$(subst :, ,$(m))).caught)
	@echo "model: all models passed and all mutants were caught"

# =============================================================================
# Verifiers
# =============================================================================
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection $($*_DEADLOCK) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A model passes only on a clean exit with rumur's own "No error found". The
# shell runs with -e, so the exit status is caught before it is tested.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	status=0 ; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$? ; \
	echo "model $*:" ; \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | tail -1 ; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log ; then \
	  echo "model $*: FAILED (exit $$status), see $(MODEL_BUILD)/$*.log" ; exit 1 ; \
	fi
	@touch $@

# =============================================================================
# Mutants
# =============================================================================
define model_mutant
$(MODEL_BUILD)/$(1)-$(2).m: $(MODEL_SOURCE)/$(1).m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  $(2) *: *\)false;/\1true; /' $$< > $$@
	grep -q "^  $(2) *: *true;" $$@

# One thread, so the search order and the first error found are the same each run.
$(MODEL_BUILD)/$(1)-$(2).c: $(MODEL_BUILD)/$(1)-$(2).m
	$(RUMUR) --deadlock-detection $($(1)_DEADLOCK) --threads 1 --output $$@ $$<

# A mutant counts as caught only when the verifier stops on the expected error.
$(MODEL_BUILD)/$(1)-$(2).caught: $(MODEL_BUILD)/$(1)-$(2).verifier
	@rm -f $$@
	status=0 ; \
	timeout $(MODEL_TIMEOUT) $$< > $(MODEL_BUILD)/$(1)-$(2).log 2>&1 || status=$$$$? ; \
	if [ $$$$status -ne 1 ] || ! grep -q "$(subst ~, ,$(3))" $(MODEL_BUILD)/$(1)-$(2).log ; then \
	  echo "mutant $(1) $(2): NOT CAUGHT (exit $$$$status)" ; exit 1 ; \
	fi
	@echo "mutant $(1) $(2): caught, $$$$(grep -c '^Rule' $(MODEL_BUILD)/$(1)-$(2).log) steps"
	@touch $$@
endef

$(foreach m,$(MODEL_MUTANTS),$(eval $(call model_mutant,$(word 1,$(subst :, ,$(m))),$(word 2,$(subst :, ,$(m))),$(word 3,$(subst :, ,$(m))))))

model-clean:
	rm -rf $(MODEL_BUILD)
