# Pegmatite-PSE build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
JOBS ?= 8
TEST ?= workload

include tools/sim.mk
-include flow.mk
-include flow/pse_top/top.mk
-include flow/trial/trial.mk
-include signoff.mk
-include bank_map.mk
-include handoff.mk
-include mutants.mk
-include kills.mk

.PHONY: help test ci-flow ci-flow-serial lock model-test bench bench-part bench-top sim-part sim-top early-top-synth

help:
	@echo "make test         what CI runs"
	@echo "make bench        sign-off function checks of both levels"
	@echo "make sim-part     one partition bench run in the simulator (TEST=name)"
	@echo "make sim-top      one top bench run in the simulator (TEST=name)"
	@echo "make handoff      both levels to GDS, then the hand-off set in build/handoff (needs sign-off runs)"
	@echo "make signoff      everything from a clean checkout, then sign-off and the own checks"
	@echo "make check-views  the top's hand-off views against the RTL and the routed top"
	@echo "make bank-map     the depth-bank map from the final layouts (bank-map-proof adds its bench)"
	@echo "make integration-trial  a chip-level wrapper placed and routed around the top's abstract"

# Checks that CI runs
# The two benches, the bench kills, the far-start phases and the flow checks run side by
# side, each with its share of JOBS. The flow checks run one after another, since the stock
# flow's own steps can't share a build.
TEST_GROUPS := bench-part bench-top bench-kills sim-top-phases ci-flow-serial

test: lock model-test
	$(MAKE) --no-print-directory -j$(words $(TEST_GROUPS)) --output-sync=target $(TEST_GROUPS)

ci-flow-serial:
	$(MAKE) --no-print-directory -j1 ci-flow

# Flow checks of CI: the partition through global placement, the top's constraints
ci-flow: check-no256 ci-part-flow check-floorplan-part ci-equiv-part early-part synth-top early-top-synth

lock:
	$(SIGNOFF) lock

model-test:
	python3 model/pse_model.py --self-test

# Run the sign-off function group that needs only the sources
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench: bench-part bench-top

bench-part:
	$(SIGNOFF) run signoff/pse_part.toml -j $(JOBS) --only $(BENCH_CHECKS) --out build/ci/pse_part_bench

bench-top:
	$(SIGNOFF) run signoff/pse_top.toml -j $(JOBS) --only $(BENCH_CHECKS) --out build/ci/pse_top_bench

sim-part:
	$(call sim_run,designs/pse_part.json,pse_part_tb,$(TEST),build/sim/pse_part)

sim-top:
	$(call sim_run,design.json,pse_top_tb,$(TEST),build/sim/pse_top)

# Early sign-off of the top's constraints on its synthesized netlist
early-top-synth: synth-top
	$(SIGNOFF) run signoff/pse_top.toml -j $(JOBS) --early $(TOP_NETLIST) --out build/ci/pse_top_early \
		-D top_dir=$(TOP_DIR) -D part_views=$(TOP_PART_VIEWS)

# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF, SDC
# The set takes the levels' sign-off parasitics and verdicts, and the top's timing views are
# written again from its sign-off parasitics, so under make signoff the set is collected by
# the own check no-256x64, after sign-off has run.
.PHONY: handoff signoff

handoff: gds-part views-part route-top views-top
	$(MAKE) --no-print-directory bank-map
ifeq ($(filter signoff,$(MAKECMDGOALS)),)
	$(MAKE) --no-print-directory views-top TOP_VIEW_PARASITICS=build/signoff/pse_top/parasitics
	$(MAKE) --no-print-directory handoff-set
endif

# Rebuild every level, run sign-off at each, then the own checks
# Each step runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_RUN_ARGS=--record makes the two runs the runs of record.
signoff: handoff
	status=0; \
	$(SIGNOFF) run signoff/pse_part.toml -j $(JOBS) $(SIGNOFF_RUN_ARGS) || status=1; \
	$(SIGNOFF) run signoff/pse_top.toml -j $(JOBS) $(SIGNOFF_RUN_ARGS) || status=1; \
	$(MAKE) views-top TOP_VIEW_PARASITICS=build/signoff/pse_top/parasitics || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
