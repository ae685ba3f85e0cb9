# The release's netlist against the ECO's, registers paired by name (eqcheck): the
# two must differ at the registers that the ECO's edits changed, and nowhere else.
# The ECO's netlist is proved equal to the patched RTL by eco-equiv.

ECO_DIFF_DIR := $(ECO_DIR)/diff
ECO_DIFF_RELEASE ?= $(FINAL_DIR)/$(TOP).v

eco-diff: eco-final
	rm -rf $(ECO_DIFF_DIR)
	mkdir -p $(ECO_DIFF_DIR)/in
	python3 scripts/remove_ports.py $(ECO_FINAL_DIR)/$(TOP).v $(ECO_DIFF_DIR)/in/eco.v --port scan_out
	python3 scripts/remove_ports.py $(ECO_DIFF_RELEASE) $(ECO_DIFF_DIR)/in/release.v --port scan_out
	sed -e 's|@TOP@|$(TOP)|' -e "s|@CLOCKS@|$(foreach clock,$(EQUIV_CLOCKS),'$(clock)',)|" \
	    -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))',)|" \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|,\]|]|g' \
	    tools/eco_diff.yaml.in > $(ECO_DIFF_DIR)/job.yaml
	cd "$$(realpath $(ECO_DIFF_DIR))" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	    echo "equivalence exit $$?"
	python3 tools/eco_diff.py --log $(ECO_DIFF_DIR)/run.log --report $(ECO_DIFF_DIR)/report.json --edits $(ECO_PATCH_DIR)/edits.json \
	    > $(ECO_DIFF_DIR)/diff.txt; status=$$?; cat $(ECO_DIFF_DIR)/diff.txt; test $$status -eq 0

.PHONY: eco-diff
