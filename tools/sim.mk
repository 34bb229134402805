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
