# Hand mutants of release 1.2's RTL change. Each patch applies to a copy of 1.2's sources and
# opens one port too late or too early; the bench case must fail on every one of them.

ECO2_MUTANT_PATCHES ?= $(sort $(wildcard eco/1.2/mutants/*.patch))
ECO2_MUTANT_CASE ?= test=reset_ports
ECO2_MUTANT_DIR := $(ECO2_DIR)/mutants
ECO2_MUTANT_NAMES := $(basename $(notdir $(ECO2_MUTANT_PATCHES)))
ECO2_MUTANT_RESULTS := $(foreach name,$(ECO2_MUTANT_NAMES),$(ECO2_MUTANT_DIR)/$(name)/result)

# A run that ends without BENCH FAIL counts as a survivor, a crash included
define eco2_mutant_rule
$(ECO2_MUTANT_DIR)/$(1)/result: $(2) $(ECO2_SOURCES)/applied
	rm -rf $(ECO2_MUTANT_DIR)/$(1)
	mkdir -p $(ECO2_MUTANT_DIR)/$(1)/sources
	cp -r $(ECO2_SOURCES)/rtl $(ECO2_MUTANT_DIR)/$(1)/sources/
	patch -d $(ECO2_MUTANT_DIR)/$(1)/sources -p1 --no-backup-if-mismatch --quiet < $(2)
	$$(call eco2_bench_binary,$(ECO2_MUTANT_DIR)/$(1),$(patsubst $(ECO2_SOURCES)/%,$(ECO2_MUTANT_DIR)/$(1)/sources/%,$(ECO2_RTL_FILES)))
	@log=$(ECO2_MUTANT_DIR)/$(1)/case.log; \
	$(ECO2_MUTANT_DIR)/$(1)/obj/$(TB_TOP) +$(subst :, +,$(ECO2_MUTANT_CASE)) +period_ns=$(TB_PERIOD_NS) > $$$$log 2>&1; \
	if grep -q "^BENCH FAIL" $$$$log; then printf '%-22s caught    %s\n' $(1) "$$$$(grep -m 1 '^BENCH FAIL' $$$$log)"; \
	else printf '%-22s SURVIVED  %s\n' $(1) "$$$$(grep -v '^- ' $$$$log | tail -n 1)"; fi > $$@.new
	mv $$@.new $$@
endef

$(foreach patch,$(ECO2_MUTANT_PATCHES),$(eval $(call eco2_mutant_rule,$(basename $(notdir $(patch))),$(patch))))

# Two mutants at a time, each built with four threads
eco2-mutants: $(ECO2_SOURCES)/applied
	@test -n "$(ECO2_MUTANT_NAMES)" || { echo "eco2-mutants: no mutant patches"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 2 $(ECO2_MUTANT_RESULTS) || { echo "eco2-mutants: a mutant did not build or run"; exit 1; }
	@cat $(ECO2_MUTANT_RESULTS)
	@survived=$$(cat $(ECO2_MUTANT_RESULTS) | grep -c ' SURVIVED ' || true); \
	echo "$(words $(ECO2_MUTANT_NAMES)) mutants, $$survived survived"; test $$survived -eq 0

.PHONY: eco2-mutants
