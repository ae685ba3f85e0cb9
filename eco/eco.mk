# Release 1.1: the functional ECO on the release's final database. The release
# keeps its own sources and stages; the patched copies, their synthesis and the
# ECO's layout stages live under $(ECO_DIR).

ECO_DIR := $(BUILD)/eco
ECO_SOURCES := $(ECO_DIR)/sources
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RELEASE_RTL := rtl/intc_pkg.sv $(filter-out rtl/intc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(ECO_RELEASE_RTL))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

# Patched copies of rtl/ and tb/
$(ECO_DIR)/sources.sha256: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_RELEASE_RTL) $(wildcard tb/*))

$(ECO_SOURCES)/applied: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch_file in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --quiet < $$patch_file || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SOURCES)/applied

# Synthesis of the patched RTL, with the release's script and settings; the
# nested make reruns it only when an input's content changes
eco-synth: $(ECO_SOURCES)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-sources eco-synth

# Edits: the changed registers and their input cones, against the release database
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT,\
    $(firstword $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

$(ECO_PATCH_DIR)/edits.tcl: eco-synth $(SYNTH_NETLIST) $(FINAL_DIR)/$(TOP).v scripts/eco_patch.py
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --release $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	    --database $(FINAL_DIR)/$(TOP).v $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    --tcl $@.new --json $(@D)/edits.json
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Layout: the edits on the release's final database, routed and filled
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_LAYOUT_INPUTS = $(ECO_PATCH_DIR)/edits.tcl $(FINAL_DIR)/$(TOP).def $(BACK_SDC_FILES) flow/eco_function.tcl \
    flow/settings/route.tcl flow/settings/finish.tcl flow/settings/eco.tcl scripts/clock_report.tcl $(BACK_FILES)

$(ECO_FINAL_DIR)/eco.sha256: $(ECO_PATCH_DIR)/edits.tcl $(FINAL_DIR)/$(TOP).def FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS))

$(ECO_FINAL_DIR)/$(TOP).def: $(ECO_FINAL_DIR)/eco.sha256
	$(call run_stage,flow/eco_function.tcl,$(@D)/$(TOP).odb $@ $(@D)/$(TOP).v $(@D)/$(TOP).spef $(@D)/summary.txt,\
	    RELEASE_DB=$(FINAL_DIR)/$(TOP).odb RELEASE_SPEF=$(FINAL_DIR)/$(TOP).spef EDITS=$(ECO_PATCH_DIR)/edits.tcl \
	    SDC=$(BACK_SDC))
	@paste $(@D)/paths_before.txt $(@D)/paths_after.txt

$(ECO_FINAL_DIR)/$(TOP).v $(ECO_FINAL_DIR)/$(TOP).spef $(ECO_FINAL_DIR)/$(TOP).odb: $(ECO_FINAL_DIR)/$(TOP).def
	@test -s $@ || { echo "missing $@"; exit 1; }

$(ECO_FINAL_DIR)/check.txt: $(ECO_FINAL_DIR)/$(TOP).def scripts/check_route.py $(wildcard $(PENDING))
	$(call check_stage,final,--log $(@D)/eco_function.log --skip overflow_tracks)

$(ECO_FINAL_DIR)/$(TOP).gds: $(ECO_FINAL_DIR)/$(TOP).def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(TOP) \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --empty 'fakeram7_.*' --out $@

$(ECO_FINAL_DIR)/$(TOP).png: $(ECO_FINAL_DIR)/$(TOP).def flow/picture.tcl flow/settings/kit.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) $(LAYOUT_VIEWER) flow/picture.tcl \
	    < /dev/null > $(@D)/picture.log 2>&1 || true
	@test -s $@ || { tail -n 20 $(@D)/picture.log; exit 1; }

eco-final: $(ECO_FINAL_DIR)/check.txt $(ECO_FINAL_DIR)/$(TOP).gds $(ECO_FINAL_DIR)/$(TOP).png

.PHONY: eco-final

# Equivalence of the ECO's final netlist with the patched RTL, as for the release.
# The nested make takes the ECO's files as they stand and rebuilds none of them.
ECO_EQUIV_FILES := -o $(ECO_FINAL_DIR)/$(TOP).v -o $(ECO_FINAL_DIR)/$(TOP).def -o $(ECO_SYNTH_NETLIST)

eco-equiv: eco-final
	$(MAKE) --no-print-directory $(ECO_EQUIV_FILES) equiv EQUIV_DIR=$(ECO_DIR)/equiv \
	    EQUIV_NETLIST=$(ECO_FINAL_DIR)/$(TOP).v SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-equiv

# Hand-off of release 1.1 (make handoff-1.1) from the ECO's database, beside release 1.0's views as a
# baseline, so that the manifest says which files the ECO left as they were. The
# baseline carries the 1.1 sign-off record, since release 1.0's run is not redone.
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_DIR ?= build/signoff/$(TOP)_eco
ECO_FINAL_FILES := $(foreach suffix,def v odb spef gds,-o $(ECO_FINAL_DIR)/$(TOP).$(suffix))
RELEASE_FINAL_FILES := $(foreach suffix,def v odb spef gds,-o $(FINAL_DIR)/$(TOP).$(suffix))

handoff-baseline: final views
	$(MAKE) --no-print-directory $(RELEASE_FINAL_FILES) handoff-release HANDOFF_DIR=$(BUILD)/handoff-1.0 \
	    HANDOFF_WORK=$(BUILD)/handoff-1.0-work SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) SIGNOFF_NAME=$(TOP)_eco

handoff-1.1: eco-final handoff-baseline
	$(MAKE) --no-print-directory $(ECO_FINAL_FILES) handoff-release FINAL_DIR=$(ECO_FINAL_DIR) \
	    VIEWS_DIR=$(ECO_DIR)/views HANDOFF_DIR=$(BUILD)/handoff-1.1 HANDOFF_WORK=$(BUILD)/handoff-1.1-work \
	    SYNTH_DIR=$(ECO_SYNTH_DIR) SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
	    SIGNOFF_NAME=$(TOP)_eco \
	    HANDOFF_PREVIOUS=$(BUILD)/handoff-1.0 HANDOFF_PREVIOUS_LABEL=release_1.0

.PHONY: handoff-baseline handoff-1.1

# The project's own checks on the ECO's final netlist and layout, with the patched RTL
ECO_CHECK_SETTINGS = CHECKS_DIR=build/checks-eco RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
    FINAL_NETLIST=$(ECO_FINAL_DIR)/$(TOP).v FINAL_DEF=$(ECO_FINAL_DIR)/$(TOP).def \
    FINAL_CLOCK_REPORT=$(ECO_FINAL_DIR)/clock.rpt DROP_DB=$(ECO_FINAL_DIR)/$(TOP).odb \
    SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG)

eco-checks: eco-final
	$(MAKE) --no-print-directory $(ECO_FINAL_FILES) checks $(ECO_CHECK_SETTINGS)

.PHONY: eco-checks

# Picture of the cells that the ECO added, highlighted where they stand
$(ECO_FINAL_DIR)/added_cells.txt: $(ECO_FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).def scripts/eco_added_cells.py
	python3 scripts/eco_added_cells.py --release $(FINAL_DIR)/$(TOP).def --eco $< --out $@

$(ECO_FINAL_DIR)/eco_cells.png: $(ECO_FINAL_DIR)/added_cells.txt flow/eco_picture.tcl flow/settings/kit.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_FINAL_DIR)/$(TOP).def CELLS=$< IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) \
	    $(LAYOUT_VIEWER) flow/eco_picture.tcl < /dev/null > $(@D)/eco_picture.log 2>&1 || true
	@test -s $@ || { tail -n 20 $(@D)/eco_picture.log; exit 1; }

eco-picture: $(ECO_FINAL_DIR)/eco_cells.png

.PHONY: eco-picture

# The patched bench, in the RTL simulator as sign-off runs it: every run on the patched
# RTL (make eco-sim), and the ECO's case on release 1.0's RTL, where it must fail
# (make eco-bench-on-release, outside CI)
ECO_TB_RUNS := $(TB_RUNS)
ECO_RELEASE_CASE := test=reset_axi

# $(call eco_bench_binary,FOLDER,RTL_FILES)
define eco_bench_binary
	@mkdir -p $(1)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(TB_TOP) -I$(ECO_SOURCES)/tb --Mdir $(1)/obj -o $(TB_TOP) sim/fakeram_fault_pkg.sv $(2) \
	    sim/fakeram7_64x28.sv $(ECO_SOURCES)/tb/kit_cell_models.sv $(ECO_SOURCES)/tb/$(TB_TOP).sv \
	    > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
endef

$(ECO_DIR)/tb/obj/$(TB_TOP): $(ECO_SOURCES)/applied
	$(call eco_bench_binary,$(ECO_DIR)/tb,$(ECO_RTL_FILES))

$(ECO_DIR)/tb-release/obj/$(TB_TOP): $(ECO_SOURCES)/applied $(ECO_RELEASE_RTL)
	$(call eco_bench_binary,$(ECO_DIR)/tb-release,$(ECO_RELEASE_RTL))

eco-sim: $(ECO_DIR)/tb/obj/$(TB_TOP)
	@failed=0; \
	for run in $(ECO_TB_RUNS); do \
	    args="+$$(echo $$run | sed 's/:/ +/g')"; \
	    log=$(ECO_DIR)/tb/$$(echo $$run | tr ':=' '__').log; \
	    $< $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then result=pass; \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-28s %s\n' "$$args" $$result; \
	done; \
	echo "$$failed failed"; test $$failed -eq 0

eco-bench-on-release: $(ECO_DIR)/tb-release/obj/$(TB_TOP)
	@args="+$$(echo $(ECO_RELEASE_CASE) | sed 's/:/ +/g')"; log=$(ECO_DIR)/tb-release/release_case.log; \
	$< $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	if grep -q "BENCH FAIL" $$log; then \
	    echo "the case fails on release 1.0's RTL, as it must; first failing lines:"; \
	    grep -m 12 "BENCH FAIL" $$log; \
	else echo "eco-bench-on-release: FAIL: $(ECO_RELEASE_CASE) passes on release 1.0's RTL"; exit 1; fi

.PHONY: eco-sim eco-bench-on-release
