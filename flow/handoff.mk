# Hand-off to chip integration: the views of the final layout, the boundary
# constraints, scan and TAP data and the sign-off record in one folder, with
# notes and a manifest. The timing views are read back as a macro and their
# port timing is compared with the routed block's. Included by the top
# Makefile after flow/back.mk, whose views it copies.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
SIGNOFF_DIR ?= build/signoff/$(TOP)
SIGNOFF_NAME ?= $(TOP)
SIGNOFF_FIGURES ?= runs/signoff.csv
HANDOFF_MODES := func shift capture bist tap
HANDOFF_CORNERS := ss tt ff
comma := ,
empty :=
space := $(empty) $(empty)
HANDOFF_CORNER_ORDER := $(subst $(space),$(comma),$(HANDOFF_CORNERS))
HANDOFF_CLOCKS := clk,cfg_clk,tck
MODEL_MODE := $(VIEW_MODE)
SUPPLY_LAYER := M9
OBSTRUCTION_LAYERS := M1,M2,M3,M4,M5,M6,M7,M8,M9
EMPTY_CELLS := fakeram7_.*
WRAPPER_TOP := $(TOP)_macro

# Side outputs of earlier stages are read, not made, so that a hand-off
# never reruns the flow for them
PLAN_FILE := $(FLOORPLAN_DIR)/plan.json
CHAINS_FILE ?= $(PLACE_DIR)/chains.txt

# Layout: the GDS with its SRAMs as empty cells, and the abstract
$(HANDOFF_DIR)/layout/$(TOP).gds $(HANDOFF_WORK)/gds.json &: $(FINAL_DIR)/$(TOP).gds scripts/view_checks.py
	@mkdir -p $(HANDOFF_DIR)/layout $(HANDOFF_WORK)
	$(KLAYOUT_PYTHON) scripts/view_checks.py gds --gds $< --top $(TOP) --empty '$(EMPTY_CELLS)' \
	    --summary $(HANDOFF_WORK)/gds.json
	cp $< $(HANDOFF_DIR)/layout/$(TOP).gds

$(HANDOFF_DIR)/layout/$(TOP).lef $(HANDOFF_WORK)/lef.json &: $(VIEWS_DIR)/$(TOP).lef $(FINAL_DIR)/$(TOP).v \
    scripts/view_checks.py
	@mkdir -p $(HANDOFF_DIR)/layout $(HANDOFF_WORK)
	python3 scripts/view_checks.py lef --lef $< --top $(TOP) --netlist $(FINAL_DIR)/$(TOP).v --plan $(PLAN_FILE) \
	    --supply-layer $(SUPPLY_LAYER) --obstruction-layers $(OBSTRUCTION_LAYERS) --summary $(HANDOFF_WORK)/lef.json
	cp $< $(HANDOFF_DIR)/layout/$(TOP).lef

# Constraints of every mode at the block's ports, and the scan modes' settings
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/constraints/$(mode).sdc)

$(HANDOFF_SDC) $(HANDOFF_DIR)/test/test_modes.txt $(HANDOFF_WORK)/constraints.json &: \
    $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) constraints/common.sdc $(SIGNOFF_CONFIG) \
    signoff/$(TOP).limits.toml $(FINAL_DIR)/$(TOP).v $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/clocks_$(corner).txt) \
    scripts/boundary_sdc.py scripts/text_table.py
	@mkdir -p $(HANDOFF_DIR)/constraints $(HANDOFF_DIR)/test $(HANDOFF_WORK)
	python3 scripts/boundary_sdc.py --top $(TOP) --netlist $(FINAL_DIR)/$(TOP).v --config $(SIGNOFF_CONFIG) \
	    $(foreach corner,$(HANDOFF_CORNERS),--arrivals $(corner)=$(VIEWS_DIR)/clocks_$(corner).txt) \
	    $(foreach mode,$(HANDOFF_MODES),--mode $(mode)=constraints/$(mode).sdc) \
	    --out-dir $(HANDOFF_DIR)/constraints --settings $(HANDOFF_DIR)/test/test_modes.txt \
	    --summary $(HANDOFF_WORK)/constraints.json

