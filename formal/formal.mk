# Murphi models of the source state and presentation protocol

RUMUR ?= rumur
FORMAL_CC ?= gcc
FORMAL_THREADS ?= 4
FORMAL_TIMEOUT ?= 300
FORMAL_BUILD := build/formal
FORMAL_MODELS := intc_messages intc_sweep intc_sweep_level
FORMAL_MUTANTS := $(basename $(notdir $(wildcard formal/mutants/*.sed)))

# The seen-state set starts at 1 GB, so that it is not rehashed during the run.
RUMUR_FLAGS := --threads $(FORMAL_THREADS) --deadlock-detection stuck --set-capacity 1000000000
FORMAL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-mutants

# Passes only when the verifier exits 0 and reports no error, within the time limit
model: $(FORMAL_MODELS:%=$(FORMAL_BUILD)/%)
	@for m in $(FORMAL_MODELS); do \
	  echo "model $$m"; \
	  start=$$(date +%s); \
	  timeout $(FORMAL_TIMEOUT) $(FORMAL_BUILD)/$$m > $(FORMAL_BUILD)/$$m.log 2>&1; \
	  status=$$?; \
	  grep -v 'states explored in' $(FORMAL_BUILD)/$$m.log | sed -n '/^Status:/,$$p;/cover /p'; \
	  echo "$$m: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 124 ]; then echo "$$m: ran past $(FORMAL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(FORMAL_BUILD)/$$m.log; then \
	    echo "$$m: FAILED, trace in $(FORMAL_BUILD)/$$m.log"; exit 1; \
	  fi; \
	done

# Each mutant must end with an error trace, not just a missed cover
model-mutants: $(FORMAL_MUTANTS:%=$(FORMAL_BUILD)/mutant_%)
	@for m in $(FORMAL_MUTANTS); do \
	  timeout $(FORMAL_TIMEOUT) $(FORMAL_BUILD)/mutant_$$m > $(FORMAL_BUILD)/mutant_$$m.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] \
	     && grep -q 'error trace for the error' $(FORMAL_BUILD)/mutant_$$m.log; then \
	    echo "mutant $$m: killed by: $$(grep -A2 'error trace for the error' $(FORMAL_BUILD)/mutant_$$m.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "mutant $$m: SURVIVED (exit $$status)"; exit 1; \
	  fi; \
	done

$(FORMAL_BUILD)/%.c: formal/%.m
	@mkdir -p $(FORMAL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# The sweep model with source 1 level-triggered, run apart to keep each run short
$(FORMAL_BUILD)/intc_sweep_level.m: formal/intc_sweep.m
	@mkdir -p $(FORMAL_BUILD)
	@sed 's/^  SOURCE1_LEVEL: false;$$/  SOURCE1_LEVEL: true;/' $< > $@; \
	if cmp -s $< $@; then echo "intc_sweep_level: the edit does not apply"; rm -f $@; exit 1; fi

$(FORMAL_BUILD)/intc_sweep_level.c: $(FORMAL_BUILD)/intc_sweep_level.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(FORMAL_BUILD)/%: $(FORMAL_BUILD)/%.c
	$(FORMAL_CC) $(FORMAL_CFLAGS) -o $@ $< -lpthread

# A mutant is its model with one rule changed by a sed script; an edit that
# no longer applies leaves the model unchanged, and that stops the build.
$(FORMAL_BUILD)/mutant_%.m: formal/mutants/%.sed formal/intc_messages.m formal/intc_sweep.m
	@mkdir -p $(FORMAL_BUILD)
	@case $* in messages_*) base=formal/intc_messages.m ;; *) base=formal/intc_sweep.m ;; esac; \
	sed -f $< $$base > $@; \
	if cmp -s $$base $@; then echo "mutant $*: the edit does not apply"; rm -f $@; exit 1; fi

$(FORMAL_BUILD)/mutant_%.c: $(FORMAL_BUILD)/mutant_%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

.PRECIOUS: $(FORMAL_BUILD)/%.c $(FORMAL_BUILD)/intc_sweep_level.m $(FORMAL_BUILD)/mutant_%.m $(FORMAL_BUILD)/mutant_%.c
