# Release 1.3: spare cells on release 1.2's final database, with no change of
# function. The stage and its outputs live under $(ECO3_DIR); release 1.2's
# variables and stages come from eco/1.2/eco.mk.

ECO3_DIR := $(BUILD)/eco3
ECO3_FINAL_DIR := $(ECO3_DIR)/final
ECO3_PLAN := eco/1.3/spares.tcl
ECO3_LAYOUT_INPUTS = $(ECO3_PLAN) $(ECO2_FINAL_DIR)/$(TOP).def $(BACK_SDC_FILES) flow/spares.tcl \
    flow/settings/route.tcl flow/settings/finish.tcl scripts/clock_report.tcl $(BACK_FILES)

$(ECO3_FINAL_DIR)/spares.sha256: $(ECO2_FINAL_DIR)/$(TOP).def FORCE
	$(call stamp,$(ECO3_LAYOUT_INPUTS))

$(ECO3_FINAL_DIR)/$(TOP).def: $(ECO3_FINAL_DIR)/spares.sha256
	$(call run_stage,flow/spares.tcl,$(@D)/$(TOP).odb $@ $(@D)/$(TOP).v $(@D)/$(TOP).spef $(@D)/summary.txt $(@D)/spares.csv,\
	    RELEASE_DB=$(ECO2_FINAL_DIR)/$(TOP).odb RELEASE_SPEF=$(ECO2_FINAL_DIR)/$(TOP).spef SPARE_PLAN=$(ECO3_PLAN) \
	    SDC=$(BACK_SDC))
	@paste $(@D)/spares_before.txt $(@D)/summary.txt

$(ECO3_FINAL_DIR)/$(TOP).v $(ECO3_FINAL_DIR)/$(TOP).spef $(ECO3_FINAL_DIR)/$(TOP).odb $(ECO3_FINAL_DIR)/spares.csv: \
    $(ECO3_FINAL_DIR)/$(TOP).def
	@test -s $@ || { echo "missing $@"; exit 1; }

$(ECO3_FINAL_DIR)/check.txt: $(ECO3_FINAL_DIR)/$(TOP).def scripts/check_route.py $(wildcard $(PENDING))
	$(call check_stage,final,--log $(@D)/spares.log --skip overflow_tracks)

$(ECO3_FINAL_DIR)/$(TOP).gds: $(ECO3_FINAL_DIR)/$(TOP).def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(TOP) \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --empty 'fakeram7_.*' --out $@

$(ECO3_FINAL_DIR)/$(TOP).png: $(ECO3_FINAL_DIR)/$(TOP).def flow/picture.tcl flow/settings/kit.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) $(LAYOUT_VIEWER) flow/picture.tcl \
	    < /dev/null > $(@D)/picture.log 2>&1 || true
	@test -s $@ || { tail -n 20 $(@D)/picture.log; exit 1; }

# The layout with the spare cells marked, against release 1.2's layout
$(ECO3_FINAL_DIR)/added_cells.txt: $(ECO3_FINAL_DIR)/$(TOP).def $(ECO2_FINAL_DIR)/$(TOP).def scripts/eco_added_cells.py
	python3 scripts/eco_added_cells.py --release $(ECO2_FINAL_DIR)/$(TOP).def --eco $< --out $@

$(ECO3_FINAL_DIR)/spares.png: $(ECO3_FINAL_DIR)/added_cells.txt flow/eco_picture.tcl flow/settings/kit.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen DEF=$(ECO3_FINAL_DIR)/$(TOP).def CELLS=$< IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) \
	    $(LAYOUT_VIEWER) flow/eco_picture.tcl < /dev/null > $(@D)/spares_picture.log 2>&1 || true
	@test -s $@ || { tail -n 20 $(@D)/spares_picture.log; exit 1; }

# The table of spare cells by cluster and function, as text
$(ECO3_FINAL_DIR)/spares.txt: $(ECO3_FINAL_DIR)/spares.csv scripts/spare_table.py scripts/text_table.py
	python3 scripts/spare_table.py --spread 10 $< > $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

eco3-final: $(ECO3_FINAL_DIR)/check.txt $(ECO3_FINAL_DIR)/$(TOP).gds $(ECO3_FINAL_DIR)/$(TOP).png \
    $(ECO3_FINAL_DIR)/spares.png $(ECO3_FINAL_DIR)/spares.txt

.PHONY: eco3-final

# Equivalence of 1.3's final netlist with release 1.2's patched RTL, since the
# function is unchanged, and release 1.2's netlist against it, registers paired
ECO3_FINAL_FILES := $(foreach suffix,def v odb spef gds,-o $(ECO3_FINAL_DIR)/$(TOP).$(suffix))

eco3-equiv: eco3-final
	$(MAKE) --no-print-directory $(ECO3_FINAL_FILES) -o $(ECO2_SYNTH_NETLIST) equiv EQUIV_DIR=$(ECO3_DIR)/equiv \
	    EQUIV_NETLIST=$(ECO3_FINAL_DIR)/$(TOP).v SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)"

.PHONY: eco3-equiv

