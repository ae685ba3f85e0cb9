# Release 1.4: the test-mode reset fix as a metal-only ECO on release 1.3's spare
# cells. Its patches apply on top of release 1.2's; the patched copies, their
# synthesis and the ECO's layout stages live under $(ECO4_DIR). Release 1.3's
# function is release 1.2's, so its RTL and synthesis are release 1.2's.

ECO4_DIR := $(BUILD)/eco4
ECO4_SOURCES := $(ECO4_DIR)/sources
ECO4_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/1.4/*.patch))
ECO4_RTL_FILES := $(patsubst rtl/%,$(ECO4_SOURCES)/rtl/%,$(ECO_RELEASE_RTL))
ECO4_SYNTH_DIR := $(ECO4_DIR)/synth
ECO4_SYNTH_NETLIST := $(ECO4_SYNTH_DIR)/$(TOP).v

# Patched copies of rtl/ and tb/, the patches of releases 1.1 and 1.2 first
$(ECO4_DIR)/sources.sha256: FORCE
	$(call stamp,$(ECO4_PATCHES) $(ECO_RELEASE_RTL) $(wildcard tb/*))

$(ECO4_SOURCES)/applied: $(ECO4_DIR)/sources.sha256
	rm -rf $(ECO4_SOURCES)
	mkdir -p $(ECO4_SOURCES)
	cp -r rtl tb $(ECO4_SOURCES)/
	for patch_file in $(ECO4_PATCHES); do \
	    patch -d $(ECO4_SOURCES) -p1 --no-backup-if-mismatch --quiet < $$patch_file || exit 1; \
	done
	touch $@

eco4-sources: $(ECO4_SOURCES)/applied

eco4-synth: $(ECO4_SOURCES)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO4_SYNTH_DIR) RTL_FILES="$(ECO4_RTL_FILES)"

.PHONY: eco4-sources eco4-synth

# The patched bench in the RTL simulator: every run on 1.4's RTL (make eco4-sim), and
# 1.4's case on release 1.3's RTL, which is release 1.2's, where it must fail
# (make eco4-bench-on-1.3, outside CI)
ECO4_RELEASE_CASE ?= test=reset_test_mode

# $(call eco4_bench_binary,FOLDER,RTL_FILES)
define eco4_bench_binary
	@mkdir -p $(1)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(TB_TOP) -I$(ECO4_SOURCES)/tb --Mdir $(1)/obj -o $(TB_TOP) sim/fakeram_fault_pkg.sv $(2) \
	    sim/fakeram7_64x28.sv $(ECO4_SOURCES)/tb/kit_cell_models.sv $(ECO4_SOURCES)/tb/$(TB_TOP).sv \
	    > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
endef

$(ECO4_DIR)/tb/obj/$(TB_TOP): $(ECO4_SOURCES)/applied
	$(call eco4_bench_binary,$(ECO4_DIR)/tb,$(ECO4_RTL_FILES))

$(ECO4_DIR)/tb-1.3/obj/$(TB_TOP): $(ECO4_SOURCES)/applied $(ECO2_SOURCES)/applied
	$(call eco4_bench_binary,$(ECO4_DIR)/tb-1.3,$(ECO2_RTL_FILES))

eco4-sim: $(ECO4_DIR)/tb/obj/$(TB_TOP)
	@failed=0; \
	for run in $(TB_RUNS); do \
	    args="+$$(echo $$run | sed 's/:/ +/g')"; \
	    log=$(ECO4_DIR)/tb/$$(echo $$run | tr ':=' '__').log; \
	    $< $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then result=pass; \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-28s %s\n' "$$args" $$result; \
	done; \
	echo "$$failed failed"; test $$failed -eq 0

eco4-bench-on-1.3: $(ECO4_DIR)/tb-1.3/obj/$(TB_TOP)
	@args="+$$(echo $(ECO4_RELEASE_CASE) | sed 's/:/ +/g')"; log=$(ECO4_DIR)/tb-1.3/release_case.log; \
	$< $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	if grep -q "BENCH FAIL" $$log; then \
	    echo "the case fails on release 1.3's RTL, as it must; first failing lines:"; \
	    grep -m 12 "BENCH FAIL" $$log; \
	else echo "eco4-bench-on-1.3: FAIL: $(ECO4_RELEASE_CASE) passes on release 1.3's RTL"; exit 1; fi

.PHONY: eco4-sim eco4-bench-on-1.3

# Layout: the change on release 1.3's spare cells, in metal alone
ECO4_FINAL_DIR := $(ECO4_DIR)/final
ECO4_CHANGE := eco/1.4/change.tcl
ECO4_LAYOUT_INPUTS = $(ECO4_CHANGE) $(ECO3_PLAN) $(ECO3_FINAL_DIR)/$(TOP).def $(BACK_SDC_FILES) flow/metal_eco.tcl \
    flow/settings/route.tcl flow/settings/finish.tcl flow/settings/eco.tcl scripts/clock_report.tcl scripts/net_layers.py \
    $(BACK_FILES)

$(ECO4_FINAL_DIR)/eco.sha256: $(ECO3_FINAL_DIR)/$(TOP).def FORCE
	$(call stamp,$(ECO4_LAYOUT_INPUTS))

$(ECO4_FINAL_DIR)/$(TOP).def: $(ECO4_FINAL_DIR)/eco.sha256
	$(call run_stage,flow/metal_eco.tcl,$(@D)/$(TOP).odb $@ $(@D)/$(TOP).v $(@D)/$(TOP).spef $(@D)/summary.txt $(@D)/edits.json,\
	    RELEASE_DB=$(ECO3_FINAL_DIR)/$(TOP).odb RELEASE_SPEF=$(ECO3_FINAL_DIR)/$(TOP).spef SPARE_PLAN=$(ECO3_PLAN) \
	    CHANGE=$(ECO4_CHANGE) SDC=$(BACK_SDC))
	@paste $(@D)/paths_before.txt $(@D)/paths_after.txt
	python3 scripts/net_layers.py $@ --nets $(@D)/rerouted.txt > $(@D)/layers.txt
	@cat $(@D)/mapped.txt $(@D)/layers.txt

$(ECO4_FINAL_DIR)/$(TOP).v $(ECO4_FINAL_DIR)/$(TOP).spef $(ECO4_FINAL_DIR)/$(TOP).odb $(ECO4_FINAL_DIR)/edits.json: \
    $(ECO4_FINAL_DIR)/$(TOP).def
	@test -s $@ || { echo "missing $@"; exit 1; }

$(ECO4_FINAL_DIR)/check.txt: $(ECO4_FINAL_DIR)/$(TOP).def scripts/check_route.py $(wildcard $(PENDING))
	$(call check_stage,final,--log $(@D)/metal_eco.log --skip overflow_tracks)

$(ECO4_FINAL_DIR)/$(TOP).gds: $(ECO4_FINAL_DIR)/$(TOP).def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(TOP) \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --empty 'fakeram7_.*' --out $@

$(ECO4_FINAL_DIR)/$(TOP).png: $(ECO4_FINAL_DIR)/$(TOP).def flow/picture.tcl flow/settings/kit.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) $(LAYOUT_VIEWER) flow/picture.tcl \
	    < /dev/null > $(@D)/picture.log 2>&1 || true
	@test -s $@ || { tail -n 20 $(@D)/picture.log; exit 1; }

# GDS layers that differ from release 1.3's: the masks that the fix re-cuts
$(ECO4_FINAL_DIR)/gds_layers.txt: $(ECO4_FINAL_DIR)/$(TOP).gds $(ECO3_FINAL_DIR)/$(TOP).gds scripts/gds_layer_diff.py
	$(KLAYOUT_PYTHON) scripts/gds_layer_diff.py --before $(ECO3_FINAL_DIR)/$(TOP).gds --after $< --top $(TOP) \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt > $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

eco4-final: $(ECO4_FINAL_DIR)/check.txt $(ECO4_FINAL_DIR)/$(TOP).gds $(ECO4_FINAL_DIR)/$(TOP).png $(ECO4_FINAL_DIR)/gds_layers.txt

.PHONY: eco4-final

# Equivalence of 1.4's final netlist with its patched RTL, and release 1.3's netlist
# against it, registers paired
ECO4_FINAL_FILES := $(foreach suffix,def v odb spef gds,-o $(ECO4_FINAL_DIR)/$(TOP).$(suffix))
ECO4_AS_ECO := ECO_DIR=$(ECO4_DIR) ECO_FINAL_DIR=$(ECO4_FINAL_DIR) ECO_PATCH_DIR=$(ECO4_FINAL_DIR) \
    ECO_DIFF_RELEASE=$(ECO3_FINAL_DIR)/$(TOP).v

eco4-equiv: eco4-final eco4-synth
	$(MAKE) --no-print-directory $(ECO4_FINAL_FILES) -o $(ECO4_SYNTH_NETLIST) equiv EQUIV_DIR=$(ECO4_DIR)/equiv \
	    EQUIV_NETLIST=$(ECO4_FINAL_DIR)/$(TOP).v SYNTH_DIR=$(ECO4_SYNTH_DIR) RTL_FILES="$(ECO4_RTL_FILES)"

eco4-diff: eco4-final
	$(MAKE) --no-print-directory $(ECO4_FINAL_FILES) $(foreach file,check.txt $(TOP).png gds_layers.txt edits.json,-o $(ECO4_FINAL_DIR)/$(file)) \
	    eco-diff $(ECO4_AS_ECO)

.PHONY: eco4-equiv eco4-diff

# The project's own checks on 1.4's netlist and layout, with the patched RTL
ECO4_SIGNOFF_CONFIG := signoff/$(TOP)_eco4.toml
ECO4_SIGNOFF_DIR ?= build/signoff/$(TOP)_eco4
ECO4_CHECK_SETTINGS = CHECKS_DIR=build/checks-eco4 RTL_FILES="$(ECO4_RTL_FILES)" SYNTH_DIR=$(ECO4_SYNTH_DIR) \
    FINAL_NETLIST=$(ECO4_FINAL_DIR)/$(TOP).v FINAL_DEF=$(ECO4_FINAL_DIR)/$(TOP).def \
    FINAL_CLOCK_REPORT=$(ECO4_FINAL_DIR)/clock.rpt DROP_DB=$(ECO4_FINAL_DIR)/$(TOP).odb \
    SIGNOFF_DIR=$(ECO4_SIGNOFF_DIR) SIGNOFF_CONFIG=$(ECO4_SIGNOFF_CONFIG)

eco4-checks: eco4-final eco4-synth
	$(MAKE) --no-print-directory $(ECO4_FINAL_FILES) checks $(ECO4_CHECK_SETTINGS)

.PHONY: eco4-checks

# Ready outputs at SS and FF, release 1.3's block against 1.4's
ECO4_PORTS_DIR := $(ECO4_DIR)/ports

$(ECO4_PORTS_DIR)/eco_%.txt: $(ECO4_FINAL_DIR)/$(TOP).def constraints/$(MODEL_MODE).sdc constraints/common.sdc \
    flow/port_timing.tcl $(BACK_FILES)
	$(call port_timing,block,$*,FINAL_DB=$(ECO4_FINAL_DIR)/$(TOP).odb SPEF=$(ECO4_FINAL_DIR)/$(TOP).spef SDC=constraints/$(MODEL_MODE).sdc)

$(ECO4_PORTS_DIR)/ready_%.txt: $(ECO3_PORTS_DIR)/eco_%.txt $(ECO4_PORTS_DIR)/eco_%.txt scripts/ready_ports.py
	python3 scripts/ready_ports.py --corner $* --before $< --after $(ECO4_PORTS_DIR)/eco_$*.txt \
	    $(addprefix --port ,$(ECO2_READY_PORTS)) > $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

eco4-ports: $(foreach corner,$(PORT_CORNERS),$(ECO4_PORTS_DIR)/ready_$(corner).txt)

.PHONY: eco4-ports

.SECONDARY: $(foreach corner,$(PORT_CORNERS),$(ECO4_PORTS_DIR)/eco_$(corner).txt)

# Picture of the spare cells that the change used, on 1.4's layout
$(ECO4_FINAL_DIR)/used_spares.txt: $(ECO4_FINAL_DIR)/$(TOP).def
	awk 'NR > 1 { print $$3 }' $(ECO4_FINAL_DIR)/mapped.txt > $@
	@test -s $@ || { echo "no spare used"; exit 1; }

$(ECO4_FINAL_DIR)/eco_cells.png: $(ECO4_FINAL_DIR)/used_spares.txt flow/eco_picture.tcl flow/settings/kit.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen DEF=$(ECO4_FINAL_DIR)/$(TOP).def CELLS=$< IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) \
	    $(LAYOUT_VIEWER) flow/eco_picture.tcl < /dev/null > $(@D)/eco_picture.log 2>&1 || true
	@test -s $@ || { tail -n 20 $(@D)/eco_picture.log; exit 1; }

eco4-picture: $(ECO4_FINAL_DIR)/eco_cells.png

.PHONY: eco4-picture

# Hand-off of release 1.4 from the metal fix's database, beside release 1.3's views as
# a baseline, so that the manifest says which files the fix left as they were. Both
# carry the 1.4 sign-off record.
ECO4_SIGNOFF_NAME := $(TOP)_eco4

# Every release's hand-off writes the same folders, and make would keep a view that is newer
# than another release's input, so each hand-off starts from empty folders
handoff-1.3-baseline: eco3-final
	rm -rf $(BUILD)/handoff-1.3-base $(BUILD)/handoff-1.3-base-work
	$(MAKE) --no-print-directory $(ECO3_FINAL_FILES) handoff-release FINAL_DIR=$(ECO3_FINAL_DIR) \
	    VIEWS_DIR=$(ECO3_DIR)/views HANDOFF_DIR=$(BUILD)/handoff-1.3-base HANDOFF_WORK=$(BUILD)/handoff-1.3-base-work \
	    SYNTH_DIR=$(ECO2_SYNTH_DIR) SIGNOFF_CONFIG=$(ECO3_SIGNOFF_CONFIG) SIGNOFF_DIR=$(ECO4_SIGNOFF_DIR) \
	    SIGNOFF_NAME=$(ECO4_SIGNOFF_NAME)

handoff: eco4-final eco4-synth handoff-1.3-baseline
	rm -rf $(BUILD)/handoff $(BUILD)/handoff-work
	$(MAKE) --no-print-directory $(ECO4_FINAL_FILES) handoff-release FINAL_DIR=$(ECO4_FINAL_DIR) \
	    VIEWS_DIR=$(ECO4_DIR)/views HANDOFF_DIR=$(BUILD)/handoff HANDOFF_WORK=$(BUILD)/handoff-work \
	    SYNTH_DIR=$(ECO4_SYNTH_DIR) SIGNOFF_CONFIG=$(ECO4_SIGNOFF_CONFIG) SIGNOFF_DIR=$(ECO4_SIGNOFF_DIR) \
	    SIGNOFF_NAME=$(ECO4_SIGNOFF_NAME) \
	    HANDOFF_PREVIOUS=$(BUILD)/handoff-1.3-base HANDOFF_PREVIOUS_LABEL=release_1.3

.PHONY: handoff-1.3-baseline handoff

# Unit bench of the reset synchronizer, which sees the ahead copy that no port shows
# (make eco4-unit; the hand mutants run it beside the bench case)
# $(call eco4_unit_binary,FOLDER,SYNCHRONIZER_RTL)
define eco4_unit_binary
	@mkdir -p $(1)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module reset_sync_tb \
	    --Mdir $(1)/unit -o reset_sync_tb $(ECO4_SOURCES)/tb/kit_cell_models.sv $(2) eco/1.4/reset_sync_tb.sv \
	    > $(1)/unit_build.log 2>&1 || { tail -n 40 $(1)/unit_build.log; exit 1; }
endef

$(ECO4_DIR)/unit/unit/reset_sync_tb: $(ECO4_SOURCES)/applied eco/1.4/reset_sync_tb.sv
	$(call eco4_unit_binary,$(ECO4_DIR)/unit,$(ECO4_SOURCES)/rtl/intc_reset_sync.sv)

eco4-unit: $(ECO4_DIR)/unit/unit/reset_sync_tb
	@$< > $(ECO4_DIR)/unit/unit.log 2>&1; tail -n 1 $(ECO4_DIR)/unit/unit.log; \
	grep -q "^BENCH PASS" $(ECO4_DIR)/unit/unit.log && ! grep -q "^BENCH FAIL" $(ECO4_DIR)/unit/unit.log

# The unit bench on release 1.3's synchronizer, where test mode must fail it
$(ECO4_DIR)/unit-1.3/unit/reset_sync_tb: $(ECO4_SOURCES)/applied $(ECO2_SOURCES)/applied eco/1.4/reset_sync_tb.sv
	$(call eco4_unit_binary,$(ECO4_DIR)/unit-1.3,$(ECO2_SOURCES)/rtl/intc_reset_sync.sv)

eco4-unit-on-1.3: $(ECO4_DIR)/unit-1.3/unit/reset_sync_tb
	@$< > $(ECO4_DIR)/unit-1.3/unit.log 2>&1; \
	if grep -q "^BENCH FAIL" $(ECO4_DIR)/unit-1.3/unit.log; then echo "the unit bench fails on release 1.3's synchronizer, as it must:"; \
	grep -m 4 "^BENCH FAIL" $(ECO4_DIR)/unit-1.3/unit.log; \
	else echo "eco4-unit-on-1.3: FAIL: the unit bench passes on release 1.3"; exit 1; fi

.PHONY: eco4-unit eco4-unit-on-1.3
