# Tools of the flow, and the synthesis step

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

SYNTH_THREADS := 8
PNR_THREADS := 4
SIM_THREADS := 4
EQUIV_THREADS := 4
export SYNTH PNR SIM EQUIV PNR_THREADS SIM_THREADS EQUIV_THREADS

# Layout stages run as scripts that end the tool with an error code on the
# first error. Pictures come from OpenROAD's viewer with no display.
PNR_RUN ?= $(PNR) -exit
LAYOUT_VIEWER ?= openroad -no_init -no_splash -gui

# Synthesis
LANES ?= 24
SYNTH_DIR ?= $(BUILD)/synth$(if $(filter-out 24,$(LANES)),_lanes$(LANES))
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC ?= constraints/func.sdc
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_FILES ?= rtl/intc_pkg.sv $(filter-out rtl/intc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) constraints/common.sdc
export SYNTH_NETLIST

# The stamp holds a hash of every input and is rewritten only when one of
# them changes, so synthesis reruns on content and not on file dates.
$(SYNTH_DIR)/inputs.sha256: FORCE rtl/intc_pkg.sv
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; echo "LANES=$(LANES) THREADS=$(SYNTH_THREADS)"; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	$(SYNTH) tools/synth.tcl -libdir $(ASAP7_LIB_DIR) -sdc $(SYNTH_SDC) -out $(SYNTH_DIR) \
	    -lanes $(LANES) -threads $(SYNTH_THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/reports/summary.txt

synth: $(SYNTH_NETLIST)

.PHONY: FORCE
FORCE:
