# Adapazari-INTC build

TOP := adapazari_intc
BUILD := build/$(TOP)
export TOP BUILD

.PHONY: all rtl sim model synth floorplan place cts route final views handoff signoff signoff-release ci clean
all: final

include tools/tools.mk
-include tb/tb.mk
-include formal/formal.mk
-include model/model.mk
-include flow/flow.mk
-include flow/back.mk
-include flow/handoff.mk
-include tools/equiv.mk
-include tools/mutant_equiv.mk
-include scripts/checks.mk
-include eco/eco.mk
-include eco/1.2/eco.mk
-include eco/1.2/mutants.mk
-include eco/1.3/eco.mk
-include eco/1.4/eco.mk
-include eco/1.4/mutants.mk
-include tools/eco_equiv.mk

rtl/intc_pkg.sv: model/gen_pkg.py model/regmap.py model/ecc.py
	python3 model/gen_pkg.py $@

rtl: rtl/intc_pkg.sv

clean:
	rm -rf $(BUILD)

# Continuous integration. The function checks with coverage and mutants run on the
# shipping configuration (release 1.4, rtl/ and tb/ with every patch applied), beside the
# layout leg: the flow through detailed routing, early sign-off on the placed design,
# floorplan targets, equivalence, the ECOs, the spare stage and the metal fix with their
# comparisons. The frozen releases then get lock, design and bench, each on its own
# configuration. Releases 1.2 and 1.3 share RTL and bench, so 1.3's bench run serves both
# and 1.2 gets lock and design.
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_THREADS ?= 4
# --record renews runs/signoff.csv from the run, after a change that moves its figures
SIGNOFF_FLAGS ?=
CI_SIGNOFF_THREADS ?= 8
CI_RELEASE_THREADS ?= 4
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_RELEASE_CHECKS ?= lock,design,bench
CI_SHARED_CHECKS ?= lock,design

ci:
	$(MAKE) model-test cases eco-sources eco2-sources eco4-sources eco4-unit
	$(MAKE) -j 2 ci-function ci-layout

# The project's checks on damaged inputs that need no layout, each of which must fail
cases: route-check-case scan-chains-case handoff-cases bad-clock-tree eco2-ports-case excerpt-paths excerpt-paths-case \
    spare-table-case

# Committed report excerpts name no machine folder
excerpt-paths:
	python3 scripts/excerpt_paths.py --check runs/*.txt

excerpt-paths-case:
	! python3 scripts/excerpt_paths.py --check tests/cases/excerpt_machine_path.txt

# A spare table with a cluster spread wider than the plan allows, which must fail
spare-table-case:
	! python3 scripts/spare_table.py --spread 10 tests/cases/spares_spread.csv

ci-function: eco4-sources
	signoff run $(ECO4_SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(CI_SIGNOFF_THREADS) --out build/signoff-ci

ci-layout:
	$(MAKE) place
	$(MAKE) place-early
	$(MAKE) check-floorplan
	$(MAKE) route-check
	$(MAKE) equiv
	$(MAKE) eco-final eco-equiv eco-diff
	$(MAKE) eco2-final eco2-equiv eco2-diff eco2-ports
	$(MAKE) -j 2 ci-layout-late ci-releases

# The spare stage and the metal fix run beside the frozen releases' checks, which need
# no layout
ci-layout-late:
	$(MAKE) eco3-final eco3-equiv eco3-ports eco3-gds-layers-case
	$(MAKE) eco4-final eco4-equiv eco4-diff eco4-ports

# The patched sources are made once ahead of the legs: two legs that both made release
# 1.2's copies raced on its stamp file (c05)
ci-releases:
	$(MAKE) eco-sources eco2-sources
	$(MAKE) -j 4 CI_SOURCES_MADE=1 ci-release-1.0 ci-release-1.1 ci-release-1.2 ci-release-1.3

ci-release-1.0:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_RELEASE_CHECKS) -j $(CI_RELEASE_THREADS) --out build/signoff-ci-1.0

ci-release-1.1: $(if $(CI_SOURCES_MADE),,eco-sources)
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(CI_RELEASE_CHECKS) -j $(CI_RELEASE_THREADS) --out build/signoff-ci-1.1

ci-release-1.2: $(if $(CI_SOURCES_MADE),,eco2-sources)
	signoff run $(ECO2_SIGNOFF_CONFIG) --only $(CI_SHARED_CHECKS) -j $(CI_RELEASE_THREADS) --out build/signoff-ci-1.2

ci-release-1.3: $(if $(CI_SOURCES_MADE),,eco2-sources)
	signoff run $(ECO3_SIGNOFF_CONFIG) --only $(CI_RELEASE_CHECKS) -j $(CI_RELEASE_THREADS) --out build/signoff-ci-1.3

# The whole sign-off of the current release, 1.4: release 1.0's stages to GDS and
# views, the 1.1 ECO on that database, the 1.2 ECO on 1.1's, the spare stage on 1.2's,
# the metal fix on 1.3's, the sign-off command on 1.4's configuration, and the project's
# own checks on 1.4's netlist and layout. The own checks run even when the command
# fails, and the target fails when either does.
signoff:
	$(MAKE) final views equiv
	$(MAKE) eco-final eco-equiv eco-diff
	$(MAKE) eco2-final eco2-equiv eco2-diff eco2-ports
	$(MAKE) eco3-final eco3-equiv eco3-ports
	$(MAKE) eco4-final eco4-equiv eco4-diff eco4-ports
	status=0; signoff run $(ECO4_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) eco4-checks || status=1; \
	test $$status -eq 0

# Release 1.3 as it was signed, on its own configuration
signoff-1.3:
	$(MAKE) final views equiv
	$(MAKE) eco-final eco-equiv eco-diff
	$(MAKE) eco2-final eco2-equiv eco2-diff eco2-ports
	$(MAKE) eco3-final eco3-equiv eco3-ports
	status=0; signoff run $(ECO3_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) || status=$$?; \
	$(MAKE) eco3-checks || status=1; \
	test $$status -eq 0

# Release 1.2 as it was signed, on its own configuration
signoff-1.2:
	$(MAKE) final views equiv
	$(MAKE) eco-final eco-equiv eco-diff
	$(MAKE) eco2-final eco2-equiv eco2-diff eco2-ports
	status=0; signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) || status=$$?; \
	$(MAKE) eco2-checks || status=1; \
	test $$status -eq 0

# Release 1.1 as it was signed, on its own configuration
signoff-1.1:
	$(MAKE) final views equiv
	$(MAKE) eco-final eco-equiv eco-diff
	status=0; signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) || status=$$?; \
	$(MAKE) eco-checks || status=1; \
	test $$status -eq 0

# Release 1.0 as it was signed, on its own configuration
signoff-release:
	$(MAKE) final views equiv
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) || status=$$?; \
	$(MAKE) checks || status=1; \
	test $$status -eq 0

.PHONY: ci-function ci-layout ci-layout-late ci-releases ci-release-1.0 ci-release-1.1 ci-release-1.2 ci-release-1.3 cases signoff-1.1 signoff-1.2 \
    signoff-1.3 excerpt-paths \
    excerpt-paths-case spare-table-case