# Timing models, checked for arcs against every clock
$(HANDOFF_DIR)/timing/$(TOP)_%.lib $(HANDOFF_WORK)/lib_%.json: $(VIEWS_DIR)/$(TOP)_%.lib $(HANDOFF_WORK)/constraints.json \
    scripts/view_checks.py
	@mkdir -p $(HANDOFF_DIR)/timing
	python3 scripts/view_checks.py liberty --lib $< --top $(TOP) --netlist $(FINAL_DIR)/$(TOP).v \
	    --clocks $(HANDOFF_CLOCKS) --config $(SIGNOFF_CONFIG) --sdc-summary $(HANDOFF_WORK)/constraints.json \
	    --mode $(MODEL_MODE) --summary $(HANDOFF_WORK)/lib_$*.json
	cp $< $(HANDOFF_DIR)/timing/$(TOP)_$*.lib

# One extraction serves every corner, so one SPEF
$(HANDOFF_DIR)/timing/$(TOP).spef: $(VIEWS_DIR)/$(TOP).spef
	@mkdir -p $(@D)
	cp $< $@

# Netlists without and with supply connections
$(HANDOFF_DIR)/netlist/$(TOP).v: $(VIEWS_DIR)/$(TOP).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/netlist/$(TOP)_pg.v $(HANDOFF_WORK)/netlists.json &: $(VIEWS_DIR)/$(TOP)_pg.v $(VIEWS_DIR)/$(TOP).v \
    scripts/view_checks.py
	@mkdir -p $(HANDOFF_DIR)/netlist $(HANDOFF_WORK)
	python3 scripts/view_checks.py netlists --plain $(VIEWS_DIR)/$(TOP).v --supplied $< \
	    --summary $(HANDOFF_WORK)/netlists.json
	cp $< $(HANDOFF_DIR)/netlist/$(TOP)_pg.v

# Scan chain order, every cell found in the final netlist
$(HANDOFF_DIR)/test/scan_chains.csv $(HANDOFF_WORK)/chains.json &: $(FINAL_DIR)/$(TOP).v scripts/chain_order.py
	@mkdir -p $(HANDOFF_DIR)/test $(HANDOFF_WORK)
	python3 scripts/chain_order.py --chains $(CHAINS_FILE) --netlist $< --out $(HANDOFF_DIR)/test/scan_chains.csv \
	    --summary $(HANDOFF_WORK)/chains.json

# TAP instructions from the declaration that the RTL package is generated
# from; the package must be what that declaration gives now
$(HANDOFF_DIR)/test/tap_instructions.txt: model/regmap.py model/gen_pkg.py model/ecc.py scripts/tap_map.py \
    scripts/text_table.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	python3 model/gen_pkg.py $(HANDOFF_WORK)/intc_pkg.sv
	@cmp -s $(HANDOFF_WORK)/intc_pkg.sv rtl/intc_pkg.sv \
	    || { echo "rtl/intc_pkg.sv differs from what model/gen_pkg.py writes: run make rtl"; exit 1; }
	python3 scripts/tap_map.py --top $(TOP) --out $@

# Sign-off record of the run in SIGNOFF_DIR, read again on every hand-off
HANDOFF_RECORD := $(addprefix $(HANDOFF_DIR)/signoff/,summary.txt figures.csv pending inputs.csv)

$(HANDOFF_RECORD) $(HANDOFF_WORK)/signoff.json &: $(FINAL_DIR)/$(TOP).gds scripts/signoff_record.py FORCE
	@mkdir -p $(HANDOFF_DIR)/signoff $(HANDOFF_WORK)
	python3 scripts/signoff_record.py --signoff-dir $(SIGNOFF_DIR) --record $(SIGNOFF_FIGURES) --pending $(PENDING) \
	    --def $(FINAL_DIR)/$(TOP).def --gds $(FINAL_DIR)/$(TOP).gds --synth $(SYNTH_NETLIST) --top $(TOP) \
	    --name $(SIGNOFF_NAME) \
	    --out-dir $(HANDOFF_DIR)/signoff --summary $(HANDOFF_WORK)/signoff.json

