# Hand-off set and the top's view check

HANDOFF_DIR ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_BANK_MAP ?= build/bank_map/pse_bank_map.csv
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4

# Routed top and its sign-off run
HANDOFF_TOP_FINAL ?= $(TOP_FINAL)
HANDOFF_TOP_RUN ?= pse_top

.PHONY: handoff-set handoff-case check-views check-views-case

handoff-set handoff-case check-views check-views-case: PNR_THREADS = $(HANDOFF_THREADS)

# Top's own views against the RTL and the routed top
# The routed top is timed with sign-off's parasitics of each corner, and its outputs see
# the load that the integration guide allows.
VIEWS_DIR := build/views_check
VIEWS_SPEF_DIR ?= $(OWN_TOP_SPEF_DIR)
VIEWS_LOAD := 10
VIEWS_TECH_LEF = $(KIT_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
views_timing = PORTS_LIBS='$(2)' PORTS_ODB=$(HANDOFF_TOP_FINAL)/pse_top.odb PORTS_SPEF=$(VIEWS_SPEF_DIR)/$(1).spef \
	PORTS_SDC=constraints/pse_top.sdc PORTS_CORNER=$(1) PORTS_LOAD=$(VIEWS_LOAD) \
	$(call pnr_script,scripts/port_timing.tcl,$(VIEWS_DIR)/top/ports_$(1).log)
check_views = python3 scripts/check_views.py --tech-lef $(VIEWS_TECH_LEF) --load $(VIEWS_LOAD)

check-views:
	rm -rf $(VIEWS_DIR)/top && mkdir -p $(VIEWS_DIR)/top
	@echo "check-views: timing the routed top's ports at SS and FF"
	$(call views_timing,SS,$(TOP_SLOW_LIBS))
	$(call views_timing,FF,$(TOP_FAST_LIBS))
	$(check_views) --top pse_top --rtl rtl/pse_top.sv --package rtl/pse_pkg.sv --netlist $(HANDOFF_TOP_FINAL)/pse_top.v \
		--lef $(HANDOFF_TOP_FINAL)/pse_top.lef --def $(HANDOFF_TOP_FINAL)/pse_top.def \
		--liberty SS=$(HANDOFF_TOP_FINAL)/pse_top_slow.lib --liberty TT=$(HANDOFF_TOP_FINAL)/pse_top_typical.lib \
		--liberty FF=$(HANDOFF_TOP_FINAL)/pse_top_fast.lib \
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

# Final databases, and the sign-off parasitics that the set hands over at each corner
HANDOFF_PART_ODB = $(PART_ECO_RESULTS)/6_final.odb
HANDOFF_TOP_ODB = $(HANDOFF_TOP_FINAL)/pse_top.odb
handoff_run = $(if $(filter pse_top,$(1)),$(HANDOFF_TOP_RUN),$(1))
handoff_spef = $(HANDOFF_SIGNOFF)/$(call handoff_run,$(1))/parasitics/$(2).spef

# Views of a level: $(call handoff_views,LEVEL,FINAL_FOLDER,VIEW_FOLDER)
handoff_views = --view $(1) gds - $(2)/$(1).gds --view $(1) netlist - $(2)/$(1).v \
	--view $(1) lvs_netlist - $(HANDOFF_DIR)/$(1)/$(1)_lvs.v --view $(1) lef - $(3)/$(1).lef \
	--view $(1) liberty SS $(3)/$(1)_slow.lib --view $(1) liberty TT $(3)/$(1)_typical.lib \
	--view $(1) liberty FF $(3)/$(1)_fast.lib \
	$(foreach corner,$(HANDOFF_CORNERS),--view $(1) spef $(corner) $(call handoff_spef,$(1),$(corner))) \
	$(foreach mode,$(HANDOFF_MODES),--view $(1) sdc $(mode) $(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc) \
	--report $(1) $(HANDOFF_SIGNOFF)/$(call handoff_run,$(1))/report.json --layout $(1) $(2)/$(1).def

HANDOFF_ARGS = $(call handoff_views,pse_part,$(PART_FINAL),$(PART_VIEWS)) \
	$(call handoff_views,pse_top,$(HANDOFF_TOP_FINAL),$(HANDOFF_TOP_FINAL)) \
	--view - bank_map - $(HANDOFF_BANK_MAP) --view - guide - doc/integration.rst

# Spare lists of both levels, written from the routed layouts that the set hands over
HANDOFF_SPARES := build/own_checks/spares_list
HANDOFF_ARGS += --view pse_part spares - $(HANDOFF_SPARES)/pse_part_spares.csv \
	--view pse_top spares - $(HANDOFF_SPARES)/pse_top_spares.csv

.PHONY: handoff-spares

handoff-set: handoff-spares

handoff-spares:
	rm -rf $(HANDOFF_SPARES) && mkdir -p $(HANDOFF_SPARES)
	python3 scripts/spare_list.py --def $(PART_FINAL)/pse_part.def --lef $(OWN_PART_LEFS) \
		--out $(HANDOFF_SPARES)/pse_part_spares.csv
	python3 scripts/spare_list.py --def $(HANDOFF_TOP_FINAL)/pse_top.def --lef $(OWN_TOP_LEFS) \
		$(call own_spares_used,$(OWN_SPARES_USED)) --out $(HANDOFF_SPARES)/pse_top_spares.csv

# The set must refuse a spare list without cells
SPARES_LIST_CASE := build/own_checks/spares_list_case

.PHONY: spare-list-case

spare-list-case:
	rm -rf $(SPARES_LIST_CASE) && mkdir -p $(SPARES_LIST_CASE)
	@$(call own_case,spare-list-case,( python3 scripts/handoff.py --out $(SPARES_LIST_CASE)/set --kit $(KIT_PLATFORM_DIR) \
		--view pse_top spares - tests/cases/spares_list_empty/pse_top_spares.csv | tee $(SPARES_LIST_CASE)/set.log \
		|| ! grep -qF 'lists no cells' $(SPARES_LIST_CASE)/set.log ))

# Layers on which the fixed top differs from the released one, the masks to be made again
MASK_BEFORE ?= $(TOP_FINAL)/pse_top.gds
MASK_AFTER ?= $(HANDOFF_TOP_FINAL)/pse_top.gds
MASK_DIR := build/handoff_masks
MASK_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
mask_list = $(MASK_PYTHON) scripts/mask_list.py --layer-map $(KIT_PLATFORM_DIR)/KLayout/asap7.lyp \
	--top $(1) --before $(2) --after $(3) --out $(4)

# The set carries the list when MASK_LIST names it
MASK_LIST ?=
HANDOFF_ARGS += $(if $(MASK_LIST),--view pse_top masks - $(MASK_LIST))

.PHONY: mask-list mask-list-case

mask-list:
	mkdir -p $(MASK_DIR)
	$(call mask_list,pse_top,$(MASK_BEFORE),$(MASK_AFTER),$(MASK_DIR)/pse_top_masks.csv)

# Two small layouts that differ on M2 alone must list M2 alone, and a missing or renamed
# layout must stop the list
MASK_CASE := $(MASK_DIR)/case
MASK_CASE_GDS := tests/cases/mask_list
OWN_CASES += mask-list-case
mask_case = ( $(call mask_list,case_top,$(MASK_CASE_GDS)/before.gds,$(2),$(MASK_CASE)/$(1).csv) \
	| tee $(MASK_CASE)/$(1).log || ! grep -qF '$(3)' $(MASK_CASE)/$(1).log )

mask-list-case:
	rm -rf $(MASK_CASE) && mkdir -p $(MASK_CASE)
	@echo "mask-list-case: the layouts that differ on M2 must list exactly M2"
	$(call mask_list,case_top,$(MASK_CASE_GDS)/before.gds,$(MASK_CASE_GDS)/after.gds,$(MASK_CASE)/one_layer.csv)
	grep -qx '# masks to be made again: M2 drawing (20/0)' $(MASK_CASE)/one_layer.csv
	test "$$(grep -c ',yes,' $(MASK_CASE)/one_layer.csv)" -eq 1
	@$(call own_case,mask-list-case missing layout,$(call mask_case,missing,$(MASK_CASE_GDS)/missing.gds,FAIL cannot read the after layout))
	@$(call own_case,mask-list-case renamed top,$(call mask_case,renamed,$(MASK_CASE_GDS)/renamed.gds,has no top cell case_top))

HANDOFF_INPUTS = $(HANDOFF_PART_ODB) $(HANDOFF_TOP_ODB) $(HANDOFF_BANK_MAP) \
	$(foreach level,pse_part pse_top,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner))))

