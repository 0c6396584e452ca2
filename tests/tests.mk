# TESTBENCH
BENCH_DIR := build/bench
BENCH_TESTS := workload capacity latency reset_core reset_cfg reset_rx errors registers incast replay credit
BENCH_PERIOD_NS := 0.8889
BENCH_THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_MODELS = $(filter-out $(BENCH_RTL),$(wildcard sim/*.v))
BENCH_FLAGS := --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY

.PHONY: cases bench

cases:
	python3 model/gen_cases.py --out tests/cases

# The kit's Verilog covers RVT only, so the kit cells that the RTL instantiates get models from their Liberty.
$(BENCH_DIR)/kit_cells.v: design.json $(BENCH_RTL) checks/kit_models.py
	mkdir -p $(BENCH_DIR)
	python3 -c "import json, sys; sys.path.insert(0, 'checks'); import kit_models; \
	  cells = kit_models.kit_cells(json.load(open('design.json'))['files']); \
	  missing = kit_models.write_models(cells, '$@', '$(BENCH_DIR)/kit_cells.log'); \
	  sys.exit('no model for ' + ' '.join(sorted(missing)) if missing else 0)"

$(BENCH_DIR)/lre_tb: design.json tests/lre_tb.sv $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_DIR)/kit_cells.v
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --top-module lre_tb --Mdir $(BENCH_DIR)/obj -o ../lre_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) tests/lre_tb.sv $(BENCH_DIR)/kit_cells.v

# A run passes when its last line, Verilator's own report aside, is BENCH PASS
bench: $(BENCH_DIR)/lre_tb
	@failed=""; \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/lre_tb +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -n 1); \
	  grep '^FIGURE' $(BENCH_DIR)/$$test.log; \
	  printf '%-12s %6d ms  %s\n' $$test $$milliseconds "$$last"; \
	  if [ "$$last" != "BENCH PASS" ]; then failed="$$failed $$test"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi
