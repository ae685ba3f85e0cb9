# Equivalence of the flow's last netlist with the RTL (eqcheck)
#
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the job runs in the real path of the build folder with its
# inputs in in/. The RTL ties the scan outputs low, so they leave both the
# reference (gatesyn ref --remove-port) and a copy of the netlist, and
# scan_en is held at 0. With three clocks the control rule is off, which
# leaves glitches and crossings to other checks.

EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST ?= $(BUILD)/route/$(TOP).v
EQUIV_CLOCKS := clk cfg_clk tck
EQUIV_WALL_S ?= 3600
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(ASAP7_LIB_DIR)/fakeram7_64x28.lib
EQUIV_INPUTS = $(EQUIV_NETLIST) $(RTL_FILES) tools/equiv.mk tools/equiv.yaml.in scripts/remove_ports.py \
    $(SYNTH_DIR)/stages/hints.lec

$(EQUIV_DIR)/equiv.sha256: $(EQUIV_NETLIST) FORCE
	@mkdir -p $(@D)
	@{ $(EQUIV) --version; $(SYNTH) --version; sha256sum $(EQUIV_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQUIV_DIR)/equiv.pass: $(EQUIV_DIR)/equiv.sha256
	rm -rf $@ $(@D)/in $(@D)/report.json $(@D)/equiv.log
	mkdir -p $(@D)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(@D)/in/findings.txt -o $(@D)/in/ref.v $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	    || { tail -n 20 $(@D)/ref.log; exit 1; }
	python3 scripts/remove_ports.py $(EQUIV_NETLIST) $(@D)/in/net.v --port scan_out
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	sed -e 's|@TOP@|$(TOP)|' -e "s|@CLOCKS@|$(foreach clock,$(EQUIV_CLOCKS),'$(clock)',)|" \
	    -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))',)|" \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|,\]|]|g' \
	    tools/equiv.yaml.in > $(@D)/job.yaml
	cd $(realpath $(@D)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -n 5 run.log; echo "equivalence exit $$status"; test $$status -eq 0
	touch $@

equiv: $(EQUIV_DIR)/equiv.pass

.PHONY: equiv
