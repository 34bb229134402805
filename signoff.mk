# Own sign-off checks

include tools/own_checks.mk

OWN_DIR := build/own_checks

# Final views of both levels
OWN_TOP_DESIGN ?= design.json
OWN_PART_NETLIST ?= build/signoff/pse_part/layout/final.v
OWN_TOP_NETLIST ?= build/signoff/pse_top/layout/final.v
OWN_PART_DEF ?= build/pse_part/final/pse_part.def
OWN_PART_SPEF_DIR ?= build/signoff/pse_part/parasitics
OWN_TOP_SPEF_DIR ?= build/signoff/pse_top/parasitics
OWN_PART_REPORT ?= build/signoff/pse_part/report.json
OWN_TOP_REPORT ?= build/signoff/pse_top/report.json

# Kit cell models under the netlists' Vt names
OWN_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_CELLS := $(OWN_DIR)/cells
OWN_PART_MODELS := tb/models/pse_bank_log.sv tb/models/fakeram7_128x64.sv tb/models/fakeram_32x46.sv
OWN_TOP_MODELS := $(OWN_PART_MODELS) tb/models/fakeram7_2048x39.sv

OWN_CHECKS := scan-shift reset-x slvt-share part-utilization clock-tree no-256x64 bench-figures flat-timing \
	reset-retiming drc-macros check-views
OWN_CASES := scan-shift-case reset-x-case slvt-share-case part-utilization-case clock-tree-case no-256x64-case \
	bench-figures-case flat-timing-case reset-retiming-case drc-macros-case check-views-case

.PHONY: own-checks own-cases $(OWN_CHECKS) $(OWN_CASES)

# Run every check and every bad case, and list the failures at the end
own-checks:
	@failed=""; \
	for check in $(OWN_CASES) $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS $(words $(OWN_CHECKS) $(OWN_CASES)) targets"

