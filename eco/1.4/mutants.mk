# Hand mutants of release 1.4's RTL change. Each patch applies to a copy of 1.4's sources and
# breaks one bypass of the copies that close the ports ahead of a reset; the bench case must
# fail on every one of them.

ECO4_MUTANT_PATCHES ?= $(sort $(wildcard eco/1.4/mutants/*.patch))
ECO4_MUTANT_CASE ?= test=reset_test_mode
ECO4_MUTANT_DIR := $(ECO4_DIR)/mutants
ECO4_MUTANT_NAMES := $(basename $(notdir $(ECO4_MUTANT_PATCHES)))
ECO4_MUTANT_RESULTS := $(foreach name,$(ECO4_MUTANT_NAMES),$(ECO4_MUTANT_DIR)/$(name)/result)

# Each mutant runs the bench case and the synchronizer's unit bench (eco4-unit), which
# sees the ahead copy that no port shows. A run that ends without BENCH FAIL counts as
# a survivor, a crash included
define eco4_mutant_rule
$(ECO4_MUTANT_DIR)/$(1)/result: $(2) $(ECO4_SOURCES)/applied eco/1.4/reset_sync_tb.sv
	rm -rf $(ECO4_MUTANT_DIR)/$(1)
	mkdir -p $(ECO4_MUTANT_DIR)/$(1)/sources
	cp -r $(ECO4_SOURCES)/rtl $(ECO4_MUTANT_DIR)/$(1)/sources/
	patch -d $(ECO4_MUTANT_DIR)/$(1)/sources -p1 --no-backup-if-mismatch --quiet < $(2)
	$$(call eco4_bench_binary,$(ECO4_MUTANT_DIR)/$(1),$(patsubst $(ECO4_SOURCES)/%,$(ECO4_MUTANT_DIR)/$(1)/sources/%,$(ECO4_RTL_FILES)))
	$$(call eco4_unit_binary,$(ECO4_MUTANT_DIR)/$(1),$(ECO4_MUTANT_DIR)/$(1)/sources/rtl/intc_reset_sync.sv)
	@log=$(ECO4_MUTANT_DIR)/$(1)/case.log; \
	$(ECO4_MUTANT_DIR)/$(1)/obj/$(TB_TOP) +$(subst :, +,$(ECO4_MUTANT_CASE)) +period_ns=$(TB_PERIOD_NS) > $$$$log 2>&1; \
	$(ECO4_MUTANT_DIR)/$(1)/unit/reset_sync_tb >> $$$$log 2>&1; \
	if grep -q "^BENCH FAIL" $$$$log; then printf '%-24s caught    %s\n' $(1) "$$$$(grep -m 1 '^BENCH FAIL' $$$$log)"; \
	else printf '%-24s SURVIVED  %s\n' $(1) "$$$$(grep -v '^- ' $$$$log | tail -n 1)"; fi > $$@.new
	mv $$@.new $$@
endef

$(foreach patch,$(ECO4_MUTANT_PATCHES),$(eval $(call eco4_mutant_rule,$(basename $(notdir $(patch))),$(patch))))

# Two mutants at a time, each built with four threads
eco4-mutants: $(ECO4_SOURCES)/applied
	@test -n "$(ECO4_MUTANT_NAMES)" || { echo "eco4-mutants: no mutant patches"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 2 $(ECO4_MUTANT_RESULTS) || { echo "eco4-mutants: a mutant did not build or run"; exit 1; }
	@cat $(ECO4_MUTANT_RESULTS)
	@survived=$$(cat $(ECO4_MUTANT_RESULTS) | grep -c ' SURVIVED ' || true); \
	echo "$(words $(ECO4_MUTANT_NAMES)) mutants, $$survived survived"; test $$survived -eq 0

.PHONY: eco4-mutants
