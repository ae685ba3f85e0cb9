# Physical flow from the placed database: clock tree, routing, ECO, fill, spare
# cells, GDS, picture and hand-off views. Included by the top Makefile after
# flow/flow.mk, whose stamp and run_stage it uses.

CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
VIEWS_DIR := $(BUILD)/views
BACK_SDC ?= $(PLACE_SDC)
PENDING ?= signoff/pending
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_WIDTH ?= 900

BACK_FILES := $(KIT_FILES) flow/backend.tcl
BACK_SDC_FILES := $(BACK_SDC) constraints/common.sdc

# A stage check prints the summary as a table and fails on what signoff/pending
# does not list; the table is kept only when the check passes.
define check_stage
	python3 scripts/check_route.py --stage $(1) --summary $(@D)/summary.txt --pending $(PENDING) $(2) \
	    > $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@
endef

# Clock tree, then setup and hold repair
CTS_INPUTS = $(PLACE_DIR)/place.def $(BACK_SDC_FILES) flow/cts.tcl flow/settings/cts.tcl \
    scripts/clock_report.tcl $(BACK_FILES)

$(CTS_DIR)/cts.sha256: $(PLACE_DIR)/place.def FORCE
	$(call stamp,$(CTS_INPUTS))

$(CTS_DIR)/cts.def: $(CTS_DIR)/cts.sha256
	$(call run_stage,flow/cts.tcl,$(@D)/cts.odb $@ $(@D)/summary.txt $(@D)/clock.rpt,\
	    PLACE_DB=$(PLACE_DIR)/place.odb SDC=$(BACK_SDC))
	@cat $(@D)/summary.txt
	@sed -n '1,/^$$/p' $(@D)/clock.rpt

cts: $(CTS_DIR)/cts.def

# Global and detailed route
ROUTE_INPUTS = $(CTS_DIR)/cts.def $(BACK_SDC_FILES) flow/route.tcl flow/settings/route.tcl $(BACK_FILES)

$(ROUTE_DIR)/route.sha256: $(CTS_DIR)/cts.def FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(ROUTE_DIR)/route.def: $(ROUTE_DIR)/route.sha256
	$(call run_stage,flow/route.tcl,$(@D)/route.odb $@ $(@D)/route.spef $(@D)/summary.txt,\
	    CTS_DB=$(CTS_DIR)/cts.odb SDC=$(BACK_SDC) PENDING=$(PENDING))

$(ROUTE_DIR)/check.txt: $(ROUTE_DIR)/route.def scripts/check_route.py $(wildcard $(PENDING))
	$(call check_stage,route,--log $(@D)/route.log)

route: $(ROUTE_DIR)/check.txt
route-check: $(ROUTE_DIR)/check.txt

# ECO on the routed database
ECO_INPUTS = $(ROUTE_DIR)/route.def $(BACK_SDC_FILES) flow/eco.tcl flow/settings/route.tcl \
    flow/settings/finish.tcl $(BACK_FILES)

$(ROUTE_DIR)/eco.sha256: $(ROUTE_DIR)/route.def FORCE
	$(call stamp,$(ECO_INPUTS))

$(ROUTE_DIR)/eco.def: $(ROUTE_DIR)/eco.sha256
	$(call run_stage,flow/eco.tcl,$(@D)/eco.odb $@ $(@D)/eco.spef $(@D)/$(TOP).v $(@D)/eco_after.txt,\
	    ROUTED_DB=$(@D)/route.odb ROUTED_SPEF=$(@D)/route.spef SDC=$(BACK_SDC))
	@paste $(@D)/eco_before.txt $(@D)/eco_after.txt

$(ROUTE_DIR)/$(TOP).v $(ROUTE_DIR)/eco.odb $(ROUTE_DIR)/eco.spef: $(ROUTE_DIR)/eco.def
	@test -s $@ || { echo "missing $@"; exit 1; }

eco: $(ROUTE_DIR)/eco.def

# Fill, with the database, DEF, netlist and parasitics
FINISH_DIR := $(BUILD)/finish
FINISH_INPUTS = $(ROUTE_DIR)/eco.def $(BACK_SDC_FILES) flow/finish.tcl flow/settings/finish.tcl \
    scripts/clock_report.tcl $(BACK_FILES)

$(FINISH_DIR)/finish.sha256: $(ROUTE_DIR)/eco.def FORCE
	$(call stamp,$(FINISH_INPUTS))

$(FINISH_DIR)/$(TOP).def: $(FINISH_DIR)/finish.sha256
	$(call run_stage,flow/finish.tcl,$(@D)/$(TOP).odb $@ $(@D)/$(TOP).v $(@D)/$(TOP).spef $(@D)/summary.txt,\
	    ROUTED_DB=$(ROUTE_DIR)/eco.odb SDC=$(BACK_SDC))

$(FINISH_DIR)/$(TOP).v $(FINISH_DIR)/$(TOP).spef $(FINISH_DIR)/$(TOP).odb: $(FINISH_DIR)/$(TOP).def
	@test -s $@ || { echo "missing $@"; exit 1; }

$(FINISH_DIR)/check.txt: $(FINISH_DIR)/$(TOP).def scripts/check_route.py $(wildcard $(PENDING))
	$(call check_stage,final,--log $(@D)/finish.log --skip overflow_tracks)

# Spare cells on the filled database, placed on free sites with every other cell
# locked; only their tie nets are routed. This is the final database.
SPARE_PLAN := flow/settings/spares.tcl
FINAL_INPUTS = $(FINISH_DIR)/$(TOP).def $(SPARE_PLAN) $(BACK_SDC_FILES) flow/spares.tcl flow/settings/route.tcl \
    flow/settings/finish.tcl scripts/clock_report.tcl $(BACK_FILES)

$(FINAL_DIR)/final.sha256: $(FINISH_DIR)/$(TOP).def FORCE
	$(call stamp,$(FINAL_INPUTS))

$(FINAL_DIR)/$(TOP).def: $(FINAL_DIR)/final.sha256 | $(FINISH_DIR)/check.txt
	$(call run_stage,flow/spares.tcl,$(@D)/$(TOP).odb $@ $(@D)/$(TOP).v $(@D)/$(TOP).spef $(@D)/summary.txt $(@D)/spares.csv,\
	    FILLED_DB=$(FINISH_DIR)/$(TOP).odb FILLED_SPEF=$(FINISH_DIR)/$(TOP).spef SPARE_PLAN=$(SPARE_PLAN) SDC=$(BACK_SDC))
	@paste $(@D)/spares_before.txt $(@D)/summary.txt

$(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).spef $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/spares.csv: $(FINAL_DIR)/$(TOP).def
	@test -s $@ || { echo "missing $@"; exit 1; }

$(FINAL_DIR)/check.txt: $(FINAL_DIR)/$(TOP).def scripts/check_route.py $(wildcard $(PENDING))
	$(call check_stage,final,--log $(@D)/spares.log --skip overflow_tracks)

# The table of spare cells by cluster and function, which fails on a cluster spread
# wider than the plan allows
$(FINAL_DIR)/spares.txt: $(FINAL_DIR)/spares.csv scripts/spare_table.py scripts/text_table.py
	python3 scripts/spare_table.py --spread 10 $< > $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# GDS: the cells' layouts merged into the DEF; the SRAM has a LEF and no layout
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
    asap7sc7p5t_28_SL_220121a.gds)

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(TOP) \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --empty 'fakeram7_.*' --out $@

$(FINAL_DIR)/$(TOP).png: $(FINAL_DIR)/$(TOP).def flow/picture.tcl flow/settings/kit.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) $(LAYOUT_VIEWER) flow/picture.tcl \
	    < /dev/null > $(@D)/picture.log 2>&1 || true
	@test -s $@ || { tail -n 20 $(@D)/picture.log; exit 1; }

final: $(FINAL_DIR)/check.txt $(FINAL_DIR)/spares.txt $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).png

# Hand-off views: a timing model with its leakage and clock insertion at each
# corner, each in a session of its own, and at the slow corner the abstract and
# the netlist with supplies; copies of the netlist, parasitics and constraints
CORNER_ss := slow
CORNER_tt := typical
CORNER_ff := fast
VIEW_MODE := func
MODEL_SDC_DIR := $(VIEWS_DIR)/model_constraints

$(MODEL_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(FINAL_DIR)/$(TOP).def flow/views.tcl $(MODEL_SDC_DIR)/$(VIEW_MODE).sdc \
    $(MODEL_SDC_DIR)/common.sdc flow/settings/finish.tcl $(BACK_FILES)
	@mkdir -p $(@D)
	rm -f $@ $(@D)/power_$*.json $(@D)/clocks_$*.txt
	$(FLOW_ENV) STAGE_DIR=$(@D) CORNER=$(CORNER_$*) FINAL_DB=$(FINAL_DIR)/$(TOP).odb SPEF=$(FINAL_DIR)/$(TOP).spef \
	    VIEW_SDC=$(MODEL_SDC_DIR)/$(VIEW_MODE).sdc $(PNR_RUN) flow/views.tcl < /dev/null > $(@D)/views_$*.log 2>&1 \
	    || { tail -n 30 $(@D)/views_$*.log; echo "flow/views.tcl failed"; exit 1; }
	@for output in $@ $(@D)/power_$*.json $(@D)/clocks_$*.txt; do \
	    test -s $$output || { tail -n 30 $(@D)/views_$*.log; echo "missing $$output"; exit 1; }; \
	done

$(VIEWS_DIR)/power_%.json $(VIEWS_DIR)/clocks_%.txt: $(VIEWS_DIR)/$(TOP)_%.lib
	@test -s $@ || { echo "missing $@"; exit 1; }

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_pg.v: $(VIEWS_DIR)/$(TOP)_ss.lib
	@test -s $@ || { tail -n 30 $(@D)/views_ss.log; echo "missing $@"; exit 1; }

$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef: $(VIEWS_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),_ss.lib _tt.lib _ff.lib .lef _pg.v .v .spef) \
    $(foreach corner,ss tt ff,$(VIEWS_DIR)/power_$(corner).json $(VIEWS_DIR)/clocks_$(corner).txt) \
    $(patsubst constraints/%,$(VIEWS_DIR)/constraints/%,$(wildcard constraints/*.sdc))

views: $(VIEW_FILES)

.PHONY: cts route route-check eco final views

# The route check seen failing on a summary with router violations, negative
# slack and a constraint that matches nothing, and on one whose only fault is
# an unconstrained endpoint beside the expected ones
route-check-case:
	! python3 scripts/check_route.py --stage route --summary tests/cases/route_summary_bad.txt \
	    --log tests/cases/route_log_bad.log --pending /dev/null
	! python3 scripts/check_route.py --stage route --summary tests/cases/route_summary_unconstrained.txt \
	    --pending /dev/null

.PHONY: route-check-case