own-cases:
	@failed=""; \
	for check in $(OWN_CASES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-cases: FAIL$$failed"; exit 1; fi; \
	echo "own-cases: PASS $(words $(OWN_CASES)) bad cases failed"

# Rename the kit's RVT models for the LVT and SLVT cells
$(OWN_CELLS)/cells.f:
	mkdir -p $(OWN_CELLS)
	for model in $(OWN_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v; do \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(OWN_CELLS)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	ls $(abspath $(OWN_CELLS))/*_L.v $(abspath $(OWN_CELLS))/*_SL.v > $@

# A bad case must make its check fail: $(call own_case,NAME,COMMAND)
own_case = if $(2); then echo "$(1): FAIL the bad case passed"; exit 1; fi; echo "$(1): PASS the bad case failed"

# Scan shift, and flops off the chains
# Every flop that no traced chain holds must be a synchronizer stage, judged from what
# drives its D input, so that a scan exclusion that matches more than its stages fails.
OWN_SCAN = python3 scripts/scan_shift.py --simulator "$(OWN_SIM)" --models $$(cat $(OWN_CELLS)/cells.f)
OWN_OFF_CHAIN = python3 scripts/scan_off_chain.py
OWN_OFF_CHAIN_CASE := $(OWN_DIR)/off_chain_case

scan-shift: $(OWN_CELLS)/cells.f
	$(OWN_SCAN) $(OWN_PART_MODELS) --top pse_part --netlist $(OWN_PART_NETLIST) --chains 0-7 --out $(OWN_DIR)/scan_part
	$(OWN_OFF_CHAIN) --top pse_part --netlist $(OWN_PART_NETLIST) --chains 0-7
	$(OWN_SCAN) $(OWN_TOP_MODELS) --top pse_top --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_PART_NETLIST) \
		--chains 0-36 --out $(OWN_DIR)/scan_top
	$(OWN_OFF_CHAIN) --top pse_top --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_PART_NETLIST) --chains 0-36

scan-shift-case: $(OWN_CELLS)/cells.f
	@$(call own_case,scan-shift-case,$(OWN_SCAN) $(OWN_PART_MODELS) --top pse_part --netlist $(OWN_PART_NETLIST) \
		--chains 0-7 --out $(OWN_DIR)/scan_case --edit tests/cases/scan_broken/edit.py)
	@mkdir -p $(OWN_OFF_CHAIN_CASE)
	@$(call own_case,scan-shift-case handshake off the chains,( $(OWN_OFF_CHAIN) --top pse_top --netlist $(OWN_TOP_NETLIST) \
		--netlist $(OWN_PART_NETLIST) --chains 0-36 --out $(OWN_OFF_CHAIN_CASE) --edit tests/cases/scan_hold_unchained/edit.py \
		| tee $(OWN_OFF_CHAIN_CASE)/check.log \
		|| ! grep -qE 'FAIL 4 of [0-9]+ flops off the chains are not synchronizer stages' $(OWN_OFF_CHAIN_CASE)/check.log ))

# Unknown control outputs after reset
# The top runs both resets together and rst_n alone, each followed by one set, because the
# output FIFO's read side shows at out_valid only once a beat crosses it.
OWN_RESET = python3 scripts/reset_x.py --simulator "$(OWN_SIM)" --models $$(cat $(OWN_CELLS)/cells.f)
OWN_RESET_CORE_CASE := $(OWN_DIR)/reset_core_case
OWN_RESET_CORE_FILE := tests/cases/reset_core_alone/pse_fifo_reset.sv

reset-x: $(OWN_CELLS)/cells.f
	$(OWN_RESET) $(OWN_PART_MODELS) --top pse_part --netlist $(OWN_PART_NETLIST) --out $(OWN_DIR)/reset_part
	$(OWN_RESET) $(OWN_TOP_MODELS) --top pse_top --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_PART_NETLIST) \
		--case both --case core --one-set --out $(OWN_DIR)/reset_top

# Synthesize the top with the handshake whose hold flops only their own reset clears
reset-x-case: $(OWN_CELLS)/cells.f
	@$(call own_case,reset-x-case,$(OWN_RESET) $(OWN_PART_MODELS) --top pse_part --netlist $(OWN_PART_NETLIST) \
		--out $(OWN_DIR)/reset_case --edit tests/cases/reset_x/edit.py)
	@mkdir -p $(OWN_RESET_CORE_CASE)
	sed 's|"rtl/pse_fifo_reset.sv"|"$(OWN_RESET_CORE_FILE)"|' design.json > $(OWN_RESET_CORE_CASE)/design.json
	grep -qF '"$(OWN_RESET_CORE_FILE)"' $(OWN_RESET_CORE_CASE)/design.json
	$(call synthesize,$(OWN_RESET_CORE_CASE)/design.json,$(TOP_KIT),$(OWN_RESET_CORE_CASE))
	@$(call own_case,reset-x-case rst_n alone,( $(OWN_RESET) $(OWN_TOP_MODELS) --top pse_top \
		--netlist $(OWN_RESET_CORE_CASE)/pse_top.v --netlist $(OWN_PART_NETLIST) --case core --one-set \
		--out $(OWN_RESET_CORE_CASE) | tee $(OWN_RESET_CORE_CASE)/check.log \
		|| ! grep -qE 'case core: FAIL [0-9]+ of [0-9]+ control outputs unknown after reset: .*out_valid' \
		$(OWN_RESET_CORE_CASE)/check.log ))

# SLVT share
slvt-share:
	tclsh scripts/slvt_levels.tcl $(OWN_PART_NETLIST) $(OWN_TOP_NETLIST) 25

slvt-share-case:
	mkdir -p $(OWN_DIR)/slvt_case
	tclsh tests/cases/slvt_heavy/edit.tcl $(OWN_PART_NETLIST) $(OWN_DIR)/slvt_case/pse_part.v
	@$(call own_case,slvt-share-case,tclsh scripts/slvt_levels.tcl $(OWN_DIR)/slvt_case/pse_part.v $(OWN_TOP_NETLIST) 25)

# Partition utilization
OWN_PART_LEFS ?= $(KIT_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF_fakeram7_128x64) $(KIT_LEF_fakeram_32x46)
own_utilization = mkdir -p $(OWN_DIR)/utilization; \
	export UTIL_LEFS='$(OWN_PART_LEFS)' UTIL_DEF=$(OWN_PART_DEF) UTIL_EDIT=$(1); \
	$(call own_pnr,scripts/part_utilization.tcl,$(2))

part-utilization:
	@$(call own_utilization,,$(OWN_DIR)/utilization/part.log)

part-utilization-case:
	@$(call own_case,part-utilization-case,( $(call own_utilization,tests/cases/util_short_core/edit.tcl,$(OWN_DIR)/utilization/case.log) ))

# Withdrawn 256x64 view
# The hand-off set is collected here first, because under make signoff this is the first
# step after sign-off has written the parasitics and verdicts that the set takes.
OWN_BUILD_FOLDERS ?= build/kit build/pse_part build/pse_top build/signoff/pse_part build/signoff/pse_top
OWN_HANDOFF ?= $(HANDOFF_DIR)

no-256x64:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-set
	scripts/no_256x64.sh $(OWN_BUILD_FOLDERS) $(OWN_HANDOFF)

no-256x64-case:
	@$(call own_case,no-256x64-case,scripts/no_256x64.sh tests/cases/view_256x64)
	@$(call own_case,no-256x64-case hand-off set,scripts/no_256x64.sh tests/cases/handoff_256x64)

# Bench figures on the final netlists
OWN_FIGURES = python3 scripts/bench_figures.py --simulator "$(OWN_SIM)" --models $$(cat $(OWN_CELLS)/cells.f)

bench-figures: $(OWN_CELLS)/cells.f
	$(OWN_FIGURES) $(OWN_PART_MODELS) --design designs/pse_part.json --netlist $(OWN_PART_NETLIST) \
		--limit sample_latency=14 --limit set_cycles=32768 --out $(OWN_DIR)/bench_part
	$(OWN_FIGURES) $(OWN_TOP_MODELS) --design $(OWN_TOP_DESIGN) --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_PART_NETLIST) \
		--limit set_cycles=32768 --out $(OWN_DIR)/bench_top

bench-figures-case:
	@$(call own_case,bench-figures-case,python3 scripts/bench_figures.py --design designs/pse_part.json \
		--log tests/cases/bench_late/workload.log --limit sample_latency=14 --limit set_cycles=32768 --out $(OWN_DIR)/bench_case)

# Timing of a level: $(call own_timing,TOP,CORNER,MODE,NETLISTS,SPEF,PART_SPEF,SDC,EDIT,SCRIPT,LOG)
OWN_LIB_DIR ?= $(KIT_PLATFORM_DIR)/lib/NLDM
OWN_MACRO_LIBS ?= $(KIT_LIB_fakeram7_128x64) $(KIT_LIB_fakeram_32x46) $(KIT_LIB_fakeram7_2048x39)
OWN_CORNERS := SS TT FF
OWN_MODES := func shift
own_timing = ( export TIMING_TOP=$(1) TIMING_CORNER=$(2) TIMING_MODE=$(3) TIMING_NETLISTS='$(4)' TIMING_SPEF=$(5) \
	TIMING_PART_SPEF=$(6) TIMING_SDC=$(7) TIMING_EDIT=$(8) TIMING_LIB_DIR=$(OWN_LIB_DIR) TIMING_MACRO_LIBS='$(OWN_MACRO_LIBS)'; \
	$(call own_pnr,$(9),$(10)) )

# Clock insertion delay and skew, the partition alone and the top flat
own_tree = rm -rf $(OWN_DIR)/$(1) && mkdir -p $(OWN_DIR)/$(1) && \
	for corner in $(OWN_CORNERS); do \
	  $(call own_timing,pse_part,$$corner,func,$(OWN_PART_NETLIST),$(OWN_PART_SPEF_DIR)/$$corner.spef,,constraints/pse_part.sdc,$(2),scripts/clock_tree.tcl,$(OWN_DIR)/$(1)/pse_part_$$corner.log) || true; \
	  $(call own_timing,pse_top,$$corner,func,$(OWN_TOP_NETLIST) $(OWN_PART_NETLIST),$(OWN_TOP_SPEF_DIR)/$$corner.spef,$(OWN_PART_SPEF_DIR)/$$corner.spef,constraints/pse_top.sdc,$(2),scripts/clock_tree.tcl,$(OWN_DIR)/$(1)/pse_top_$$corner.log) || true; \
	done; \
	python3 scripts/timing_summary.py tree $(foreach level,pse_part pse_top,$(foreach corner,$(OWN_CORNERS),$(OWN_DIR)/$(1)/$(level)_$(corner).log))

clock-tree:
	@$(call own_tree,tree,)

clock-tree-case:
	@$(call own_case,clock-tree-case,$(call own_tree,tree_case,$(abspath tests/cases/slow_clock_buffer/edit.tcl)))

# Flat timing across the hierarchy against each level alone
own_flat = rm -rf $(OWN_DIR)/$(1) && mkdir -p $(OWN_DIR)/$(1) && \
	for corner in $(OWN_CORNERS); do \
	  for mode in $(OWN_MODES); do \
	    $(call own_timing,pse_top,$$corner,$$mode,$(OWN_TOP_NETLIST) $(OWN_PART_NETLIST),$(OWN_TOP_SPEF_DIR)/$$corner.spef,$(OWN_PART_SPEF_DIR)/$$corner.spef,constraints/pse_top.sdc,$(2),scripts/flat_timing.tcl,$(OWN_DIR)/$(1)/$${mode}_$$corner.log) || true; \
	  done; \
	done; \
	python3 scripts/timing_summary.py slack $(OWN_DIR)/$(1)/*.log --modes $(OWN_MODES) --corners $(OWN_CORNERS) \
		--part-report $(OWN_PART_REPORT) --top-report $(OWN_TOP_REPORT)

flat-timing:
	@$(call own_flat,flat,)

flat-timing-case:
	@$(call own_case,flat-timing-case,$(call own_flat,flat_case,$(abspath tests/cases/fast_clock/edit.tcl)))

# Foreign resets retimed in the receiving domain
OWN_TOP_SYNTH_NETLIST ?= build/pse_top/synth/pse_top.v
OWN_TOP_FINAL_NETLIST ?= build/pse_top/final/pse_top.v
OWN_PART_LIB ?= build/pse_part/views/pse_part_slow.lib
OWN_KIT_LIBS = $(sort $(wildcard $(OWN_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2* $(OWN_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*))
OWN_RETIMING = python3 scripts/reset_retiming.py --reset rst_n=clk --reset out_rst_n=out_clk \
	--functional test_mode=0 --functional scan_en=0
OWN_RETIMING_CASE := tests/cases/reset_retiming/reset_retiming_case.v
OWN_RETIMING_FAULT := u_out_core_reset_sync.stages[1] on out_clk reaches 2 registers

reset-retiming:
	$(OWN_RETIMING) --liberty $(OWN_KIT_LIBS) $(OWN_MACRO_LIBS) $(OWN_PART_LIB) --netlist $(OWN_TOP_SYNTH_NETLIST) \
		--netlist $(OWN_TOP_NETLIST) --netlist $(OWN_TOP_FINAL_NETLIST)

# The bad case counts only when the check fails on its own fault, not on a missing file
reset-retiming-case:
	mkdir -p $(OWN_DIR)/retiming_case
	@$(call own_case,reset-retiming-case,( $(OWN_RETIMING) --liberty $(OWN_KIT_LIBS) --netlist $(OWN_RETIMING_CASE) \
		| tee $(OWN_DIR)/retiming_case/check.log || ! grep -qF '$(OWN_RETIMING_FAULT)' $(OWN_DIR)/retiming_case/check.log ))

# Top DRC markers on the partitions' SRAM abstracts
# The SRAM cells are empty in the GDS. In the partition's own run sign-off draws them from
# their LEF pins and leaves out the markers on them, but at the top it does neither, so the
# partition's grid landings and pin wires on each SRAM are measured alone. This shows that
# each marker lies on those shapes, on a rail or at a pin and rail gap of the SRAM's LEF.
OWN_TOP_DRC ?= build/signoff/pse_top/drc/violations.txt
OWN_DRC_TOP_DEF ?= build/pse_top/final/pse_top.def
OWN_DRC_TOP_GDS ?= build/pse_top/final/pse_top.gds
OWN_DRC = python3 scripts/drc_in_macros.py --lef $(KIT_LEF_fakeram7_128x64) $(KIT_LEF_fakeram_32x46) \
	--gap-rule M4.S.2 --gap-under 0.040 --rail-rule M4.W.3

drc-macros:
	$(OWN_DRC) --top-def $(OWN_DRC_TOP_DEF) --top-gds $(OWN_DRC_TOP_GDS) --part-def $(OWN_PART_DEF) \
		--violations $(OWN_TOP_DRC)

# A bad case must fail on its own markers: $(call OWN_DRC_CASE,NAME,MARKERS,COUNT,REASON)
OWN_DRC_CASES := $(OWN_DIR)/drc_macros_case
OWN_DRC_CASE = $(call own_case,drc-macros-case $(1),! { $(OWN_DRC) --violations $(2) \
	--top-def tests/cases/drc_macros_layout/pse_top.def --part-def tests/cases/drc_macros_layout/pse_part.def \
	--top-gds $(OWN_DRC_CASES)/pse_top.gds > $(OWN_DRC_CASES)/$(1).log; status=$$?; cat $(OWN_DRC_CASES)/$(1).log; \
	test $$status -ne 0 && grep -q 'FAIL $(3) markers' $(OWN_DRC_CASES)/$(1).log && grep -q '$(4)' $(OWN_DRC_CASES)/$(1).log; })

drc-macros-case:
	@mkdir -p $(OWN_DRC_CASES)
	@python3 tests/cases/drc_macros_layout/layout.py $(OWN_DRC_CASES)/pse_top.gds
	@$(call OWN_DRC_CASE,top-region,tests/cases/drc_macros/violations.txt,1,in no partition SRAM)
	@$(call OWN_DRC_CASE,wire-in-gap,tests/cases/drc_macros_layout/wire_in_gap.txt,2,on no pin and rail gap)
	@$(call OWN_DRC_CASE,top-wire,tests/cases/drc_macros_layout/top_wire.txt,2,own wiring)
	@$(call OWN_DRC_CASE,landing-outside-rail,tests/cases/drc_macros_layout/landing_outside_rail.txt,2,outside the rail)
	@$(call OWN_DRC_CASE,wire-on-rail,tests/cases/drc_macros_layout/wire_on_rail.txt,2,not a via.s landing)

# Spare islands
# Control logic is found by instance name, which only registers and kept instances carry
# after synthesis, so the gates between them are measured as logic cells only. The
# patterns are the layout's own (SPARE_CONTROL in each level's settings).
OWN_TOP_DEF ?= build/pse_top/final/pse_top.def
OWN_PART_FINAL_NETLIST ?= build/pse_part/final/pse_part.v
OWN_TOP_LEFS ?= $(KIT_PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_MACRO_LEFS)
OWN_PART_CONTROL := $(shell sed -n '/^export SPARE_CONTROL = /,/[^\\]$$/p' flow/pse_part/config.mk | sed 's/export SPARE_CONTROL = //; s/\\$$//')
OWN_TOP_CONTROL := $(shell sed -n 's/^export SPARE_CONTROL = //p' flow/pse_top/config.mk)
OWN_SPARES_CASES := $(OWN_DIR)/spares_case
OWN_SPARES = python3 scripts/check_spares.py --max-distance 25.0 --max-control-distance 15.0
own_spares_part = $(OWN_SPARES) --def $(1) --netlist $(2) --chains 0-7 \
	$(foreach pattern,$(OWN_PART_CONTROL),--control '$(pattern)') --lef $(OWN_PART_LEFS)
own_spares_top = $(OWN_SPARES) --def $(1) --netlist $(2) --chains 0-36 \
	$(foreach pattern,$(OWN_TOP_CONTROL),--control '$(pattern)') --lef $(OWN_TOP_LEFS)

OWN_CHECKS += spares
OWN_CASES += spares-case spare-list-case
.PHONY: spares spares-case

# Spare cells that a metal-only fix uses, one instance,function list per fix, for the top
OWN_SPARES_USED ?=
own_spares_used = $(foreach file,$(1),--used $(file))

spares:
	@mkdir -p $(OWN_DIR)/spares
	@status=0; \
	$(call own_spares_part,$(OWN_PART_DEF),$(OWN_PART_FINAL_NETLIST)) | tee $(OWN_DIR)/spares/pse_part.log || status=1; \
	$(call own_spares_top,$(OWN_TOP_DEF),$(OWN_TOP_FINAL_NETLIST)) $(call own_spares_used,$(OWN_SPARES_USED)) \
		| tee $(OWN_DIR)/spares/pse_top.log || status=1; \
	exit $$status

# A bad case must fail on its own fault: $(call OWN_SPARES_CASE,NAME,EDIT_ARGS,REASON,CHECK_ARGS)
OWN_SPARES_CASE = $(call own_case,spares-case $(1),! { \
	python3 tests/cases/spares_$(1)/edit.py $(OWN_PART_DEF) $(OWN_SPARES_CASES)/$(1).def \
	$(OWN_PART_FINAL_NETLIST) $(OWN_SPARES_CASES)/$(1).v $(2) && \
	{ $(call own_spares_part,$(OWN_SPARES_CASES)/$(1).def,$(OWN_SPARES_CASES)/$(1).v) $(4) > $(OWN_SPARES_CASES)/$(1).log; \
	status=$$?; cat $(OWN_SPARES_CASES)/$(1).log; test $$status -ne 0 && grep -q '$(3)' $(OWN_SPARES_CASES)/$(1).log; }; })

# Used lists of the cases, each in a folder named as its fix
own_spares_case_list = $(OWN_SPARES_CASES)/$(1)/spares.csv
own_spares_used_case = $(call OWN_SPARES_CASE,used_$(1),--lef $(OWN_PART_LEFS) --list $(call own_spares_case_list,$(1)),$(2), \
	--used $(call own_spares_case_list,$(1)))

spares-case:
	@rm -rf $(OWN_SPARES_CASES) && mkdir -p $(OWN_SPARES_CASES)
	@$(call OWN_SPARES_CASE,island_removed,--lef $(OWN_PART_LEFS),FAIL farthest logic cell)
	@$(call OWN_SPARES_CASE,rail_tie,,NAND2x1_0 A is on the rail VSS)
	@echo "spares-case: two spare buffers in use, both listed, must pass"
	@python3 tests/cases/spares_used_unlisted/edit.py --all --lef $(OWN_PART_LEFS) --list $(call own_spares_case_list,listed) \
		$(OWN_PART_DEF) $(OWN_SPARES_CASES)/listed.def $(OWN_PART_FINAL_NETLIST) $(OWN_SPARES_CASES)/listed.v
	@$(call own_spares_part,$(OWN_SPARES_CASES)/listed.def,$(OWN_SPARES_CASES)/listed.v) \
		--used $(call own_spares_case_list,listed) > $(OWN_SPARES_CASES)/listed.log \
		|| { cat $(OWN_SPARES_CASES)/listed.log; exit 1; }
	@grep -E 'PASS|used|left|BUFx8  ' $(OWN_SPARES_CASES)/listed.log
	@$(call own_spares_used_case,unlisted,FAIL 1 spare cells in use but in no used list: spare_)
	@$(call own_spares_used_case,idle,FAIL 1 listed spare cells that are not in use: spare_)

# Slack of the control endpoints, the margin that a metal-only fix can spend
# Each group is NAME=PATTERN,... of data pins; a pattern that matches nothing fails.
OWN_PART_GROUPS := admission=u_admission.*/D \
	fifo=g_channel*.u_fifo.count*/D,g_channel*.u_fifo.read_pointer*/D,g_channel*.u_fifo.write_pointer*/D \
	drain=drain_valid*/D,drain_credits*/D,drain_channel*/D,select_*/D,idle*/D
OWN_TOP_GROUPS := parser=u_parser.*/D hub=u_hub.*/D merge=u_merge.*/D
own_margin = rm -rf $(OWN_DIR)/$(1) && mkdir -p $(OWN_DIR)/$(1) && status=0 && \
	for corner in SS FF; do \
	  ( export CONTROL_GROUPS='$(2)'; \
	    $(call own_timing,pse_part,$$corner,func,$(OWN_PART_NETLIST),$(OWN_PART_SPEF_DIR)/$$corner.spef,,constraints/pse_part.sdc,,scripts/control_slack.tcl,$(OWN_DIR)/$(1)/pse_part_$$corner.log) ) || status=1; \
	  ( export CONTROL_GROUPS='$(3)'; \
	    $(call own_timing,pse_top,$$corner,func,$(OWN_TOP_NETLIST) $(OWN_PART_NETLIST),$(OWN_TOP_SPEF_DIR)/$$corner.spef,$(OWN_PART_SPEF_DIR)/$$corner.spef,constraints/pse_top.sdc,,scripts/control_slack.tcl,$(OWN_DIR)/$(1)/pse_top_$$corner.log) ) || status=1; \
	done; grep -h '^control:\|FAIL' $(OWN_DIR)/$(1)/*.log; test $$status -eq 0

.PHONY: eco-margin eco-margin-case

eco-margin:
	@$(call own_margin,margin,$(OWN_PART_GROUPS),$(OWN_TOP_GROUPS))

eco-margin-case:
	@$(call own_case,eco-margin-case,$(call own_margin,margin_case,$(OWN_PART_GROUPS) lost=u_lost.*/D,$(OWN_TOP_GROUPS)))

OWN_CHECKS += eco-margin
OWN_CASES += eco-margin-case
