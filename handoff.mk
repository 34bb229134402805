# Hand-off set and the top's view check

HANDOFF_THREADS := 4

.PHONY: check-views check-views-case

check-views check-views-case: PNR_THREADS = $(HANDOFF_THREADS)

# Top's own views against the RTL and the routed top
# The routed top is timed with sign-off's parasitics of each corner, and its outputs see
# the load that the integration guide allows.
VIEWS_DIR := build/views_check
VIEWS_SPEF_DIR ?= $(OWN_TOP_SPEF_DIR)
VIEWS_LOAD := 10
VIEWS_TECH_LEF = $(KIT_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
views_timing = PORTS_LIBS='$(2)' PORTS_ODB=$(TOP_FINAL)/pse_top.odb PORTS_SPEF=$(VIEWS_SPEF_DIR)/$(1).spef \
	PORTS_SDC=constraints/pse_top.sdc PORTS_CORNER=$(1) PORTS_LOAD=$(VIEWS_LOAD) \
	$(call pnr_script,scripts/port_timing.tcl,$(VIEWS_DIR)/top/ports_$(1).log)
check_views = python3 scripts/check_views.py --tech-lef $(VIEWS_TECH_LEF) --load $(VIEWS_LOAD)

check-views:
	rm -rf $(VIEWS_DIR)/top && mkdir -p $(VIEWS_DIR)/top
	@echo "check-views: timing the routed top's ports at SS and FF"
	$(call views_timing,SS,$(TOP_SLOW_LIBS))
	$(call views_timing,FF,$(TOP_FAST_LIBS))
	$(check_views) --top pse_top --rtl rtl/pse_top.sv --package rtl/pse_pkg.sv --netlist $(TOP_FINAL)/pse_top.v \
		--lef $(TOP_FINAL)/pse_top.lef --def $(TOP_FINAL)/pse_top.def \
		--liberty SS=$(TOP_FINAL)/pse_top_slow.lib --liberty TT=$(TOP_FINAL)/pse_top_typical.lib \
		--liberty FF=$(TOP_FINAL)/pse_top_fast.lib \
		--timing SS=$(VIEWS_DIR)/top/ports_SS.log --timing FF=$(VIEWS_DIR)/top/ports_FF.log

# Bad views of a small L-shaped block, each of which must fail on its own fault
VIEWS_CASE := tests/cases/views_base
views_case = $(check_views) --top case_top --rtl $(VIEWS_CASE)/case_top.sv --netlist $(VIEWS_CASE)/case_top.v \
	--lef $(1) --def $(VIEWS_CASE)/case_top.def --liberty SS=$(2) --liberty FF=$(VIEWS_CASE)/case_top_fast.lib \
	--timing SS=$(VIEWS_CASE)/ports_SS.txt --timing FF=$(VIEWS_CASE)/ports_FF.txt
views_bad = $(call own_case,check-views-case $(1),( $(call views_case,$(2),$(3)) | tee $(VIEWS_DIR)/case/$(1).log \
	|| ! grep -qF '$(4)' $(VIEWS_DIR)/case/$(1).log ))

check-views-case:
	rm -rf $(VIEWS_DIR)/case && mkdir -p $(VIEWS_DIR)/case
	@echo "check-views-case: the good case must pass"
	$(call views_case,$(VIEWS_CASE)/case_top.lef,$(VIEWS_CASE)/case_top_slow.lib) > $(VIEWS_DIR)/case/good.log \
		|| { cat $(VIEWS_DIR)/case/good.log; exit 1; }
	@$(call views_bad,pin_renamed,tests/cases/views_pin_renamed/case_top.lef,$(VIEWS_CASE)/case_top_slow.lib,port in_date is not in the RTL)
	@$(call views_bad,pin_buried,tests/cases/views_pin_buried/case_top.lef,$(VIEWS_CASE)/case_top_slow.lib,cannot be reached from outside (out_data[0]))
	@$(call views_bad,arc_shifted,$(VIEWS_CASE)/case_top.lef,tests/cases/views_arc_shifted/case_top_slow.lib,the farthest in_data[0] rise: view -60.00 ps)
