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
-include tools/eco_equiv.mk

rtl/intc_pkg.sv: model/gen_pkg.py model/regmap.py model/ecc.py
	python3 model/gen_pkg.py $@

rtl: rtl/intc_pkg.sv

clean:
	rm -rf $(BUILD)

# Continuous integration: function checks on the RTL beside the flow through
# detailed routing, early sign-off on the placed design, floorplan targets and
# equivalence
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_THREADS ?= 4
# --record renews runs/signoff.csv from the run, after a change that moves its figures
SIGNOFF_FLAGS ?=
CI_SIGNOFF_THREADS ?= 8
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_ECO_CHECKS ?= lock,design,bench

ci:
	$(MAKE) model-test cases eco-sources
	$(MAKE) -j 2 ci-function ci-layout

# The project's checks on damaged inputs that need no layout, each of which must fail
cases: route-check-case scan-chains-case handoff-cases bad-clock-tree eco2-ports-case

ci-function: eco-sources
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(CI_SIGNOFF_THREADS) --out build/signoff-ci
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(CI_ECO_CHECKS) -j $(CI_SIGNOFF_THREADS) --out build/signoff-ci-eco

ci-layout:
	$(MAKE) place
	$(MAKE) place-early
	$(MAKE) check-floorplan
	$(MAKE) route-check
	$(MAKE) equiv
	$(MAKE) eco-final eco-equiv eco-diff

# The whole sign-off of the current release, 1.1: the release's stages to GDS and
# views, then the ECO on that database, the sign-off command on the ECO's
# configuration, and the project's own checks on the ECO's netlist and layout. The
# own checks run even when the command fails, and the target fails when either does.
signoff:
	$(MAKE) final views equiv
	$(MAKE) eco-final eco-equiv eco-diff
	status=0; signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) eco-checks || status=1; \
	test $$status -eq 0

# Release 1.0 as it was signed, on its own configuration
signoff-release:
	$(MAKE) final views equiv
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) || status=$$?; \
	$(MAKE) checks || status=1; \
	test $$status -eq 0

.PHONY: ci-function ci-layout cases
