# Top-level flow

TOP_DIR ?= build/pse_top
TOP_ORFS := $(TOP_DIR)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/pse_top/base
TOP_NETLIST := $(TOP_DIR)/synth/pse_top.v
TOP_RTL := $(wildcard rtl/*.sv)
TOP_THREADS := 4
TOP_SCAN ?= 1
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_MACRO_LEFS = $(KIT_LEF_fakeram7_128x64) $(KIT_LEF_fakeram7_2048x39) $(TOP_PART_VIEWS)/pse_part.lef
TOP_TYPICAL_LIBS = $(sort $(wildcard $(KIT_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*) \
	$(wildcard $(KIT_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*)) \
	$(KIT_LIB_fakeram7_128x64) $(KIT_LIB_fakeram7_2048x39) \
	$(firstword $(wildcard $(TOP_PART_VIEWS)/pse_part_typical.lib) $(TOP_PART_VIEWS)/pse_part_slow.lib)
TOP_SLOW_LIBS = $(sort $(wildcard $(KIT_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*) \
	$(wildcard $(KIT_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*)) \
	$(KIT_LIB_fakeram7_128x64) $(KIT_LIB_fakeram7_2048x39) $(TOP_PART_VIEWS)/pse_part_slow.lib

# Take the routed partition's views once they exist, else its placed abstract, else a
# placeholder of its planned size
TOP_PART_ROUTED := build/pse_part/views
TOP_PART_PLACED := build/pse_part/abstract
TOP_PART_VIEWS ?= $(firstword $(patsubst %/pse_part.lef,%,$(wildcard $(TOP_PART_ROUTED)/pse_part.lef \
	$(TOP_PART_PLACED)/pse_part.lef)) $(TOP_DIR)/part)
TOP_PART_GDS = $(if $(filter $(TOP_PART_ROUTED),$(TOP_PART_VIEWS)),$(abspath build/pse_part/final/pse_part.gds))

.PHONY: synth-top part-views-top floorplan-top place-top cts-top route-top eco-top views-top \
	picture-top ir-top check-outline early-top

synth-top floorplan-top place-top cts-top route-top eco-top views-top ir-top check-outline \
	early-top: PNR_THREADS = $(TOP_THREADS)

# Synthesis with the partitions kept as hardened cells
# The top's kit list adds the partition's views to the platform's macros.
TOP_KIT := $(TOP_DIR)/kit

synth-top: $(TOP_NETLIST)

$(TOP_KIT)/macros.list: $(KIT_DIR)/macros.list $(TOP_PART_VIEWS)/pse_part.lef
	mkdir -p $(TOP_KIT)
	ln -sfn $(abspath $(KIT_DIR))/asap7 $(TOP_KIT)/asap7
	cp $(KIT_DIR)/macros.list $@
	echo "pse_part lef $(abspath $(TOP_PART_VIEWS))/pse_part.lef" >> $@
	echo "pse_part lib $(abspath $(TOP_PART_VIEWS))/pse_part_slow.lib" >> $@

$(TOP_NETLIST): $(TOP_KIT)/macros.list design.json $(TOP_RTL) constraints/pse_top.sdc tools/synth.tcl
	$(call synthesize,design.json,$(TOP_KIT),$(TOP_DIR)/synth)
	@parts=$$(grep -c '^ *pse_part ' $@); echo "synth-top: $$parts partitions kept"; test $$parts -eq 4
	grep -E '^(cells|registers|area|worst slack)' $(TOP_DIR)/synth/synth.log
	tclsh scripts/slvt_share.tcl $@

part-views-top: $(TOP_DIR)/part/pse_part.lef

$(TOP_DIR)/part/pse_part.lef: flow/pse_top/placeholder_part.py flow/pse_part/config.mk rtl/pse_part.sv rtl/pse_pkg.sv
	python3 flow/pse_top/placeholder_part.py --out $(TOP_DIR)/part

# Layout through the stock flow with the top's own hooks
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/pse_top/config.mk) \
	WORK_HOME=$(abspath $(TOP_ORFS)) \
	PART_VIEWS=$(abspath $(TOP_PART_VIEWS)) PART_GDS=$(TOP_PART_GDS) \
	TOP_SCAN=$(TOP_SCAN) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	$(call pnr_flow_vars,$(abspath $(TOP_NETLIST)))

# Hand the netlist over once, then keep the flow from synthesizing again at each call
TOP_FLOW_NEXT = $(TOP_FLOW) -o $(abspath $(TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) constraints/pse_top.sdc $(TOP_PART_VIEWS)/pse_part.lef
	rm -f $(TOP_RESULTS)/1_*
	$(TOP_FLOW) synth

floorplan-top: $(TOP_RESULTS)/1_synth.odb
	$(TOP_FLOW_NEXT) floorplan
	mkdir -p $(TOP_DIR)/floorplan
	STAGE_ODB=$(TOP_RESULTS)/2_floorplan.odb STAGE_DEF=$(TOP_DIR)/floorplan/pse_top.def \
		$(call pnr_script,flow/pse_top/write_def.tcl,$(TOP_DIR)/floorplan/write_def.log)

# Write a stage's DEF and its timing at the slow corner: $(call stage_reports,STAGE,FOLDER,TREE)
stage_reports = mkdir -p $(2) && \
	STAGE_ODB=$(TOP_RESULTS)/$(1).odb STAGE_DEF=$(2)/pse_top.def \
		$(call pnr_script,flow/pse_top/write_def.tcl,$(2)/write_def.log) && \
	STAGE_ODB=$(TOP_RESULTS)/$(1).odb TOP_SDC=constraints/pse_top.sdc $(3) \
		REPORT_DIR=$(2) TIMING_LIBS='$(TOP_SLOW_LIBS)' PLATFORM_DIR=$(KIT_PLATFORM_DIR) \
		$(call pnr_script,flow/pse_top/placed_timing.tcl,$(2)/timing.log) && \
	grep -E '^(wns|tns|hold)' $(2)/timing.rpt

place-top: floorplan-top
	$(TOP_FLOW_NEXT) place
	$(call stage_reports,3_place,$(TOP_DIR)/place)

cts-top: place-top
	$(TOP_FLOW_NEXT) cts
	$(call stage_reports,4_cts,$(TOP_DIR)/cts,CLOCK_TREE_BUILT=1)

# Copy a routed variant's results into the final folder that sign-off reads, and time
# them at the slow corner: $(call final_views,VARIANT)
TOP_FINAL := $(TOP_DIR)/final

# The flow merges the GDS again at each call, with a new date in its header. The final files
# stay as they are while the routed DEF and the partition's GDS are unchanged, so that they
# remain the files that sign-off read.
final_inputs = sha256sum $(TOP_ORFS)/results/asap7/pse_top/$(1)/6_final.def $(TOP_PART_GDS) | cut -d' ' -f1
final_views = mkdir -p $(TOP_FINAL) && \
	if [ -f $(TOP_FINAL)/inputs.sha256 ] && [ "$$($(final_inputs))" = "$$(cat $(TOP_FINAL)/inputs.sha256)" ]; then \
		echo "final: routed DEF and partition GDS unchanged, $(TOP_FINAL) kept"; \
	else for kind in odb def gds v spef sdc; do \
		cp $(TOP_ORFS)/results/asap7/pse_top/$(1)/6_final.$$kind $(TOP_FINAL)/pse_top.$$kind; done && \
		$(final_inputs) > $(TOP_FINAL)/inputs.sha256; fi && \
	STAGE_ODB=$(TOP_FINAL)/pse_top.odb STAGE_SPEF=$(TOP_FINAL)/pse_top.spef CLOCK_TREE_BUILT=1 \
		TOP_SDC=constraints/pse_top.sdc REPORT_DIR=$(TOP_FINAL) \
		TIMING_LIBS='$(TOP_SLOW_LIBS)' PLATFORM_DIR=$(KIT_PLATFORM_DIR) \
		$(call pnr_script,flow/pse_top/placed_timing.tcl,$(TOP_FINAL)/timing.log) && \
	grep -E '^(wns|tns|hold)' $(TOP_FINAL)/timing.rpt

# Route to GDS
route-top: cts-top
	$(TOP_FLOW_NEXT) finish
	grep -E 'violations are left|DRT-9910|DRT-9950' $(TOP_ORFS)/logs/asap7/pse_top/base/5_2_route.log || true
	$(call final_views,base)

# Mend the last violations on the routed database, then report and stream it again
# as the flow's eco variant
TOP_ECO := $(TOP_ORFS)/results/asap7/pse_top/eco
TOP_ECO_LOGS := $(TOP_ORFS)/logs/asap7/pse_top/eco
TOP_FAST_LIBS = $(sort $(wildcard $(KIT_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*) \
	$(wildcard $(KIT_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*)) \
	$(KIT_LIB_fakeram7_128x64) $(KIT_LIB_fakeram7_2048x39) $(TOP_PART_VIEWS)/pse_part_fast.lib

TOP_FILL_CELLS := $(foreach vt,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# Sign-off's extracted parasitics, where given as TOP_ECO_SIGNOFF=OUT/parasitics, stand in
# for the flow's.
TOP_ECO_SIGNOFF ?=
eco_spef = ECO_SPEF=$(TOP_RESULTS)/6_final.spef \
	$(if $(TOP_ECO_SIGNOFF),ECO_SLOW_SPEF=$(TOP_ECO_SIGNOFF)/SS.spef ECO_FAST_SPEF=$(TOP_ECO_SIGNOFF)/FF.spef)

eco-top:
	mkdir -p $(TOP_ECO) $(TOP_ECO_LOGS)
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/6_final.sdc
	ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_OUT=$(TOP_ECO)/6_1_fill.odb TOP_SDC=constraints/pse_top.sdc \
		ECO_SLOW_LIBS='$(TOP_SLOW_LIBS)' ECO_FAST_LIBS='$(TOP_FAST_LIBS)' $(eco_spef) \
		FILL_CELLS='$(TOP_FILL_CELLS)' PLATFORM_DIR=$(KIT_PLATFORM_DIR) \
		$(call pnr_script,flow/pse_top/eco.tcl,$(TOP_ECO_LOGS)/eco.log)
	grep '^eco:' $(TOP_ECO_LOGS)/eco.log
	$(TOP_FLOW_NEXT) FLOW_VARIANT=eco do-6_report do-gds
	$(call final_views,eco)

# Hand-off views: netlist, parasitics, constraints and GDS from the final folder, the
# top's own abstract, and one Liberty view a corner, each written in a session of its own
TOP_TYPICAL_VIEW_LIBS = $(sort $(wildcard $(KIT_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*) \
	$(wildcard $(KIT_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*)) \
	$(KIT_LIB_fakeram7_128x64) $(KIT_LIB_fakeram7_2048x39) $(TOP_PART_VIEWS)/pse_part_typical.lib
# Sign-off's parasitics, where given as TOP_VIEW_PARASITICS=OUT/parasitics, stand in for the
# flow's, whose nets carry about 14% more capacitance; make signoff writes the views again so.
TOP_VIEW_PARASITICS ?=
top_view_spef = $(if $(TOP_VIEW_PARASITICS),$(TOP_VIEW_PARASITICS)/$(1).spef,$(TOP_FINAL)/pse_top.spef)
# Each view's setup and hold checks are then held to the routed top's own port timing at
# the same corner, since the timing model can take another path than the worst at a port.
top_view = VIEW_ODB=$(TOP_FINAL)/pse_top.odb VIEW_SPEF=$(call top_view_spef,$(3)) VIEW_DIR=$(TOP_FINAL) \
	VIEW_SDC=constraints/pse_top.sdc VIEW_CORNER=$(1) VIEW_LIBS='$(2)' \
	$(call pnr_script,flow/pse_top/liberty.tcl,$(TOP_FINAL)/liberty_$(1).log) && \
	PORTS_LIBS='$(2)' PORTS_ODB=$(TOP_FINAL)/pse_top.odb PORTS_SPEF=$(call top_view_spef,$(3)) \
	PORTS_SDC=constraints/pse_top.sdc PORTS_CORNER=$(3) PORTS_LOAD=10 \
	$(call pnr_script,scripts/port_timing.tcl,$(TOP_FINAL)/ports_$(3).log) && \
	python3 flow/pse_top/liberty_correct.py --liberty $(TOP_FINAL)/pse_top_$(1).lib --timing $(TOP_FINAL)/ports_$(3).log

views-top:
	STAGE_ODB=$(TOP_FINAL)/pse_top.odb STAGE_LEF=$(TOP_FINAL)/pse_top.lef \
		$(call pnr_script,flow/pse_top/abstract.tcl,$(TOP_FINAL)/abstract.log)
	python3 flow/pse_top/abstract_outline.py --def $(TOP_FINAL)/pse_top.def --lef $(TOP_FINAL)/pse_top.lef
	$(if $(TOP_VIEW_PARASITICS),test -f $(TOP_VIEW_PARASITICS)/SS.spef -a -f $(TOP_VIEW_PARASITICS)/FF.spef -a -f $(TOP_VIEW_PARASITICS)/TT.spef)
	$(call top_view,slow,$(TOP_SLOW_LIBS),SS)
	$(call top_view,fast,$(TOP_FAST_LIBS),FF)
	$(call top_view,typical,$(TOP_TYPICAL_VIEW_LIBS),TT)
	ls $(addprefix $(TOP_FINAL)/pse_top.,v spef sdc lef gds) $(TOP_FINAL)/pse_top_slow.lib \
		$(TOP_FINAL)/pse_top_fast.lib $(TOP_FINAL)/pse_top_typical.lib

# Pictures of the placed and the routed top for the documents
top_picture = PLATFORM_DIR=$(KIT_PLATFORM_DIR) MACRO_LEFS='$(TOP_MACRO_LEFS)' STAGE_DEF=$(1) PICTURE=$(2) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(TOP_THREADS) \
	flow/pse_top/picture.tcl > $(TOP_DIR)/picture.log 2>&1

picture-top:
	mkdir -p doc/images
	$(call top_picture,$(TOP_DIR)/place/pse_top.def,doc/images/pse_top_place.png)
	$(call top_picture,$(TOP_FINAL)/pse_top.def,doc/images/pse_top_route.png)

# Static drop from the chip's bumps at the typical corner, before routing
ir-top: cts-top
	mkdir -p $(TOP_DIR)/ir
	python3 flow/pse_top/bumps.py $(TOP_DIR)/cts/pse_top.def --vsrc $(TOP_DIR)/ir --toml $(TOP_DIR)/ir/sources.toml
	STAGE_ODB=$(TOP_RESULTS)/4_cts.odb TOP_SDC=constraints/pse_top.sdc REPORT_DIR=$(TOP_DIR)/ir \
		TIMING_LIBS='$(TOP_TYPICAL_LIBS)' PLATFORM_DIR=$(KIT_PLATFORM_DIR) \
		$(call pnr_script,flow/pse_top/ir_estimate.tcl,$(TOP_DIR)/ir/ir.log)
	grep -E '^(Net|Worstcase IR drop|Percentage drop)' $(TOP_DIR)/ir/ir.log

# Outline, notch and channels on the placed DEF, and a bad case that must fail
OUTLINE_LEFS = $(foreach lef,$(TOP_MACRO_LEFS),--lef $(lef))

check-outline:
	python3 scripts/check_outline.py $(OUTLINE_LEFS) $(TOP_DIR)/place/pse_top.def
	@echo "check-outline: the wide-channel case must fail"
	! python3 scripts/check_outline.py --lef tests/cases/outline/pse_part.lef \
		tests/cases/outline/wide_channel.def

early-top:
	$(SIGNOFF) run signoff/pse_top.toml --early $(TOP_DIR)/place/pse_top.def \
		-D top_dir=$(TOP_DIR) -D part_views=$(TOP_PART_VIEWS)
