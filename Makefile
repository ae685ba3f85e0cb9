# Adapazari-INTC build

TOP := adapazari_intc
BUILD := build/$(TOP)
export TOP BUILD

.PHONY: all rtl sim model synth floorplan place cts route final views signoff ci clean
all: final

include tools/tools.mk
-include tb/tb.mk
-include formal/formal.mk
-include model/model.mk
-include flow/flow.mk
-include scripts/checks.mk

rtl/intc_pkg.sv: model/gen_pkg.py model/regmap.py model/ecc.py
	python3 model/gen_pkg.py $@

rtl: rtl/intc_pkg.sv

clean:
	rm -rf $(BUILD)