# The project's own checks on 1.3's netlist and layout, with release 1.2's RTL
ECO3_SIGNOFF_CONFIG := signoff/$(TOP)_eco3.toml
ECO3_SIGNOFF_DIR ?= build/signoff/$(TOP)_eco3
ECO3_CHECK_SETTINGS = CHECKS_DIR=build/checks-eco3 RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_DIR=$(ECO2_SYNTH_DIR) \
    FINAL_NETLIST=$(ECO3_FINAL_DIR)/$(TOP).v FINAL_DEF=$(ECO3_FINAL_DIR)/$(TOP).def \
    FINAL_CLOCK_REPORT=$(ECO3_FINAL_DIR)/clock.rpt DROP_DB=$(ECO3_FINAL_DIR)/$(TOP).odb \
    SIGNOFF_DIR=$(ECO3_SIGNOFF_DIR) SIGNOFF_CONFIG=$(ECO3_SIGNOFF_CONFIG)

eco3-checks: eco3-final
	$(MAKE) --no-print-directory $(ECO3_FINAL_FILES) checks $(ECO3_CHECK_SETTINGS)

.PHONY: eco3-checks

# Ready outputs at SS and FF, release 1.2's block against 1.3's, each corner in a
# session of its own
ECO3_PORTS_DIR := $(ECO3_DIR)/ports

$(ECO3_PORTS_DIR)/release_%.txt: $(ECO2_FINAL_DIR)/$(TOP).def constraints/$(MODEL_MODE).sdc constraints/common.sdc \
    flow/port_timing.tcl $(BACK_FILES)
	$(call port_timing,block,$*,FINAL_DB=$(ECO2_FINAL_DIR)/$(TOP).odb SPEF=$(ECO2_FINAL_DIR)/$(TOP).spef SDC=constraints/$(MODEL_MODE).sdc)

$(ECO3_PORTS_DIR)/eco_%.txt: $(ECO3_FINAL_DIR)/$(TOP).def constraints/$(MODEL_MODE).sdc constraints/common.sdc \
    flow/port_timing.tcl $(BACK_FILES)
	$(call port_timing,block,$*,FINAL_DB=$(ECO3_FINAL_DIR)/$(TOP).odb SPEF=$(ECO3_FINAL_DIR)/$(TOP).spef SDC=constraints/$(MODEL_MODE).sdc)

$(ECO3_PORTS_DIR)/ready_%.txt: $(ECO3_PORTS_DIR)/release_%.txt $(ECO3_PORTS_DIR)/eco_%.txt scripts/ready_ports.py
	python3 scripts/ready_ports.py --corner $* --before $< --after $(ECO3_PORTS_DIR)/eco_$*.txt \
	    $(addprefix --port ,$(ECO2_READY_PORTS)) > $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

eco3-ports: $(foreach corner,$(PORT_CORNERS),$(ECO3_PORTS_DIR)/ready_$(corner).txt)

.PHONY: eco3-ports

.SECONDARY: $(foreach corner,$(PORT_CORNERS),$(ECO3_PORTS_DIR)/release_$(corner).txt $(ECO3_PORTS_DIR)/eco_$(corner).txt)

# The layer comparison on release 1.2's GDS against 1.3's, whose spare cells change the
# base layers: it must fail
eco3-gds-layers-case: $(ECO3_FINAL_DIR)/$(TOP).gds $(ECO2_FINAL_DIR)/$(TOP).gds scripts/gds_layer_diff.py
	! $(KLAYOUT_PYTHON) scripts/gds_layer_diff.py --before $(ECO2_FINAL_DIR)/$(TOP).gds --after $< --top $(TOP) \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt > $(ECO3_DIR)/gds_layers_case.txt

.PHONY: eco3-gds-layers-case

# Hand-off of release 1.3 from the spare stage's database, beside release 1.2's views
# as a baseline, so that the manifest says which files the stage left as they were.
# Both carry the 1.3 sign-off record.
ECO3_SIGNOFF_NAME := $(TOP)_eco3

handoff-1.2-baseline: eco2-final
	$(MAKE) --no-print-directory $(ECO2_FINAL_FILES) handoff-release FINAL_DIR=$(ECO2_FINAL_DIR) \
	    VIEWS_DIR=$(ECO2_DIR)/views HANDOFF_DIR=$(BUILD)/handoff-1.2-base HANDOFF_WORK=$(BUILD)/handoff-1.2-base-work \
	    SYNTH_DIR=$(ECO2_SYNTH_DIR) SIGNOFF_CONFIG=$(ECO2_SIGNOFF_CONFIG) SIGNOFF_DIR=$(ECO3_SIGNOFF_DIR) \
	    SIGNOFF_NAME=$(ECO3_SIGNOFF_NAME)

handoff-1.3: eco3-final handoff-1.2-baseline
	$(MAKE) --no-print-directory $(ECO3_FINAL_FILES) handoff-release FINAL_DIR=$(ECO3_FINAL_DIR) \
	    VIEWS_DIR=$(ECO3_DIR)/views HANDOFF_DIR=$(BUILD)/handoff HANDOFF_WORK=$(BUILD)/handoff-work \
	    SYNTH_DIR=$(ECO2_SYNTH_DIR) SIGNOFF_CONFIG=$(ECO3_SIGNOFF_CONFIG) SIGNOFF_DIR=$(ECO3_SIGNOFF_DIR) \
	    SIGNOFF_NAME=$(ECO3_SIGNOFF_NAME) \
	    HANDOFF_PREVIOUS=$(BUILD)/handoff-1.2-base HANDOFF_PREVIOUS_LABEL=release_1.2

.PHONY: handoff-1.2-baseline handoff-1.3
