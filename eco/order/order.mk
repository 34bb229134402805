# Release 1.1: order ECO on the routed top of release 1.0

ORDER_DIR ?= build/eco_order
ORDER_SRC := $(ORDER_DIR)/src
ORDER_PATCHES := $(sort $(wildcard eco/order/*.patch))
ORDER_DESIGN := $(ORDER_DIR)/design.json
# The bench may have twelve runs, so each new test follows an existing run in its simulation
ORDER_RUNS := --then dropped_beat=order_tail --then config_errors=random_break --then preset_switch=restart

.PHONY: order-src

# Patched copy of the sources
# The copy is written beside the old one and only files whose content changed replace
# theirs, so that later stages see new dates only where the content moved.
order-src: $(ORDER_DESIGN)

$(ORDER_DESIGN): $(ORDER_PATCHES) design.json eco/order/patched_design.py $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)
	rm -rf $(ORDER_DIR)/next && mkdir -p $(ORDER_DIR)/next $(ORDER_SRC)
	cp -r rtl tb model $(ORDER_DIR)/next/
	for patch in $(ORDER_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --quiet -d $(ORDER_DIR)/next < $$patch || exit 1; done
	python3 eco/order/patched_design.py --design design.json --copy $(ORDER_SRC) $(ORDER_RUNS) $(ORDER_PATCHES) \
		> $(ORDER_DIR)/design.next
	rsync -rc --delete $(ORDER_DIR)/next/ $(ORDER_SRC)/
	rsync -c $(ORDER_DIR)/design.next $@
	rm -rf $(ORDER_DIR)/next $(ORDER_DIR)/design.next

# The patched bench on the release's RTL, to show what the fix changes
ORDER_BASE_DESIGN := $(ORDER_DIR)/design_base.json

$(ORDER_BASE_DESIGN): $(ORDER_DESIGN)
	python3 eco/order/patched_design.py --bench-only --design design.json --copy $(ORDER_SRC) \
		$(ORDER_RUNS) $(ORDER_PATCHES) > $@.next
	rsync -c $@.next $@ && rm -f $@.next

# One run of the patched bench in the simulator, on the patched RTL or on the release's
.PHONY: sim-order sim-order-base

sim-order: $(ORDER_DESIGN)
	$(call sim_run,$(ORDER_DESIGN),pse_top_tb,$(TEST),build/sim/order)

sim-order-base: $(ORDER_BASE_DESIGN)
	$(call sim_run,$(ORDER_BASE_DESIGN),pse_top_tb,$(TEST),build/sim/order_base)

# Patched RTL synthesized afresh, which the ECO's netlist must equal
ORDER_NETLIST := $(ORDER_DIR)/synth/pse_top.v

$(ORDER_NETLIST): $(ORDER_DESIGN) $(TOP_RTL) $(wildcard $(ORDER_SRC)/rtl/*.sv) $(TOP_KIT)/macros.list constraints/pse_top.sdc tools/synth.tcl
	$(call synthesize,$(ORDER_DESIGN),$(TOP_KIT),$(ORDER_DIR)/synth)
	@parts=$$(grep -c '^ *pse_part ' $@); echo "order: $$parts partitions kept"; test $$parts -eq 4
	grep -E '^(cells|registers|area|worst slack)' $(ORDER_DIR)/synth/synth.log

# Patched netlist with the release's scan chains, so that the ECO changes only the patched logic
ORDER_SCAN_NETLIST := $(ORDER_DIR)/eco/pse_top.v

$(ORDER_SCAN_NETLIST): $(ORDER_NETLIST) $(TOP_FINAL)/pse_top.v eco/order/scan_copy.py
	mkdir -p $(dir $@)
	python3 eco/order/scan_copy.py --routed $(TOP_FINAL)/pse_top.v --netlist $(ORDER_NETLIST) --out $@

# ECO on the routed top, then the flow's reports and GDS as its order variant
ORDER_RESULTS := $(TOP_ORFS)/results/asap7/pse_top/order
ORDER_LOGS := $(TOP_ORFS)/logs/asap7/pse_top/order
ORDER_FINAL := $(ORDER_DIR)/top/final
# Setup slack, in ps, that the repair of the new logic aims for on the flow's extraction
ORDER_SETUP_MARGIN := 20

.PHONY: order-eco order-views

order-eco: $(ORDER_FINAL)/pse_top.def

$(ORDER_RESULTS)/6_1_fill.odb: $(ORDER_SCAN_NETLIST) $(TOP_FINAL)/pse_top.odb eco/order/eco.tcl $(pnr_netlist_step)
	mkdir -p $(ORDER_RESULTS) $(ORDER_LOGS)
	cp $(TOP_RESULTS)/6_final.sdc $(ORDER_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ORDER_RESULTS)/6_final.sdc
	ECO_ODB=$(TOP_FINAL)/pse_top.odb ECO_NETLIST=$(ORDER_SCAN_NETLIST) ECO_NETLIST_STEP=$(pnr_netlist_step) \
		ECO_OUT=$@ TOP_SDC=constraints/pse_top.sdc \
		ECO_SLOW_LIBS='$(TOP_SLOW_LIBS)' ECO_FAST_LIBS='$(TOP_FAST_LIBS)' \
		FILL_CELLS='$(TOP_FILL_CELLS)' PLATFORM_DIR=$(KIT_PLATFORM_DIR) ECO_SETUP_MARGIN=$(ORDER_SETUP_MARGIN) \
		ECO_DONT_USE='$(TOP_DONT_USE)' \
		$(call pnr_script,eco/order/eco.tcl,$(ORDER_LOGS)/eco.log)
	grep '^eco:' $(ORDER_LOGS)/eco.log

$(ORDER_FINAL)/pse_top.def: $(ORDER_RESULTS)/6_1_fill.odb
	$(TOP_FLOW_NEXT) FLOW_VARIANT=order do-6_report do-gds
	mkdir -p $(ORDER_FINAL)
	for kind in odb def gds v spef sdc; do \
		cp $(ORDER_RESULTS)/6_final.$$kind $(ORDER_FINAL)/pse_top.$$kind; done
	cp $(ORDER_RESULTS)/6_1_fill_cells.txt $(ORDER_FINAL)/eco_cells.txt
	STAGE_ODB=$(ORDER_FINAL)/pse_top.odb STAGE_SPEF=$(ORDER_FINAL)/pse_top.spef CLOCK_TREE_BUILT=1 \
		TOP_SDC=constraints/pse_top.sdc REPORT_DIR=$(ORDER_FINAL) \
		TIMING_LIBS='$(TOP_SLOW_LIBS)' PLATFORM_DIR=$(KIT_PLATFORM_DIR) \
		$(call pnr_script,flow/pse_top/placed_timing.tcl,$(ORDER_FINAL)/timing.log)
	grep -E '^(wns|tns|hold)' $(ORDER_FINAL)/timing.rpt

# The release's routed top, from which the ECO starts
$(TOP_FINAL)/pse_top.odb $(TOP_FINAL)/pse_top.v &:
	$(MAKE) --no-print-directory route-top

# Hand-off views of the patched top, written as the release's top writes its own
# Sign-off's parasitics, where given as ORDER_VIEW_PARASITICS=OUT/parasitics, stand in for the flow's.
ORDER_VIEW_PARASITICS ?=

order-views: order-eco
	$(MAKE) --no-print-directory views-top TOP_DIR=$(ORDER_DIR)/top TOP_VIEW_PARASITICS=$(ORDER_VIEW_PARASITICS)

# Sign-off function checks of the patched top, and the patched model's own test
.PHONY: bench-order model-test-order

bench-order: $(ORDER_DESIGN)
	$(SIGNOFF) run signoff/pse_top_order.toml -j $(JOBS) --only $(BENCH_CHECKS) --out build/ci/pse_top_order_bench

model-test-order: $(ORDER_DESIGN)
	python3 $(ORDER_SRC)/model/pse_model.py --self-test

# Worst slack through the changed logic, before the ECO (the gates that it removes, on the
# release's top) and after it (the gates that it adds), on sign-off's netlists and parasitics
ORDER_SLACK_DIR := $(ORDER_DIR)/slack
ORDER_SLACK_SIGNOFF ?= build/signoff
order_slack = TIMING_TOP=pse_top TIMING_CORNER=$(2) TIMING_MODE=func TIMING_NETLISTS=$(ORDER_SLACK_SIGNOFF)/$(1)/layout/final.v \
	TIMING_SPEF=$(ORDER_SLACK_SIGNOFF)/$(1)/parasitics/$(2).spef TIMING_SDC=constraints/pse_top.sdc \
	TIMING_LIB_DIR=$(KIT_PLATFORM_DIR)/lib/NLDM \
	TIMING_MACRO_LIBS='$(KIT_LIB_fakeram7_128x64) $(KIT_LIB_fakeram7_2048x39) $(TOP_PART_VIEWS)/pse_part_$(4).lib' \
	CHANGED_CELLS=$(ORDER_FINAL)/eco_cells.txt CHANGED_KIND=$(3) \
	$(call pnr_script,scripts/changed_slack.tcl,$(ORDER_SLACK_DIR)/$(1)_$(2).log)

.PHONY: order-slack

order-slack:
	mkdir -p $(ORDER_SLACK_DIR)
	$(call order_slack,pse_top,SS,removed,slow)
	$(call order_slack,pse_top,FF,removed,fast)
	$(call order_slack,pse_top_order,SS,added,slow)
	$(call order_slack,pse_top_order,FF,added,fast)
	grep -h '^changed:' $(ORDER_SLACK_DIR)/*.log
