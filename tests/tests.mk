# TESTBENCH
BENCH_DIR := build/bench
BENCH_TESTS := workload capacity latency reset_core reset_cfg reset_rx errors registers incast replay credit
# Runs too long to repeat from every power-up state, run once by bench
BENCH_LONG_TESTS := pull_count
BENCH_PERIOD_NS := 0.8889
BENCH_THREADS := 4
BENCH_SEEDS := 1 2 3 4 5 6 7 8
FLOW_HOME ?= /opt/orfs/flow
BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_MODELS = $(filter-out $(BENCH_RTL),$(wildcard sim/*.v))
# Flops, latches and memories take their power-up state from +verilator+rand+reset at run time, zero by default
BENCH_FLAGS := --binary --timing -j $(BENCH_THREADS) --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY

.PHONY: cases bench bench-random bench-reset-edge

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
	for test in $(BENCH_TESTS) $(BENCH_LONG_TESTS); do \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/lre_tb +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -n 1); \
	  grep '^FIGURE' $(BENCH_DIR)/$$test.log; \
	  printf '%-12s %6d ms  %s\n' $$test $$milliseconds "$$last"; \
	  if [ "$$last" != "BENCH PASS" ]; then failed="$$failed $$test"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi

# Every run again from a power-up state of all ones and from random states, one per seed in BENCH_SEEDS
bench-random: $(BENCH_DIR)/lre_tb
	@mkdir -p $(BENCH_DIR)/random
	@failed=""; \
	for start in ones $(BENCH_SEEDS); do \
	  if [ $$start = ones ]; then state="+verilator+rand+reset+1"; \
	  else state="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
	  begin=$$(date +%s%N); \
	  passed=0; \
	  for test in $(BENCH_TESTS); do \
	    log=$(BENCH_DIR)/random/$$test-$$start.log; \
	    $(BENCH_DIR)/lre_tb $$state +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ]; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed="$$failed $$test/$$start"; \
	      echo "$$test from $$start: $$last, in $$log"; \
	      grep -m 1 'BENCH ERROR' $$log; \
	      echo "  to repeat: $(BENCH_DIR)/lre_tb $$state +test=$$test +period_ns=$(BENCH_PERIOD_NS)"; \
	    fi; \
	  done; \
	  milliseconds=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
	  if [ $$start = ones ]; then name="all ones"; else name="seed $$start"; fi; \
	  printf 'power-up %-9s %2d of %2d runs pass %6d ms\n' "$$name" $$passed $(words $(BENCH_TESTS)) $$milliseconds; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-random failed:$$failed"; exit 1; fi

# The AXI slave at a reset that falls inside the setup window of a cfg_clk edge. The bench sets flops inside the
# design, which the sign-off bench may not do, so it is built and run on its own.
RESET_EDGE_DIR := build/bench/reset_edge

$(RESET_EDGE_DIR)/lre_reset_edge_tb: design.json tests/lre_reset_edge_tb.sv $(BENCH_RTL) $(BENCH_MODELS) \
  $(BENCH_DIR)/kit_cells.v
	mkdir -p $(RESET_EDGE_DIR)
	verilator $(BENCH_FLAGS) --top-module lre_reset_edge_tb --Mdir $(RESET_EDGE_DIR)/obj -o ../lre_reset_edge_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) tests/lre_reset_edge_tb.sv $(BENCH_DIR)/kit_cells.v

bench-reset-edge: $(RESET_EDGE_DIR)/lre_reset_edge_tb
	@$(RESET_EDGE_DIR)/lre_reset_edge_tb +period_ns=$(BENCH_PERIOD_NS) > $(RESET_EDGE_DIR)/run.log 2>&1; \
	grep -E '^(note|BENCH)' $(RESET_EDGE_DIR)/run.log; \
	last=$$(grep -v '^- ' $(RESET_EDGE_DIR)/run.log | tail -n 1); \
	test "$$last" = "BENCH PASS"
