# Release 1.2: the second functional ECO, on release 1.1's final database. Its
# patches apply on top of release 1.1's; the patched copies, their synthesis
# and the ECO's layout stages live under $(ECO2_DIR). Release 1.1's variables
# and stages come from eco/eco.mk.

ECO2_DIR := $(BUILD)/eco2
ECO2_SOURCES := $(ECO2_DIR)/sources
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/1.2/*.patch))
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2_SOURCES)/rtl/%,$(ECO_RELEASE_RTL))
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).v

# Patched copies of rtl/ and tb/, release 1.1's patches first
$(ECO2_DIR)/sources.sha256: FORCE
	$(call stamp,$(ECO2_PATCHES) $(ECO_RELEASE_RTL) $(wildcard tb/*))

$(ECO2_SOURCES)/applied: $(ECO2_DIR)/sources.sha256
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)
	cp -r rtl tb $(ECO2_SOURCES)/
	for patch_file in $(ECO2_PATCHES); do \
	    patch -d $(ECO2_SOURCES) -p1 --no-backup-if-mismatch --quiet < $$patch_file || exit 1; \
	done
	touch $@

eco2-sources: $(ECO2_SOURCES)/applied

eco2-synth: $(ECO2_SOURCES)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)"

.PHONY: eco2-sources eco2-synth

# Edits against release 1.1: its synthesized netlist, and the netlist of its final
# database. New names take their own prefix, and release 1.1's own ECO cells may
# go where they drive nothing after the change.
ECO2_PATCH_DIR := $(ECO2_DIR)/patch

$(ECO2_PATCH_DIR)/edits.tcl: eco2-synth eco-synth $(ECO_SYNTH_NETLIST) $(ECO_FINAL_DIR)/$(TOP).v scripts/eco_patch.py
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --release $(ECO_SYNTH_NETLIST) --patched $(ECO2_SYNTH_NETLIST) \
	    --database $(ECO_FINAL_DIR)/$(TOP).v $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    --patterns 196608 --changed 'u_axi_slave\.axi_(aw|w|ar)ready.*' --reuse --leaf-buffer BUFx4_ASAP7_75t_R --prefix eco2 --removable '^eco_(cell|hold)_' --tcl $@.new --json $(@D)/edits.json
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Layout: the edits on release 1.1's final database, with the same stage
ECO2_FINAL_DIR := $(ECO2_DIR)/final
ECO2_LAYOUT_INPUTS = $(ECO2_PATCH_DIR)/edits.tcl $(ECO_FINAL_DIR)/$(TOP).def $(BACK_SDC_FILES) flow/eco_function.tcl \
    flow/settings/route.tcl flow/settings/finish.tcl flow/settings/eco.tcl scripts/clock_report.tcl $(BACK_FILES)

$(ECO2_FINAL_DIR)/eco.sha256: $(ECO2_PATCH_DIR)/edits.tcl $(ECO_FINAL_DIR)/$(TOP).def FORCE
	$(call stamp,$(ECO2_LAYOUT_INPUTS))

$(ECO2_FINAL_DIR)/$(TOP).def: $(ECO2_FINAL_DIR)/eco.sha256
	$(call run_stage,flow/eco_function.tcl,$(@D)/$(TOP).odb $@ $(@D)/$(TOP).v $(@D)/$(TOP).spef $(@D)/summary.txt,\
	    RELEASE_DB=$(ECO_FINAL_DIR)/$(TOP).odb RELEASE_SPEF=$(ECO_FINAL_DIR)/$(TOP).spef EDITS=$(ECO2_PATCH_DIR)/edits.tcl \
	    SDC=$(BACK_SDC))
	@paste $(@D)/paths_before.txt $(@D)/paths_after.txt

$(ECO2_FINAL_DIR)/$(TOP).v $(ECO2_FINAL_DIR)/$(TOP).spef $(ECO2_FINAL_DIR)/$(TOP).odb: $(ECO2_FINAL_DIR)/$(TOP).def
	@test -s $@ || { echo "missing $@"; exit 1; }

$(ECO2_FINAL_DIR)/check.txt: $(ECO2_FINAL_DIR)/$(TOP).def scripts/check_route.py $(wildcard $(PENDING))
	$(call check_stage,final,--log $(@D)/eco_function.log --skip overflow_tracks)

$(ECO2_FINAL_DIR)/$(TOP).gds: $(ECO2_FINAL_DIR)/$(TOP).def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(TOP) \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --empty 'fakeram7_.*' --out $@

$(ECO2_FINAL_DIR)/$(TOP).png: $(ECO2_FINAL_DIR)/$(TOP).def flow/picture.tcl flow/settings/kit.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) $(LAYOUT_VIEWER) flow/picture.tcl \
	    < /dev/null > $(@D)/picture.log 2>&1 || true
	@test -s $@ || { tail -n 20 $(@D)/picture.log; exit 1; }

eco2-final: $(ECO2_FINAL_DIR)/check.txt $(ECO2_FINAL_DIR)/$(TOP).gds $(ECO2_FINAL_DIR)/$(TOP).png

.PHONY: eco2-final

# Equivalence of the ECO's final netlist with the patched RTL, and release 1.1's
# netlist against it, registers paired, with release 1.1's targets on 1.2's files
ECO2_FINAL_FILES := $(foreach suffix,def v odb spef gds,-o $(ECO2_FINAL_DIR)/$(TOP).$(suffix))
ECO2_AS_ECO := ECO_DIR=$(ECO2_DIR) ECO_DIFF_RELEASE=$(ECO_FINAL_DIR)/$(TOP).v

eco2-equiv: eco2-final
	$(MAKE) --no-print-directory $(ECO2_FINAL_FILES) -o $(ECO2_SYNTH_NETLIST) equiv EQUIV_DIR=$(ECO2_DIR)/equiv \
	    EQUIV_NETLIST=$(ECO2_FINAL_DIR)/$(TOP).v SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)"

eco2-diff: eco2-final
	$(MAKE) --no-print-directory $(ECO2_FINAL_FILES) $(foreach file,check.txt $(TOP).png,-o $(ECO2_FINAL_DIR)/$(file)) \
	    eco-diff $(ECO2_AS_ECO)

.PHONY: eco2-equiv eco2-diff

# The project's own checks on the ECO's final netlist and layout, with the patched RTL
ECO2_SIGNOFF_CONFIG := signoff/$(TOP)_eco2.toml
ECO2_SIGNOFF_DIR ?= build/signoff/$(TOP)_eco2
ECO2_CHECK_SETTINGS = CHECKS_DIR=build/checks-eco2 RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_DIR=$(ECO2_SYNTH_DIR) \
    FINAL_NETLIST=$(ECO2_FINAL_DIR)/$(TOP).v FINAL_DEF=$(ECO2_FINAL_DIR)/$(TOP).def \
    FINAL_CLOCK_REPORT=$(ECO2_FINAL_DIR)/clock.rpt DROP_DB=$(ECO2_FINAL_DIR)/$(TOP).odb \
    SIGNOFF_DIR=$(ECO2_SIGNOFF_DIR) SIGNOFF_CONFIG=$(ECO2_SIGNOFF_CONFIG)

eco2-checks: eco2-final
	$(MAKE) --no-print-directory $(ECO2_FINAL_FILES) checks $(ECO2_CHECK_SETTINGS)

.PHONY: eco2-checks

# Picture of the cells that the ECO added, against release 1.1's layout
$(ECO2_FINAL_DIR)/added_cells.txt: $(ECO2_FINAL_DIR)/$(TOP).def $(ECO_FINAL_DIR)/$(TOP).def scripts/eco_added_cells.py
	python3 scripts/eco_added_cells.py --release $(ECO_FINAL_DIR)/$(TOP).def --eco $< --out $@

$(ECO2_FINAL_DIR)/eco_cells.png: $(ECO2_FINAL_DIR)/added_cells.txt flow/eco_picture.tcl flow/settings/kit.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen DEF=$(ECO2_FINAL_DIR)/$(TOP).def CELLS=$< IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) \
	    $(LAYOUT_VIEWER) flow/eco_picture.tcl < /dev/null > $(@D)/eco_picture.log 2>&1 || true
	@test -s $@ || { tail -n 20 $(@D)/eco_picture.log; exit 1; }

eco2-picture: $(ECO2_FINAL_DIR)/eco_cells.png

.PHONY: eco2-picture

# The patched bench in the RTL simulator: every run on 1.2's RTL (make eco2-sim), and
# 1.2's case on release 1.1's RTL, where it must fail (make eco2-bench-on-1.1, outside CI)
ECO2_RELEASE_CASE ?= test=reset_ports

# $(call eco2_bench_binary,FOLDER,RTL_FILES)
define eco2_bench_binary
	@mkdir -p $(1)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(TB_TOP) -I$(ECO2_SOURCES)/tb --Mdir $(1)/obj -o $(TB_TOP) sim/fakeram_fault_pkg.sv $(2) \
	    sim/fakeram7_64x28.sv $(ECO2_SOURCES)/tb/kit_cell_models.sv $(ECO2_SOURCES)/tb/$(TB_TOP).sv \
	    > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
endef

$(ECO2_DIR)/tb/obj/$(TB_TOP): $(ECO2_SOURCES)/applied
	$(call eco2_bench_binary,$(ECO2_DIR)/tb,$(ECO2_RTL_FILES))

$(ECO2_DIR)/tb-1.1/obj/$(TB_TOP): $(ECO2_SOURCES)/applied $(ECO_SOURCES)/applied
	$(call eco2_bench_binary,$(ECO2_DIR)/tb-1.1,$(ECO_RTL_FILES))

eco2-sim: $(ECO2_DIR)/tb/obj/$(TB_TOP)
	@failed=0; \
	for run in $(TB_RUNS); do \
	    args="+$$(echo $$run | sed 's/:/ +/g')"; \
	    log=$(ECO2_DIR)/tb/$$(echo $$run | tr ':=' '__').log; \
	    $< $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then result=pass; \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-28s %s\n' "$$args" $$result; \
	done; \
	echo "$$failed failed"; test $$failed -eq 0

eco2-bench-on-1.1: $(ECO2_DIR)/tb-1.1/obj/$(TB_TOP)
	@args="+$$(echo $(ECO2_RELEASE_CASE) | sed 's/:/ +/g')"; log=$(ECO2_DIR)/tb-1.1/release_case.log; \
	$< $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	if grep -q "BENCH FAIL" $$log; then \
	    echo "the case fails on release 1.1's RTL, as it must; first failing lines:"; \
	    grep -m 12 "BENCH FAIL" $$log; \
	else echo "eco2-bench-on-1.1: FAIL: $(ECO2_RELEASE_CASE) passes on release 1.1's RTL"; exit 1; fi

.PHONY: eco2-sim eco2-bench-on-1.1

# Ready outputs at SS and FF, release 1.1's block against the ECO's, each corner
# in a session of its own; every ready output must keep its output budget
ECO2_PORTS_DIR := $(ECO2_DIR)/ports
ECO2_READY_PORTS := ev0_ready=383 ev1_ready=383 link_req_ready=340 axi_awready=851 axi_wready=851 axi_arready=851

$(ECO2_PORTS_DIR)/release_%.txt: $(ECO_FINAL_DIR)/$(TOP).def constraints/$(MODEL_MODE).sdc constraints/common.sdc \
    flow/port_timing.tcl $(BACK_FILES)
	$(call port_timing,block,$*,FINAL_DB=$(ECO_FINAL_DIR)/$(TOP).odb SPEF=$(ECO_FINAL_DIR)/$(TOP).spef SDC=constraints/$(MODEL_MODE).sdc)

$(ECO2_PORTS_DIR)/eco_%.txt: $(ECO2_FINAL_DIR)/$(TOP).def constraints/$(MODEL_MODE).sdc constraints/common.sdc \
    flow/port_timing.tcl $(BACK_FILES)
	$(call port_timing,block,$*,FINAL_DB=$(ECO2_FINAL_DIR)/$(TOP).odb SPEF=$(ECO2_FINAL_DIR)/$(TOP).spef SDC=constraints/$(MODEL_MODE).sdc)

$(ECO2_PORTS_DIR)/ready_%.txt: $(ECO2_PORTS_DIR)/release_%.txt $(ECO2_PORTS_DIR)/eco_%.txt scripts/ready_ports.py
	python3 scripts/ready_ports.py --corner $* --before $< --after $(ECO2_PORTS_DIR)/eco_$*.txt \
	    $(addprefix --port ,$(ECO2_READY_PORTS)) > $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

eco2-ports: $(foreach corner,$(PORT_CORNERS),$(ECO2_PORTS_DIR)/ready_$(corner).txt)

# The ready check on a table with a ready output past its budget, which must fail
eco2-ports-case:
	! python3 scripts/ready_ports.py --corner ss --before tests/cases/ports_block_case.txt \
	    --after tests/cases/ports_ready_late.txt --port ev0_ready=383

.PHONY: eco2-ports eco2-ports-case

.SECONDARY: $(foreach corner,$(PORT_CORNERS),$(ECO2_PORTS_DIR)/release_$(corner).txt $(ECO2_PORTS_DIR)/eco_$(corner).txt)

# Hand-off of release 1.2 from the ECO's database, beside release 1.1's views as a
# baseline, so that the manifest says which files the ECO left as they were. Both
# carry the 1.2 sign-off record, since release 1.1's run is not redone.
ECO2_SIGNOFF_NAME := $(TOP)_eco2

handoff-1.1-baseline: eco-final
	$(MAKE) --no-print-directory $(ECO_FINAL_FILES) handoff-release FINAL_DIR=$(ECO_FINAL_DIR) \
	    VIEWS_DIR=$(ECO_DIR)/views HANDOFF_DIR=$(BUILD)/handoff-1.1-base HANDOFF_WORK=$(BUILD)/handoff-1.1-base-work \
	    SYNTH_DIR=$(ECO_SYNTH_DIR) SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_DIR=$(ECO2_SIGNOFF_DIR) \
	    SIGNOFF_NAME=$(ECO2_SIGNOFF_NAME)

handoff-1.2: eco2-final handoff-1.1-baseline
	$(MAKE) --no-print-directory $(ECO2_FINAL_FILES) handoff-release FINAL_DIR=$(ECO2_FINAL_DIR) \
	    VIEWS_DIR=$(ECO2_DIR)/views HANDOFF_DIR=$(BUILD)/handoff HANDOFF_WORK=$(BUILD)/handoff-work \
	    SYNTH_DIR=$(ECO2_SYNTH_DIR) SIGNOFF_CONFIG=$(ECO2_SIGNOFF_CONFIG) SIGNOFF_DIR=$(ECO2_SIGNOFF_DIR) \
	    SIGNOFF_NAME=$(ECO2_SIGNOFF_NAME) \
	    HANDOFF_PREVIOUS=$(BUILD)/handoff-1.1-base HANDOFF_PREVIOUS_LABEL=release_1.1

.PHONY: handoff-1.1-baseline handoff-1.2
