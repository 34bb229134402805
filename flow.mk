# Partition flow

KIT_DIR := build/kit
PART_DIR ?= build/pse_part
PART_JSON := designs/pse_part.json
PART_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PART_JSON)"))["files"]))')
PART_ORFS := $(PART_DIR)/orfs
PART_RESULTS := $(PART_ORFS)/results/asap7/pse_part/base
PART_LOGS := $(PART_ORFS)/logs/asap7/pse_part/base
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

include tools/tools.mk
-include $(KIT_DIR)/macros.mk

.PHONY: kit synth-part floorplan-part place-part ci-part-flow ci-equiv-part \
	check-floorplan-part check-no256 early-part abstract-part picture-part ir-part \
	cts-part grt-part route-part eco-part gds-part views-part picture-route-part

# Kit views without the withdrawn macro
kit:
	tclsh flow/kit/kit.tcl $(KIT_DIR)

$(KIT_DIR)/macros.mk: flow/kit/kit.tcl
	tclsh flow/kit/kit.tcl $(KIT_DIR)
	touch $@

# Withdrawn macro
# The case instances fakeram_256x64, so its synthesis must stop and name the macro.
NO256_DIR := build/check_no256

check-no256: kit
	@echo "check-no256: kit list and platform copy"
	! grep -n fakeram_256x64 $(KIT_DIR)/macros.list
	test -z "$$(find $(KIT_PLATFORM_DIR) -name 'fakeram_256x64*')"
	@echo "check-no256: synthesizing tests/cases/no_256x64"
	rm -rf $(NO256_DIR)
	@if ( $(call synthesize,tests/cases/no_256x64/design.json,$(KIT_DIR),$(NO256_DIR)) ); then \
		echo "check-no256: FAIL, the withdrawn macro was synthesized"; exit 1; fi
	grep fakeram_256x64 $(NO256_DIR)/synth.log
	@echo "check-no256: PASS, synthesis refused fakeram_256x64"

# Synthesis
synth-part: $(PART_DIR)/synth/pse_part.v | kit

$(PART_DIR)/synth/pse_part.v: $(KIT_DIR)/macros.mk $(PART_JSON) $(PART_RTL) constraints/pse_part.sdc tools/synth.tcl
	$(call synthesize,$(PART_JSON),$(KIT_DIR),$(PART_DIR)/synth)
	grep -E '^(cells|registers|area|worst slack)' $(PART_DIR)/synth/synth.log
	tclsh scripts/slvt_share.tcl $@

# Layout through the stock flow with the partition's own hooks
PART_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/pse_part/config.mk) \
	WORK_HOME=$(abspath $(PART_ORFS)) \
	PROJECT_ROOT=$(abspath .) \
	KIT_PLATFORM_DIR=$(KIT_PLATFORM_DIR) \
	KIT_LEF_fakeram7_128x64=$(KIT_LEF_fakeram7_128x64) KIT_LIB_fakeram7_128x64=$(KIT_LIB_fakeram7_128x64) \
	KIT_LEF_fakeram_32x46=$(KIT_LEF_fakeram_32x46) KIT_LIB_fakeram_32x46=$(KIT_LIB_fakeram_32x46) \
	DONT_USE_CELLS='$(PART_DONT_USE)' \
	$(call pnr_flow_vars,$(abspath $(PART_DIR)/synth/pse_part.v))

# Hand the netlist over once, then keep the flow from synthesizing again at each call
PART_FLOW_NEXT = $(PART_FLOW) -o $(abspath $(PART_RESULTS))/1_2_yosys.v -o $(abspath $(PART_RESULTS))/1_2_yosys.sdc

$(PART_RESULTS)/1_synth.odb: $(PART_DIR)/synth/pse_part.v constraints/pse_part.sdc
	rm -f $(PART_RESULTS)/1_*
	$(PART_FLOW) synth

