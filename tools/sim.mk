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

# Run far_period at many phases of out_clk against clk, on the paced laws and on laws drawn from
# seeds, with the design as it stands and again with a copy of pse_pkg at another staging depth
# A run passes only when its last line is BENCH PASS, so a crash or a missing log fails.
PHASES ?= 30 110 190 270 350 430 510 590 670 750 830 910
PHASE_SEEDS ?= 1 2 3 4
PHASE_STAGING ?= 4
PHASE_JOBS ?= 4
PHASE_DESIGN ?= design.json
PHASE_DIR ?= build/sim/pse_top_phases
PHASE_STAGING_DIR = $(PHASE_DIR)/staging_$(PHASE_STAGING)

# Lowest and highest period of set 1 in the far_period logs of folder $(1)
phase_range = sed -n 's/.* took \([0-9]*\) cycles, .* from the rule$$/\1/p' $(1)/far_*.log | sort -n | \
	awk 'NR == 1 {low = $$1} {high = $$1} END {print NR ? low " to " high : "none"}'

.PHONY: sim-top-phases

sim-top-phases:
	mkdir -p $(PHASE_DIR) $(PHASE_STAGING_DIR)
	rm -f $(PHASE_DIR)/*.log $(PHASE_DIR)/runs.txt $(PHASE_STAGING_DIR)/*.log
	python3 scripts/filelist.py $(PHASE_DESIGN) bench > $(PHASE_DIR)/files.f

# Same design with the other staging depth
	sed -E 's/(localparam int STAGING_DEPTH = )[0-9]+;/\1$(PHASE_STAGING);/' rtl/pse_pkg.sv > $(PHASE_STAGING_DIR)/pse_pkg.sv
	grep -q 'localparam int STAGING_DEPTH = $(PHASE_STAGING);' $(PHASE_STAGING_DIR)/pse_pkg.sv
	sed 's#"rtl/pse_pkg.sv"#"$(PHASE_STAGING_DIR)/pse_pkg.sv"#' $(PHASE_DESIGN) > $(PHASE_STAGING_DIR)/design.json
	grep -q '"$(PHASE_STAGING_DIR)/pse_pkg.sv"' $(PHASE_STAGING_DIR)/design.json
	python3 scripts/filelist.py $(PHASE_STAGING_DIR)/design.json bench > $(PHASE_STAGING_DIR)/files.f

# Runs, a line each: folder, phase in ps, and law seed or paced
	for folder in $(PHASE_DIR) $(PHASE_STAGING_DIR); do \
	  for phase in $(PHASES); do \
	    for laws in paced $(PHASE_SEEDS); do echo "$$folder $$phase $$laws"; done; \
	  done; \
	done > $(PHASE_DIR)/runs.txt
	@echo "sim-top-phases: far_period in $$(wc -l < $(PHASE_DIR)/runs.txt) runs of $(PHASE_DESIGN), at its own staging depth and at $(PHASE_STAGING)"
	xargs -P $(PHASE_JOBS) -L 1 sh -c 'log=$$0/far_$$1_$$2.log; seed=; test $$2 = paced || seed=+law_seed=$$2; \
	  $(POPPY) sim -f $$0/files.f --top pse_top_tb --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1 \
	  +test=far_period +phase_ps=$$1 $$seed +period_ns=1.0 > $$log 2>&1; \
	  echo "sim-top-phases: $$0 phase $$1 ps, $$2 laws: $$(tail -n 1 $$log)"' < $(PHASE_DIR)/runs.txt

# Verdict
	@passed=0; failed=0; \
	while read folder phase laws; do \
	  log=$$folder/far_$${phase}_$$laws.log; \
	  if tail -n 1 $$log 2>/dev/null | grep -q "^BENCH PASS"; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "$$log: $$(grep -m 1 '^BENCH FAIL cycle' $$log 2>/dev/null || tail -n 1 $$log 2>/dev/null || echo no log)"; \
	  fi; \
	done < $(PHASE_DIR)/runs.txt; \
	echo "sim-top-phases: set periods $$($(call phase_range,$(PHASE_DIR))) cycles as designed, $$($(call phase_range,$(PHASE_STAGING_DIR))) at staging depth $(PHASE_STAGING)"; \
	echo "sim-top-phases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
