# Pegmatite-PSE build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
JOBS ?= 8
TEST ?= workload

# Release 2.1 hands over the top after the reload ECO, with its own sign-off run, so the
# own checks and the hand-off set take that top
RELOAD_TOP := build/eco_reload/top/final
RELOAD_RUN := build/signoff/pse_top_reload
OWN_TOP_DESIGN = build/eco_reload/design.json
OWN_TOP_NETLIST = $(RELOAD_RUN)/layout/final.v
OWN_TOP_SPEF_DIR = $(RELOAD_RUN)/parasitics
OWN_TOP_REPORT = $(RELOAD_RUN)/report.json
OWN_TOP_SYNTH_NETLIST = build/eco_reload/synth/pse_top.v
OWN_TOP_FINAL_NETLIST = $(RELOAD_TOP)/pse_top.v
OWN_TOP_DEF = $(RELOAD_TOP)/pse_top.def
OWN_TOP_DRC = $(RELOAD_RUN)/drc/violations.txt
OWN_DRC_TOP_DEF = $(RELOAD_TOP)/pse_top.def
OWN_DRC_TOP_GDS = $(RELOAD_TOP)/pse_top.gds
OWN_BUILD_FOLDERS = build/kit build/pse_part build/pse_top build/eco_reload build/signoff/pse_part $(RELOAD_RUN)
OWN_SPARES_USED = eco/reload/spares.csv
HANDOFF_TOP_FINAL = $(RELOAD_TOP)
HANDOFF_TOP_RUN = pse_top_reload
MASK_LIST = build/handoff_masks/pse_top_masks.csv

include tools/sim.mk
-include flow.mk
-include flow/pse_top/top.mk
-include flow/trial/trial.mk
-include signoff.mk
-include bank_map.mk
-include handoff.mk
-include eco/reload/reload.mk
-include mutants.mk

.PHONY: help test ci-flow ci-flow-serial lock model-test bench bench-part bench-top sim-part sim-top early-top-synth

help:
	@echo "make test         what CI runs"
	@echo "make bench        sign-off function checks of both levels and of release 2.1's top"
	@echo "make sim-part     one partition bench run in the simulator (TEST=name)"
	@echo "make sim-top      one top bench run in the simulator (TEST=name)"
	@echo "make handoff      both levels to GDS, then the hand-off set in build/handoff (needs sign-off runs)"
	@echo "make signoff      everything from a clean checkout, the reload ECO too, then sign-off and the own checks"
	@echo "make reload-eco   release 2.1: the reload ECO on the routed top of release 2.0"
	@echo "make check-views  the top's hand-off views against the RTL and the routed top"
	@echo "make bank-map     the depth-bank map from the final layouts (bank-map-proof adds its bench)"
	@echo "make integration-trial  a chip-level wrapper placed and routed around the top's abstract"

# Checks that CI runs
# The benches and the flow checks run side by side, each with its share of JOBS. The
# flow checks run one after another, since the stock flow's own steps can't share a build.
# The top's bench runs on release 2.1's patched RTL, since release 2.0's RTL and bench are
# frozen and their run is in release 2.0's record (make bench-top runs it again).
TEST_GROUPS := bench-part bench-reload ci-flow-serial

test: lock model-test model-test-reload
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

bench: bench-part bench-top bench-reload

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

handoff: gds-part views-part route-top reload-views
	$(MAKE) --no-print-directory bank-map
ifeq ($(filter signoff,$(MAKECMDGOALS)),)
	$(MAKE) --no-print-directory reload-views RELOAD_VIEW_PARASITICS=$(RELOAD_RUN)/parasitics
	$(MAKE) --no-print-directory handoff-set
endif

# The set carries the masks that release 2.1 makes again
handoff-set: mask-list

# Rebuild every level and the reload ECO, run sign-off on the partition and on release 2.1's
# top, then the own checks
# Release 2.0's top is the ECO's start and is not handed over, so its own sign-off is that of
# release 2.0's record. Each step runs even when an earlier one fails, and the target fails
# if any did. SIGNOFF_RUN_ARGS=--record makes the two runs the runs of record.
signoff: handoff
	status=0; \
	$(SIGNOFF) run signoff/pse_part.toml -j $(JOBS) $(SIGNOFF_RUN_ARGS) || status=1; \
	$(SIGNOFF) run signoff/pse_top_reload.toml -j $(JOBS) $(SIGNOFF_RUN_ARGS) || status=1; \
	$(MAKE) reload-views RELOAD_VIEW_PARASITICS=$(RELOAD_RUN)/parasitics || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) reload-slack || status=1; \
	exit $$status
