# Release 1.1: order ECO on the routed top of release 1.0

ORDER_DIR ?= build/eco_order
ORDER_SRC := $(ORDER_DIR)/src
ORDER_PATCHES := $(sort $(wildcard eco/order/*.patch))
ORDER_DESIGN := $(ORDER_DIR)/design.json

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
	python3 eco/order/patched_design.py --design design.json --copy $(ORDER_SRC) $(ORDER_PATCHES) \
		> $(ORDER_DIR)/design.next
	rsync -rc --delete $(ORDER_DIR)/next/ $(ORDER_SRC)/
	rsync -c $(ORDER_DIR)/design.next $@
	rm -rf $(ORDER_DIR)/next $(ORDER_DIR)/design.next

# The patched bench on the release's RTL, to show what the fix changes
ORDER_BASE_DESIGN := $(ORDER_DIR)/design_base.json

$(ORDER_BASE_DESIGN): $(ORDER_DESIGN)
	python3 eco/order/patched_design.py --bench-only --design design.json --copy $(ORDER_SRC) \
		$(ORDER_PATCHES) > $@.next
	rsync -c $@.next $@ && rm -f $@.next

# One run of the patched bench in the simulator, on the patched RTL or on the release's
.PHONY: sim-order sim-order-base

sim-order: $(ORDER_DESIGN)
	$(call sim_run,$(ORDER_DESIGN),pse_top_tb,$(TEST),build/sim/order)

sim-order-base: $(ORDER_BASE_DESIGN)
	$(call sim_run,$(ORDER_BASE_DESIGN),pse_top_tb,$(TEST),build/sim/order_base)

# Patched RTL synthesized afresh, which the ECO's netlist must equal
ORDER_NETLIST := $(ORDER_DIR)/synth/pse_top.v

$(ORDER_NETLIST): $(ORDER_DESIGN) $(TOP_KIT)/macros.list constraints/pse_top.sdc tools/synth.tcl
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
ORDER_FINAL := $(ORDER_DIR)/final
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
