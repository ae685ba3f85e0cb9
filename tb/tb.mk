# Testbench in the RTL simulation, built and run as sign-off runs it

TB_TOP := adapazari_intc_tb
TB_DIR ?= build/tb
TB_PERIOD_NS := 0.851
TB_SOURCES := sim/fakeram_fault_pkg.sv $(RTL_FILES) sim/fakeram7_64x28.sv tb/kit_cell_models.sv tb/$(TB_TOP).sv
TB_INCLUDES := $(wildcard tb/*.svh)

# One word a run, plusargs joined by colons
TB_RUNS := test=regs test=present test=trees test=random:seed=1 test=random:seed=2 test=workload test=latency \
           test=reset_core test=reset_cfg test=ecc test=bist test=tap

TB_BINARY := $(TB_DIR)/obj/$(TB_TOP)

$(TB_BINARY): $(TB_SOURCES) $(TB_INCLUDES)
	@mkdir -p $(TB_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(TB_TOP) -Itb --Mdir $(TB_DIR)/obj -o $(TB_TOP) $(TB_SOURCES) > $(TB_DIR)/build.log 2>&1 \
	    || { tail -n 40 $(TB_DIR)/build.log; exit 1; }

# Every run must end with BENCH PASS ahead of the simulator's own report; the times add up to the 40 s budget
sim: $(TB_BINARY)
	@failed=0; total=0; \
	for run in $(TB_RUNS); do \
	    args="+$$(echo $$run | sed 's/:/ +/g')"; \
	    log=$(TB_DIR)/$$(echo $$run | tr ':=' '__').log; \
	    start=$$(date +%s.%N); \
	    $(TB_BINARY) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then result=pass; \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-28s %-5s %6.2f s  %s\n' "$$args" $$result $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	printf 'total %.2f s, %d failed\n' $$total $$failed; \
	test $$failed -eq 0

.PHONY: sim

# Unit bench of the reset synchronizer: in test mode every output follows the pin at once,
# outside it each follows its flops. Two faults of the early copies show at no port, so
# the full bench cannot see them.
UNIT_DIR ?= build/unit

$(UNIT_DIR)/obj/reset_sync_tb: tb/kit_cell_models.sv rtl/intc_reset_sync.sv tests/reset_sync_tb.sv
	@mkdir -p $(UNIT_DIR)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module reset_sync_tb \
	    --Mdir $(UNIT_DIR)/obj -o reset_sync_tb $^ > $(UNIT_DIR)/build.log 2>&1 || { tail -n 40 $(UNIT_DIR)/build.log; exit 1; }

unit-sim: $(UNIT_DIR)/obj/reset_sync_tb
	@$< > $(UNIT_DIR)/reset_sync.log 2>&1; tail -n 1 $(UNIT_DIR)/reset_sync.log; \
	grep -q "^BENCH PASS" $(UNIT_DIR)/reset_sync.log && ! grep -q "^BENCH FAIL" $(UNIT_DIR)/reset_sync.log

.PHONY: unit-sim
