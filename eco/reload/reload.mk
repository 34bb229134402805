# Release 2.1: reload ECO on the routed top of release 2.0

RELOAD_DIR ?= build/eco_reload
RELOAD_SRC := $(RELOAD_DIR)/src
RELOAD_PATCHES := $(sort $(wildcard eco/reload/*.patch))
RELOAD_DESIGN := $(RELOAD_DIR)/design.json
RELOAD_RUNS := eco/reload/runs.txt

.PHONY: reload-src

# Patched copy of the sources
# The copy is written beside the old one and only files whose content changed replace
# theirs, so that later stages see new dates only where the content moved.
reload-src: $(RELOAD_DESIGN)

$(RELOAD_DESIGN): $(RELOAD_PATCHES) $(wildcard $(RELOAD_RUNS)) design.json scripts/patched_design.py \
		$(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py doc/interface.rst)
	rm -rf $(RELOAD_DIR)/next && mkdir -p $(RELOAD_DIR)/next/doc $(RELOAD_SRC)
	cp -r rtl tb model $(RELOAD_DIR)/next/
	cp doc/interface.rst $(RELOAD_DIR)/next/doc/
	for patch in $(RELOAD_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --quiet -d $(RELOAD_DIR)/next < $$patch || exit 1; done
	python3 scripts/patched_design.py --design design.json --copy $(RELOAD_SRC) \
		$(if $(wildcard $(RELOAD_RUNS)),--then-file $(RELOAD_RUNS)) $(RELOAD_PATCHES) > $(RELOAD_DIR)/design.next
	rsync -rc --delete $(RELOAD_DIR)/next/ $(RELOAD_SRC)/
	rsync -c $(RELOAD_DIR)/design.next $@
	rm -rf $(RELOAD_DIR)/next $(RELOAD_DIR)/design.next

# The patched bench on the release's RTL, to show what the fix changes
RELOAD_BASE_DESIGN := $(RELOAD_DIR)/design_base.json

$(RELOAD_BASE_DESIGN): $(RELOAD_DESIGN)
	python3 scripts/patched_design.py --bench-only --design design.json --copy $(RELOAD_SRC) \
		$(if $(wildcard $(RELOAD_RUNS)),--then-file $(RELOAD_RUNS)) $(RELOAD_PATCHES) > $@.next
	rsync -c $@.next $@ && rm -f $@.next

# One run of the patched bench in the simulator, on the patched RTL or on the release's
.PHONY: sim-reload sim-reload-base

sim-reload: $(RELOAD_DESIGN)
	$(call sim_run,$(RELOAD_DESIGN),pse_top_tb,$(TEST),build/sim/reload)

sim-reload-base: $(RELOAD_BASE_DESIGN)
	$(call sim_run,$(RELOAD_BASE_DESIGN),pse_top_tb,$(TEST),build/sim/reload_base)

# Sign-off function checks of the patched top, and the patched model's own test
.PHONY: bench-reload model-test-reload

bench-reload: $(RELOAD_DESIGN)
	$(SIGNOFF) run signoff/pse_top_reload.toml -j $(JOBS) --only $(BENCH_CHECKS) --out build/ci/pse_top_reload_bench

model-test-reload: $(RELOAD_DESIGN)
	python3 $(RELOAD_SRC)/model/pse_model.py --self-test

# Cases of the patched bench: positive cases on the release RTL, guard cases on mutants of the fix
-include eco/reload/cases.mk

# Patched RTL synthesized afresh, which the ECO's netlist must equal
RELOAD_NETLIST := $(RELOAD_DIR)/synth/pse_top.v

$(RELOAD_NETLIST): $(RELOAD_DESIGN) $(wildcard $(RELOAD_SRC)/rtl/*.sv) $(TOP_KIT)/macros.list constraints/pse_top.sdc tools/synth.tcl
	$(call synthesize,$(RELOAD_DESIGN),$(TOP_KIT),$(RELOAD_DIR)/synth)
	@parts=$$(grep -c '^ *pse_part ' $@); echo "reload: $$parts partitions kept"; test $$parts -eq 4
	grep -E '^(cells|registers|area|worst slack)' $(RELOAD_DIR)/synth/synth.log

.PHONY: synth-reload

synth-reload: $(RELOAD_NETLIST)

