# Simulator commands

POPPY ?= poppy
VERILATOR ?= verilator

# Run one bench test in the four-state simulator
# $(1) design JSON, $(2) bench top, $(3) test name, $(4) out folder, $(5) more plusargs
define sim_run
	mkdir -p $(4)
	python3 scripts/filelist.py $(1) bench > $(4)/files.f
	$(POPPY) sim -f $(4)/files.f --top $(2) --timescale 1ns/1ps --seed 1 +test=$(3) $(5) +period_ns=1.0 > $(4)/$(3).log 2>&1; \
	  status=$$?; tail -n 3 $(4)/$(3).log; \
	  test $$status -eq 0 && tail -n 1 $(4)/$(3).log | grep -q "BENCH PASS"
endef

# Run one top bench test from many random start states of the design
# Start N draws every register and memory of pse_top from seed N, and the bench takes seed N
# too. A run passes only when its last line is BENCH PASS, so a crash or a missing log fails.
STARTS ?= 32
START_JOBS ?= 4
START_TEST ?= core_power_up
START_ARGS ?= +power_up=core
START_DESIGN ?= design.json
START_DIR ?= build/sim/pse_top_starts

.PHONY: sim-top-starts

sim-top-starts:
	mkdir -p $(START_DIR)
	rm -f $(START_DIR)/start_*.log
	python3 scripts/filelist.py $(START_DESIGN) bench > $(START_DIR)/files.f
	@echo "sim-top-starts: $(START_TEST) from $(STARTS) random start states of $(START_DESIGN)"
	seq 1 $(STARTS) | xargs -P $(START_JOBS) -I {} sh -c '$(POPPY) sim -f $(START_DIR)/files.f --top pse_top_tb \
	  --timescale 1ns/1ps --threads 1 --build-threads 1 --seed {} --two-state=random:{} --two-state-module pse_top \
	  +test=$(START_TEST) $(START_ARGS) +period_ns=1.0 > $(START_DIR)/start_{}.log 2>&1 || true'
	@passed=0; failed=0; \
	for n in $$(seq 1 $(STARTS)); do \
	  log=$(START_DIR)/start_$$n.log; \
	  if tail -n 1 $$log 2>/dev/null | grep -q "^BENCH PASS"; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "start $$n: $$(grep -m 1 '^BENCH FAIL cycle' $$log 2>/dev/null || tail -n 1 $$log 2>/dev/null || echo no log)"; \
	  fi; \
	done; \
	echo "sim-top-starts: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