# Port timing at SS and FF: the abstract and that corner's model read back as
# the one macro of a small top, against the routed block with its
# parasitics, each in a session of one corner
PORT_CORNERS := ss ff
CORNER_NAME_ss := slow
CORNER_NAME_ff := fast

# $(call port_timing,SOURCE,CORNER,VARIABLES)
define port_timing
	@mkdir -p $(@D)
	rm -f $@
	$(FLOW_ENV) TIMING_SOURCE=$(1) CORNER=$(CORNER_NAME_$(2)) PORT_TABLE=$@ $(3) $(PNR_RUN) flow/port_timing.tcl \
	    < /dev/null > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; echo "port timing of the $(1) failed"; exit 1; }
	@test -s $@ || { tail -n 30 $(basename $@).log; echo "missing $@"; exit 1; }
endef

$(HANDOFF_WORK)/$(WRAPPER_TOP).v: $(FINAL_DIR)/$(TOP).v scripts/port_compare.py
	@mkdir -p $(@D)
	python3 scripts/port_compare.py wrapper --netlist $< --top $(TOP) --wrapper-top $(WRAPPER_TOP) --out $@

$(HANDOFF_WORK)/ports_model_%.txt: $(HANDOFF_DIR)/layout/$(TOP).lef $(HANDOFF_DIR)/timing/$(TOP)_%.lib \
    $(HANDOFF_DIR)/constraints/$(MODEL_MODE).sdc $(HANDOFF_WORK)/$(WRAPPER_TOP).v flow/port_timing.tcl $(BACK_FILES)
	$(call port_timing,model,$*,ABSTRACT_LEF=$(HANDOFF_DIR)/layout/$(TOP).lef MODEL_LIB=$(HANDOFF_DIR)/timing/$(TOP)_$*.lib \
	    WRAPPER=$(HANDOFF_WORK)/$(WRAPPER_TOP).v WRAPPER_TOP=$(WRAPPER_TOP) SDC=$(HANDOFF_DIR)/constraints/$(MODEL_MODE).sdc)

$(HANDOFF_WORK)/ports_block_%.txt: $(FINAL_DIR)/$(TOP).def constraints/$(MODEL_MODE).sdc constraints/common.sdc \
    flow/port_timing.tcl $(BACK_FILES)
	$(call port_timing,block,$*,FINAL_DB=$(FINAL_DIR)/$(TOP).odb SPEF=$(FINAL_DIR)/$(TOP).spef SDC=constraints/$(MODEL_MODE).sdc)

$(HANDOFF_DIR)/timing/port_timing_%.txt $(HANDOFF_WORK)/ports_%.json &: $(HANDOFF_WORK)/ports_model_%.txt \
    $(HANDOFF_WORK)/ports_block_%.txt $(HANDOFF_WORK)/constraints.json scripts/port_compare.py
	python3 scripts/port_compare.py table --top $(TOP) --corner $* --model $< --block $(HANDOFF_WORK)/ports_block_$*.txt \
	    --model-sdc "this folder's constraints/$(MODEL_MODE).sdc" --block-sdc "the block's own constraints/$(MODEL_MODE).sdc" \
	    --constraints $(HANDOFF_WORK)/constraints.json --mode $(MODEL_MODE) \
	    --out $(HANDOFF_DIR)/timing/port_timing_$*.txt --summary $(HANDOFF_WORK)/ports_$*.json

# Keep both sessions' tables for reading
.SECONDARY: $(foreach corner,$(PORT_CORNERS),$(addprefix $(HANDOFF_WORK)/ports_,model_$(corner).txt block_$(corner).txt))

# The models' clock-to-output delays fall from SS through TT to FF, as they
# do when each corner is written in a session of its own
$(HANDOFF_WORK)/corners.json: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/timing/$(TOP)_$(corner).lib) \
    scripts/view_checks.py
	python3 scripts/view_checks.py corners $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF_DIR)/timing/$(TOP)_$(corner).lib) \
	    --order $(HANDOFF_CORNER_ORDER) --summary $@

# Notes and manifest, written again on every hand-off for the commit
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/layout/$(TOP),.gds .lef) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/timing/$(TOP)_$(corner).lib) \
    $(HANDOFF_DIR)/timing/$(TOP).spef $(foreach corner,$(PORT_CORNERS),$(HANDOFF_DIR)/timing/port_timing_$(corner).txt) \
    $(addprefix $(HANDOFF_DIR)/netlist/$(TOP),.v _pg.v) $(HANDOFF_SDC) \
    $(addprefix $(HANDOFF_DIR)/test/,scan_chains.csv test_modes.txt tap_instructions.txt) $(HANDOFF_RECORD)

HANDOFF_SUMMARIES := $(addprefix $(HANDOFF_WORK)/,gds.json lef.json constraints.json netlists.json chains.json \
    signoff.json corners.json) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/lib_$(corner).json) \
    $(foreach corner,$(PORT_CORNERS),$(HANDOFF_WORK)/ports_$(corner).json)

$(HANDOFF_DIR)/README.txt: $(HANDOFF_FILES) $(HANDOFF_SUMMARIES) scripts/handoff_notes.py FORCE
	python3 scripts/handoff_notes.py notes --top $(TOP) --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
	    --views $(VIEWS_DIR) --build $(BUILD) --model-mode $(MODEL_MODE) --out $@

$(HANDOFF_DIR)/manifest.json: $(HANDOFF_DIR)/README.txt FORCE
	python3 scripts/handoff_notes.py manifest --top $(TOP) --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
	    $(patsubst $(HANDOFF_DIR)/%,--file %,$(HANDOFF_FILES) $<) \
	    $(if $(HANDOFF_PREVIOUS),--previous $(HANDOFF_PREVIOUS) --previous-label $(HANDOFF_PREVIOUS_LABEL)) --out $@

# The release's own hand-off; make handoff builds it from the final database
handoff-release: views $(HANDOFF_DIR)/manifest.json

# The hand-off's own checks, each seen failing on a damaged input
handoff-cases:
	@mkdir -p $(HANDOFF_WORK)/cases
	! python3 scripts/signoff_record.py --signoff-dir tests/cases/no_such_run --record $(SIGNOFF_FIGURES) \
	    --pending $(PENDING) --def /dev/null --gds /dev/null --synth /dev/null --top $(TOP) \
	    --out-dir $(HANDOFF_WORK)/cases/record --summary $(HANDOFF_WORK)/cases/record.json
	! python3 scripts/view_checks.py liberty --lib tests/cases/model_no_tck.lib --top $(TOP) \
	    --netlist tests/cases/ports_case.v --clocks $(HANDOFF_CLOCKS) --config $(SIGNOFF_CONFIG) \
	    --sdc-summary tests/cases/constraints_case.json --mode $(MODEL_MODE) --summary $(HANDOFF_WORK)/cases/lib.json
	! python3 scripts/view_checks.py lef --lef tests/cases/abstract_no_supply.lef --top $(TOP) \
	    --netlist tests/cases/ports_case.v --plan tests/cases/plan_case.json --supply-layer $(SUPPLY_LAYER) \
	    --obstruction-layers $(OBSTRUCTION_LAYERS) --summary $(HANDOFF_WORK)/cases/lef.json
	! python3 scripts/boundary_sdc.py --top $(TOP) --netlist tests/cases/ports_case.v --config $(SIGNOFF_CONFIG) \
	    $(foreach corner,$(HANDOFF_CORNERS),--arrivals $(corner)=tests/cases/clocks_case.txt) \
	    --mode func=tests/cases/func_wrong_budget.sdc --out-dir $(HANDOFF_WORK)/cases/constraints \
	    --settings $(HANDOFF_WORK)/cases/test_modes.txt
	! python3 scripts/view_checks.py corners $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=tests/cases/model_no_tck.lib) \
	    --order $(HANDOFF_CORNER_ORDER) --summary $(HANDOFF_WORK)/cases/corners.json
	! python3 scripts/port_compare.py table --top $(TOP) --corner ss --model tests/cases/ports_model_bad.txt \
	    --block tests/cases/ports_block_case.txt --model-sdc case --block-sdc case \
	    --constraints tests/cases/constraints_case.json --mode $(MODEL_MODE) --out $(HANDOFF_WORK)/cases/port_timing.txt

.PHONY: handoff-release handoff-cases
