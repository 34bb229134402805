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
# THEN=TEST,... chains more tests behind it, as the bench's runs do.
.PHONY: sim-reload sim-reload-base

sim-reload: $(RELOAD_DESIGN)
	$(call sim_run,$(RELOAD_DESIGN),pse_top_tb,$(TEST),build/sim/reload,$(if $(THEN),+then=$(THEN)))

sim-reload-base: $(RELOAD_BASE_DESIGN)
	$(call sim_run,$(RELOAD_BASE_DESIGN),pse_top_tb,$(TEST),build/sim/reload_base,$(if $(THEN),+then=$(THEN)))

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

# ECO on the routed top of release 2.0
RELOAD_ECO := $(RELOAD_DIR)/eco
RELOAD_RESULTS := $(TOP_ORFS)/results/asap7/pse_top/reload
RELOAD_LOGS := $(TOP_ORFS)/logs/asap7/pse_top/reload
RELOAD_FINAL := $(RELOAD_DIR)/top/final
RELOAD_LEFS = $(KIT_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_MACRO_LEFS)

.PHONY: reload-eco reload-views

# The patched RTL's netlist comes with it, since sign-off proves the ECO's netlist equal to it
reload-eco: $(RELOAD_FINAL)/pse_top.def $(RELOAD_NETLIST)

# The release's routed top and partition, from which the ECO starts
$(TOP_FINAL)/pse_top.odb $(TOP_FINAL)/pse_top.def &:
	$(MAKE) --no-print-directory route-top

# Check that the rebuilt layouts are release 2.0's own
RELOAD_BASE_SUMS ?= eco/reload/release_2_0.sha256

$(RELOAD_ECO)/base.sha256: $(RELOAD_BASE_SUMS) $(TOP_FINAL)/pse_top.def $(PART_FINAL)/pse_part.def
	mkdir -p $(RELOAD_ECO)
	sha256sum --check $(RELOAD_BASE_SUMS) \
		|| { echo "reload: FAIL the rebuilt routed DEFs are not those of release 2.0's record"; exit 1; }
	cp $(RELOAD_BASE_SUMS) $@

# Rewire the spares by the gate list
$(RELOAD_ECO)/patched.def: $(RELOAD_ECO)/base.sha256 $(TOP_FINAL)/pse_top.odb eco/reload/gates.txt eco/reload/rewire.tcl
	ECO_ODB=$(TOP_FINAL)/pse_top.odb ECO_GATES=eco/reload/gates.txt ECO_ROUTES=$(RELOAD_ECO)/routes.txt \
		ECO_OUT=$(RELOAD_ECO)/patched.odb $(call pnr_script,eco/reload/rewire.tcl,$(RELOAD_ECO)/rewire.log)
	grep '^rewire:' $(RELOAD_ECO)/rewire.log

# Route the changed nets on M2 to M5 with every other wire held, then splice them in
$(RELOAD_ECO)/routed.def: $(RELOAD_ECO)/patched.def eco/reload/route.tcl
	ECO_LEFS='$(RELOAD_LEFS)' ECO_DEF=$(RELOAD_ECO)/patched.def ECO_ROUTES=$(RELOAD_ECO)/routes.txt \
		ECO_REPORTS=$(RELOAD_ECO) ECO_OUT=$@ $(call pnr_script,eco/reload/route.tcl,$(RELOAD_ECO)/route.log)
	grep -E '^route:' $(RELOAD_ECO)/route.log

$(RELOAD_ECO)/pse_top.def: $(RELOAD_ECO)/routed.def eco/reload/splice.py
	python3 eco/reload/splice.py --patched $(RELOAD_ECO)/patched.def --routed $(RELOAD_ECO)/routed.def \
		--routes $(RELOAD_ECO)/routes.txt --drc $(RELOAD_ECO)/route_drc.rpt --out $@