# Views for reports and abstracts outside the stock flow: $(call part_libs,SS) or FF
part_libs = $(sort $(filter-out %FAKE.lib,$(wildcard $(KIT_PLATFORM_DIR)/lib/NLDM/*_LVT_$(1)_*.lib* \
	$(KIT_PLATFORM_DIR)/lib/NLDM/*_SLVT_$(1)_*.lib*))) $(KIT_LIB_fakeram7_128x64) $(KIT_LIB_fakeram_32x46)
PART_LIBS = $(call part_libs,SS)

# The stock flow tracks no hook or setting, so a change to them restarts from the floorplan
PART_SETTINGS := flow/pse_part/config.mk constraints/pse_part.sdc \
	$(addprefix flow/pse_part/,macros.tcl channels.tcl pdn.tcl pins.tcl) \
	$(addprefix flow/common/,scan_swap.tcl scan_stitch.tcl)

floorplan-part: $(PART_RESULTS)/2_floorplan.odb

$(PART_RESULTS)/2_floorplan.odb: $(PART_RESULTS)/1_synth.odb $(PART_SETTINGS)
	rm -f $(PART_RESULTS)/2_* $(PART_RESULTS)/3_*
	$(PART_FLOW_NEXT) floorplan

# A change to the capture or spare placement restarts the layout from global placement
PART_PLACE_SETTINGS := flow/pse_part/input_registers.tcl $(addprefix flow/common/,sites.tcl spares.tcl)

place-part: $(PART_DIR)/place/pse_part.def

$(PART_DIR)/place/pse_part.def: $(PART_RESULTS)/2_floorplan.odb $(PART_PLACE_SETTINGS)
	rm -f $(PART_RESULTS)/3_3_* $(PART_RESULTS)/3_4_* $(PART_RESULTS)/3_5_* $(PART_RESULTS)/3_place.*
	$(PART_FLOW_NEXT) place
	mkdir -p $(PART_DIR)/place
	EXPORT_ODB=$(PART_RESULTS)/3_place.odb EXPORT_DIR=$(PART_DIR)/place \
		$(call pnr_script,flow/pse_part/export.tcl,$(PART_DIR)/place/export.log)
	REPORT_ODB=$(PART_RESULTS)/3_place.odb REPORT_SDC=constraints/pse_part.sdc \
		REPORT_LIBS='$(PART_LIBS)' REPORT_RC=$(KIT_PLATFORM_DIR)/setRC.tcl \
		$(call pnr_script,flow/pse_part/report.tcl,$(PART_DIR)/place/timing.rpt)
	grep -E '^(Design area|wns|tns|worst slack)' $(PART_DIR)/place/timing.rpt

# Clock tree
# A change to the tree's or the router's settings restarts the layout from the tree.
PART_CTS_SETTINGS := $(addprefix flow/pse_part/,route.mk clock.tcl post_cts.tcl) flow/common/scan_reorder.tcl

cts-part: $(PART_RESULTS)/4_cts.odb

$(PART_RESULTS)/4_cts.odb: $(PART_DIR)/place/pse_part.def $(PART_CTS_SETTINGS)
	rm -f $(PART_RESULTS)/4_* $(PART_RESULTS)/5_* $(PART_RESULTS)/6_*
	$(PART_FLOW_NEXT) cts
	grep -E '^(clock:|worst slack)' $(PART_LOGS)/4_1_cts.log

# Global route, where congestion and timing are judged before detailed routing
grt-part: $(PART_RESULTS)/5_1_grt.odb

$(PART_RESULTS)/5_1_grt.odb: $(PART_RESULTS)/4_cts.odb flow/pse_part/timing_report.tcl
	rm -f $(PART_RESULTS)/5_* $(PART_RESULTS)/6_*
	$(PART_FLOW_NEXT) grt
	grep -E '^(Design area|worst slack|tns|\[INFO GRT-0096\])' $(PART_LOGS)/5_1_grt.log

# Detailed route, fill and extraction
route-part: $(PART_RESULTS)/6_final.def

$(PART_RESULTS)/6_final.def: $(PART_RESULTS)/5_1_grt.odb flow/pse_part/final_report.tcl
	$(PART_FLOW_NEXT) $(abspath $(PART_RESULTS))/6_final.def
	grep -E '^(Design area|worst slack|tns)' $(PART_LOGS)/6_report.log

# Timing ECO on the routed database, kept as a flow variant of its own, whose final
# report extracts the edited layout again. Its netlist and DEF go to sign-off.
PART_ECO_RESULTS := $(PART_ORFS)/results/asap7/pse_part/eco
PART_ECO_LOGS := $(PART_ORFS)/logs/asap7/pse_part/eco
PART_FINAL := $(PART_DIR)/final
# The ECO's hold margin is 5 ps: with 8 ps its hold cells on the input ports missed setup at SS.
PART_ECO_HOLD_MARGIN := 5

eco-part: $(PART_FINAL)/pse_part.def

$(PART_ECO_RESULTS)/6_1_fill.odb: $(PART_RESULTS)/6_final.def flow/pse_part/eco.tcl
	mkdir -p $(PART_ECO_RESULTS)
	ECO_ODB=$(PART_RESULTS)/6_final.odb ECO_SPEF=$(PART_RESULTS)/6_final.spef ECO_SDC=constraints/pse_part.sdc \
		ECO_RC=$(KIT_PLATFORM_DIR)/setRC.tcl ECO_SLOW_LIBS='$(call part_libs,SS)' ECO_FAST_LIBS='$(call part_libs,FF)' \
		ECO_HOLD_MARGIN=$(PART_ECO_HOLD_MARGIN) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 MIN_CLK_ROUTING_LAYER=M4 \
		FILL_CELLS='FILLER*_ASAP7_75t_L DECAPx*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAPx*_ASAP7_75t_SL' ECO_OUT=$@ \
		$(call pnr_script,flow/pse_part/eco.tcl,$(PART_ECO_RESULTS)/eco.log)
	grep -E '^(eco:|worst slack)' $(PART_ECO_RESULTS)/eco.log

$(PART_FINAL)/pse_part.def: $(PART_ECO_RESULTS)/6_1_fill.odb
	$(PART_FLOW_NEXT) FLOW_VARIANT=eco do-6_report
	mkdir -p $(PART_FINAL)
	cp $(PART_ECO_RESULTS)/6_final.v $(PART_FINAL)/pse_part.v
	cp $(PART_RESULTS)/1_2_yosys.v $(PART_FINAL)/pse_part_synth.v
	cp $(PART_ECO_RESULTS)/6_final.def $@
	grep -E '^(Design area|worst slack|tns)' $(PART_ECO_LOGS)/6_report.log

# GDS, merged with the cells' layouts
gds-part: $(PART_FINAL)/pse_part.gds

$(PART_FINAL)/pse_part.gds: $(PART_FINAL)/pse_part.def flow/pse_part/pin_metal.py
	$(PART_FLOW_NEXT) FLOW_VARIANT=eco do-gds
	klayout -zz -rd in_gds=$(PART_ECO_RESULTS)/6_final.gds -rd out_gds=$@ -r flow/pse_part/pin_metal.py

# Hand-off views for the top: the abstract and one Liberty view a corner, each corner
# written in a session of its own
PART_VIEWS := $(PART_DIR)/views
part_view = ABSTRACT_ODB=$(PART_ECO_RESULTS)/6_final.odb ABSTRACT_SPEF=$(PART_ECO_RESULTS)/6_final.spef \
	ABSTRACT_DIR=$(PART_VIEWS) ABSTRACT_SDC=constraints/pse_part.sdc ABSTRACT_RC=$(KIT_PLATFORM_DIR)/setRC.tcl \
	ABSTRACT_CORNER=$(1) ABSTRACT_LIBS='$(call part_libs,$(2))' \
	$(call pnr_script,flow/pse_part/abstract.tcl,$(PART_VIEWS)/$(1).log)

views-part: $(PART_VIEWS)/pse_part_typical.lib

$(PART_VIEWS)/pse_part_typical.lib: $(PART_FINAL)/pse_part.def flow/pse_part/abstract.tcl constraints/pse_part.sdc
	mkdir -p $(PART_VIEWS)
	$(call part_view,slow,SS)
	$(call part_view,fast,FF)
	$(call part_view,typical,TT)
	grep -h '^abstract:' $(PART_VIEWS)/*.log

# Picture of the routed partition
picture-route-part: $(PART_FINAL)/pse_part.def
	PICTURE_LEFS='$(PART_LEFS)' PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath doc/images/pse_part_route.png) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl

# Picture of the placed partition for the documents
picture-part: $(PART_DIR)/place/pse_part.def
	PICTURE_LEFS='$(PART_LEFS)' PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath doc/images/pse_part_place.png) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl

# Static drop estimate of the placed partition at the typical corner
ir-part: $(PART_DIR)/place/pse_part.def
	mkdir -p $(PART_DIR)/ir
	IR_ODB=$(PART_RESULTS)/3_place.odb IR_SDC=constraints/pse_part.sdc IR_RC=$(KIT_PLATFORM_DIR)/setRC.tcl \
		IR_LIBS='$(call part_libs,TT)' IR_OUT=$(PART_DIR)/ir \
		$(call pnr_script,flow/pse_part/ir.tcl,$(PART_DIR)/ir/ir.log)
	grep -E '^(Net|Worstcase IR drop|Percentage drop)' $(PART_DIR)/ir/ir.log

# Abstract and timing views from the placed partition, so that the top can start
abstract-part: $(PART_DIR)/abstract/pse_part_slow.lib

$(PART_DIR)/abstract/pse_part_slow.lib: $(PART_DIR)/place/pse_part.def
	mkdir -p $(PART_DIR)/abstract
	ABSTRACT_ODB=$(PART_RESULTS)/3_place.odb ABSTRACT_DIR=$(PART_DIR)/abstract ABSTRACT_SDC=constraints/pse_part.sdc \
		ABSTRACT_RC=$(KIT_PLATFORM_DIR)/setRC.tcl ABSTRACT_CORNER=fast ABSTRACT_LIBS='$(call part_libs,FF)' \
		$(call pnr_script,flow/pse_part/abstract.tcl,$(PART_DIR)/abstract/fast.log)
	ABSTRACT_ODB=$(PART_RESULTS)/3_place.odb ABSTRACT_DIR=$(PART_DIR)/abstract ABSTRACT_SDC=constraints/pse_part.sdc \
		ABSTRACT_RC=$(KIT_PLATFORM_DIR)/setRC.tcl ABSTRACT_CORNER=slow ABSTRACT_LIBS='$(PART_LIBS)' \
		$(call pnr_script,flow/pse_part/abstract.tcl,$(PART_DIR)/abstract/slow.log)

# CI: the flow through global placement, with its checks
PART_GP := $(PART_DIR)/gp
part_check = CHECK_LIBS='$(PART_LIBS)' CHECK_SDC=constraints/pse_part.sdc CHECK_STAGE=$(1) CHECK_ODB=$(2) \
	$(call pnr_script,flow/pse_part/ci_checks.tcl,$(3))

ci-part-flow: $(PART_GP)/pse_part.def

$(PART_GP)/pse_part.def: $(PART_RESULTS)/2_floorplan.odb $(PART_PLACE_SETTINGS)
	rm -f $(PART_RESULTS)/3_3_*
	$(PART_FLOW_NEXT) $(abspath $(PART_RESULTS))/3_3_place_gp.odb
	mkdir -p $(PART_GP)
	$(call part_check,floorplan,$(PART_RESULTS)/2_floorplan.odb,$(PART_GP)/check_floorplan.log)
	grep '^check:' $(PART_GP)/check_floorplan.log
	$(call part_check,placed,$(PART_RESULTS)/3_3_place_gp.odb,$(PART_GP)/check_placed.log)
	grep '^check:' $(PART_GP)/check_placed.log
	@if $(call pnr_unmatched,$(PART_GP)/check_placed.log); then \
		echo "ci-part-flow: FAIL, constraints above match nothing"; exit 1; fi
	EXPORT_ODB=$(PART_RESULTS)/3_3_place_gp.odb EXPORT_DIR=$(PART_GP) \
		$(call pnr_script,flow/pse_part/export.tcl,$(PART_GP)/export.log)
	@echo "ci-part-flow: PASS"

# Floorplan and scan targets on the globally placed design, after a bad input has failed
PART_LEFS = $(KIT_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF_fakeram7_128x64) $(KIT_LEF_fakeram_32x46)
check_floorplan = CHECK_LEFS='$(PART_LEFS)' CHECK_DEF=$(PART_GP)/pse_part.def CHECK_CONFIG=flow/pse_part/config.mk \
	CHECK_EDIT=$(1) openroad -no_init -no_splash -exit scripts/check_floorplan_part.tcl

check-floorplan-part: $(PART_GP)/pse_part.def
	@echo "check-floorplan-part: tests/cases/bad_floorplan must fail"
	@if $(call check_floorplan,tests/cases/bad_floorplan/edit.tcl) > $(PART_GP)/bad_floorplan.log 2>&1; then \
		grep '^floorplan:' $(PART_GP)/bad_floorplan.log; \
		echo "check-floorplan-part: FAIL, the bad floorplan passed"; exit 1; fi
	grep '^floorplan:' $(PART_GP)/bad_floorplan.log
	@echo "check-floorplan-part: the partition"
	$(call check_floorplan,) > $(PART_GP)/floorplan.log 2>&1 || { grep '^floorplan:' $(PART_GP)/floorplan.log; exit 1; }
	grep '^floorplan:' $(PART_GP)/floorplan.log

# CI: equivalence of the globally placed netlist with the RTL
ci-equiv-part: ci-part-flow
	$(call prove_equal,$(PART_JSON),$(KIT_DIR),$(PART_GP)/pse_part.v,$(PART_DIR)/synth/stages,$(PART_DIR)/equiv)

# CI: early sign-off of the constraints and taps on the globally placed DEF
early-part: ci-part-flow
	signoff run signoff/pse_part.toml --early $(PART_GP)/pse_part.def
