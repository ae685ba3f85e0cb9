# Adapazari-INTC build

TOP := adapazari_intc
BUILD := build/$(TOP)
export TOP BUILD

.PHONY: all rtl sim model synth floorplan place cts route final views handoff signoff ci clean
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

rtl/intc_pkg.sv: model/gen_pkg.py model/regmap.py model/ecc.py
	python3 model/gen_pkg.py $@

rtl: rtl/intc_pkg.sv

clean:
	rm -rf $(BUILD)

# Continuous integration: the function checks with coverage and mutants beside the
# layout leg, which runs the flow to GDS with early sign-off on the placed design, the
# floorplan targets and equivalence
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_THREADS ?= 4
# --record renews runs/signoff.csv from the run, after a change that moves its figures
SIGNOFF_FLAGS ?=
CI_SIGNOFF_THREADS ?= 8
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci:
	$(MAKE) model-test cases unit-sim
	$(MAKE) -j 2 ci-function ci-layout

# The project's checks on damaged inputs that need no layout, each of which must fail
cases: route-check-case scan-chains-case handoff-cases bad-clock-tree excerpt-paths excerpt-paths-case \
    spare-table-case

# Committed report excerpts name no machine folder
excerpt-paths:
	python3 scripts/excerpt_paths.py --check runs/*.txt

excerpt-paths-case:
	! python3 scripts/excerpt_paths.py --check tests/cases/excerpt_machine_path.txt

# A spare table with a cluster spread wider than the plan allows, which must fail
spare-table-case:
	! python3 scripts/spare_table.py --spread 10 tests/cases/spares_spread.csv

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(CI_SIGNOFF_THREADS) --out build/signoff-ci

ci-layout:
	$(MAKE) place
	$(MAKE) place-early
	$(MAKE) check-floorplan
	$(MAKE) final
	$(MAKE) equiv

# The whole sign-off: the flow to GDS and views, equivalence, the sign-off command, then
# the project's own checks on the final netlist and layout. The own checks run even when
# the command fails, and the target fails when either does.
signoff:
	$(MAKE) final views equiv
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) checks || status=1; \
	test $$status -eq 0

# The hand-off views and their manifest
handoff: final handoff-release

.PHONY: ci-function ci-layout cases excerpt-paths excerpt-paths-case spare-table-case