# Report and stream the spliced top as the flow's reload variant
$(RELOAD_RESULTS)/6_1_fill.odb: $(RELOAD_ECO)/pse_top.def eco/reload/finish.tcl
	mkdir -p $(RELOAD_RESULTS) $(RELOAD_LOGS)
	cp $(TOP_RESULTS)/6_final.sdc $(RELOAD_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(RELOAD_RESULTS)/6_final.sdc
	ECO_LEFS='$(RELOAD_LEFS)' ECO_DEF=$(RELOAD_ECO)/pse_top.def ECO_OUT=$@ \
		$(call pnr_script,eco/reload/finish.tcl,$(RELOAD_ECO)/finish.log)
	grep '^finish:' $(RELOAD_ECO)/finish.log

$(RELOAD_FINAL)/pse_top.def: $(RELOAD_RESULTS)/6_1_fill.odb
	$(TOP_FLOW_NEXT) FLOW_VARIANT=reload do-6_report do-gds
	mkdir -p $(RELOAD_FINAL)
	for kind in odb def gds v spef sdc; do \
		cp $(RELOAD_RESULTS)/6_final.$$kind $(RELOAD_FINAL)/pse_top.$$kind; done
	STAGE_ODB=$(RELOAD_FINAL)/pse_top.odb STAGE_SPEF=$(RELOAD_FINAL)/pse_top.spef CLOCK_TREE_BUILT=1 \
		TOP_SDC=constraints/pse_top.sdc REPORT_DIR=$(RELOAD_FINAL) \
		TIMING_LIBS='$(TOP_SLOW_LIBS)' PLATFORM_DIR=$(KIT_PLATFORM_DIR) \
		$(call pnr_script,flow/pse_top/placed_timing.tcl,$(RELOAD_FINAL)/timing.log)
	grep -E '^(wns|tns|hold)' $(RELOAD_FINAL)/timing.rpt

# Hand-off views of the patched top, written as the release's top writes its own
# Sign-off's parasitics, where given as RELOAD_VIEW_PARASITICS=OUT/parasitics, stand in for the flow's.
RELOAD_VIEW_PARASITICS ?=

reload-views: reload-eco
	$(MAKE) --no-print-directory views-top TOP_DIR=$(RELOAD_DIR)/top TOP_VIEW_PARASITICS=$(RELOAD_VIEW_PARASITICS)

# Worst slack through the fix's gates, on sign-off's netlist and parasitics of release 2.1's top
RELOAD_SLACK_DIR := $(RELOAD_DIR)/slack
RELOAD_SLACK_SIGNOFF ?= build/signoff/pse_top_reload
reload_slack = TIMING_TOP=pse_top TIMING_CORNER=$(1) TIMING_MODE=func TIMING_NETLISTS=$(RELOAD_SLACK_SIGNOFF)/layout/final.v \
	TIMING_SPEF=$(RELOAD_SLACK_SIGNOFF)/parasitics/$(1).spef TIMING_SDC=constraints/pse_top.sdc \
	TIMING_LIB_DIR=$(KIT_PLATFORM_DIR)/lib/NLDM \
	TIMING_MACRO_LIBS='$(KIT_LIB_fakeram7_128x64) $(KIT_LIB_fakeram7_2048x39) $(TOP_PART_VIEWS)/pse_part_$(2).lib' \
	CHANGED_CELLS=$(3) CHANGED_KIND=used \
	$(call pnr_script,scripts/changed_slack.tcl,$(RELOAD_SLACK_DIR)/$(4)_$(1).log)

.PHONY: reload-slack reload-slack-case

reload-slack:
	rm -rf $(RELOAD_SLACK_DIR) && mkdir -p $(RELOAD_SLACK_DIR)
	tail -n +2 eco/reload/spares.csv | cut -d, -f1 | sed 's/^/used /' > $(RELOAD_SLACK_DIR)/cells.txt
	$(call reload_slack,SS,slow,$(RELOAD_SLACK_DIR)/cells.txt,reload)
	$(call reload_slack,FF,fast,$(RELOAD_SLACK_DIR)/cells.txt,reload)
	grep -h '^changed:' $(RELOAD_SLACK_DIR)/reload_*.log

# A list that names a cell the netlist lacks must stop the report
OWN_CASES += reload-slack-case

reload-slack-case:
	mkdir -p $(RELOAD_SLACK_DIR)
	printf 'used spare_58_XOR2x1\nused spare_99_XOR2x1\n' > $(RELOAD_SLACK_DIR)/case_cells.txt
	@$(call own_case,reload-slack-case,( $(call reload_slack,SS,slow,$(RELOAD_SLACK_DIR)/case_cells.txt,case) \
		|| ! grep -qF 'spare_99_XOR2x1 is not in the netlist' $(RELOAD_SLACK_DIR)/case_SS.log ))

# The stage must stop on a base that is not release 2.0's, and the splice on a scratch
# marker that is not a held wire's own
RELOAD_CASE_DIR := build/eco_reload_case
OWN_CASES += reload-eco-case

reload-eco-case:
	rm -rf $(RELOAD_CASE_DIR) && mkdir -p $(RELOAD_CASE_DIR)
	@$(call own_case,reload-eco-case other base,( $(MAKE) --no-print-directory RELOAD_DIR=$(RELOAD_CASE_DIR) \
		RELOAD_BASE_SUMS=tests/cases/reload_eco/other_base.sha256 $(RELOAD_CASE_DIR)/eco/base.sha256 \
		> $(RELOAD_CASE_DIR)/base.log 2>&1 || ! grep -qF "are not those of release 2.0's record" $(RELOAD_CASE_DIR)/base.log ))
	@$(call own_case,reload-eco-case foreign marker,( python3 eco/reload/splice.py --patched $(RELOAD_ECO)/patched.def \
		--routed $(RELOAD_ECO)/routed.def --routes $(RELOAD_ECO)/routes.txt --drc tests/cases/reload_eco/route_drc.rpt \
		--out $(RELOAD_CASE_DIR)/pse_top.def > $(RELOAD_CASE_DIR)/splice.log 2>&1 \
		|| ! grep -qF 'is not a held wire' $(RELOAD_CASE_DIR)/splice.log ))