# Constraints of one mode, and with lvs the netlist with physical cells:
# $(call handoff_level,LEVEL,ODB,LIBS,SDC,MODE,LVS)
handoff_level = HANDOFF_LIBS='$(3)' HANDOFF_ODB=$(2) HANDOFF_SPEF=$(call handoff_spef,$(1),SS) \
	HANDOFF_SDC=$(4) HANDOFF_MODE=$(5) HANDOFF_SDC_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(5).sdc \
	HANDOFF_LVS=$(if $(6),$(HANDOFF_DIR)/$(1)/$(1)_lvs.v) \
	$(call pnr_script,scripts/handoff_views.tcl,$(HANDOFF_DIR)/logs/$(1)_$(5).log)

# Collect the set from the built views
# The parasitics come from the levels' sign-off runs, because the layout flow's own
# extraction is not the one that sign-off times. A missing one stops the set.
handoff-set:
	@missing=""; for file in $(HANDOFF_INPUTS); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "handoff: FAIL missing$$missing"; \
	  echo "handoff: the parasitics come from a sign-off run of each level, the depth-bank map from make bank-map"; \
	  exit 1; fi
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/pse_part $(HANDOFF_DIR)/pse_top
	@echo "handoff: partition constraints and LVS netlist"
	$(call handoff_level,pse_part,$(HANDOFF_PART_ODB),$(call part_libs,SS),constraints/pse_part.sdc,func,lvs)
	$(call handoff_level,pse_part,$(HANDOFF_PART_ODB),$(call part_libs,SS),constraints/pse_part.sdc,shift)
	@echo "handoff: top constraints and LVS netlist"
	$(call handoff_level,pse_top,$(HANDOFF_TOP_ODB),$(TOP_SLOW_LIBS),constraints/pse_top.sdc,func,lvs)
	$(call handoff_level,pse_top,$(HANDOFF_TOP_ODB),$(TOP_SLOW_LIBS),constraints/pse_top.sdc,shift)
	grep -h '^handoff:' $(HANDOFF_DIR)/logs/*.log
	python3 scripts/handoff.py --out $(HANDOFF_DIR) --kit $(KIT_PLATFORM_DIR) $(HANDOFF_ARGS)
	scripts/no_256x64.sh $(HANDOFF_DIR)

# The set must stop on missing parasitics or parasitics of another layout, and must write
# a verdict for another GDS, or no verdict, as such and never as a pass
HANDOFF_CASE := build/views_check/handoff_case
HANDOFF_CASE_VIEWS := tests/cases/handoff_stale
HANDOFF_CASE_STALE := ,stale (PASS for another tests/cases/handoff_stale/pse_top.gds),
HANDOFF_CASE_MISSING := ,missing,tests/cases/handoff_no_parasitics/signoff/pse_top/report.json
handoff_case = python3 scripts/handoff.py --out $(HANDOFF_CASE)/$(1) --kit $(KIT_PLATFORM_DIR) \
	--view pse_top gds - $(HANDOFF_CASE_VIEWS)/pse_top.gds --view pse_top netlist - $(HANDOFF_CASE_VIEWS)/pse_top.v \
	--view pse_top lvs_netlist - $(HANDOFF_CASE_VIEWS)/pse_top_lvs.v --view pse_top lef - $(HANDOFF_CASE_VIEWS)/pse_top.lef \
	--view pse_top liberty SS $(HANDOFF_CASE_VIEWS)/pse_top_slow.lib \
	--view pse_top liberty TT $(HANDOFF_CASE_VIEWS)/pse_top_typical.lib \
	--view pse_top liberty FF $(HANDOFF_CASE_VIEWS)/pse_top_fast.lib \
	$(foreach corner,$(HANDOFF_CORNERS),--view pse_top spef $(corner) $(2)/pse_top/parasitics/$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),--view pse_top sdc $(mode) $(HANDOFF_CASE_VIEWS)/pse_top_$(mode).sdc) \
	--report pse_top $(3)/pse_top/report.json --layout pse_top $(HANDOFF_CASE_VIEWS)/pse_top.def \
	| tee $(HANDOFF_CASE)/$(1).log

handoff-case:
	rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)
	@$(call own_case,handoff-case missing parasitics,( $(call handoff_case,missing,tests/cases/handoff_no_parasitics/signoff,$(HANDOFF_CASE_VIEWS)/signoff) \
		|| ! grep -qF 'FAIL missing pse_top spef FF' $(HANDOFF_CASE)/missing.log ))
	@$(call own_case,handoff-case parasitics of another layout,( $(call handoff_case,other,$(HANDOFF_CASE_VIEWS)/signoff,tests/cases/handoff_other_layout/signoff) \
		|| ! grep -qF 'parasitics come from a sign-off run on another' $(HANDOFF_CASE)/other.log ))
	$(call handoff_case,stale,$(HANDOFF_CASE_VIEWS)/signoff,$(HANDOFF_CASE_VIEWS)/signoff)
	@$(call own_case,handoff-case verdict for another GDS,! grep -qF '$(HANDOFF_CASE_STALE)' $(HANDOFF_CASE)/stale/manifest.csv)
	$(call handoff_case,unread,$(HANDOFF_CASE_VIEWS)/signoff,tests/cases/handoff_no_parasitics/signoff)
	@$(call own_case,handoff-case no verdict,! grep -qF '$(HANDOFF_CASE_MISSING)' $(HANDOFF_CASE)/unread/manifest.csv)
