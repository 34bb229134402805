# Integration trial of the top's hand-off views

TRIAL_DIR ?= build/trial
TRIAL_THREADS := 4
TRIAL_VIEWS ?= build/pse_top/final
TRIAL_CASE := tests/cases/trial_unreached
TRIAL_KIT_LEFS = $(KIT_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(KIT_PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
trial_cell_libs = $(sort $(filter-out %FAKE.lib,$(wildcard $(KIT_PLATFORM_DIR)/lib/NLDM/*_LVT_$(1)_*.lib*)))

TRIAL_TARGETS := integration-trial integration-trial-reshaped integration-trial-dry integration-trial-case \
	trial-run trial-layout trial-reach trial-markers trial-timing

.PHONY: $(TRIAL_TARGETS)

$(TRIAL_TARGETS): PNR_THREADS = $(TRIAL_THREADS)

# One trial on the views given: $(call trial_run,LEF,SLOW_LIB,FAST_LIB,FOLDER)
trial_run = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	TRIAL_LEF=$(1) TRIAL_SLOW=$(2) TRIAL_FAST=$(3) TRIAL_OUT=$(4) trial-run
trial_step = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1)

# Every step runs even when an earlier one fails, and the trial fails if any did.
trial-run:
	@test -s $(TRIAL_LEF) && test -s $(TRIAL_SLOW) && test -s $(TRIAL_FAST) \
		|| { echo "trial: FAIL, missing $(TRIAL_LEF), $(TRIAL_SLOW) or $(TRIAL_FAST)"; exit 1; }
	mkdir -p $(TRIAL_OUT)
	sha256sum $(TRIAL_LEF) $(TRIAL_SLOW) $(TRIAL_FAST) | tee $(TRIAL_OUT)/views.sha256
	python3 flow/trial/wrapper.py --lef $(TRIAL_LEF) --out $(TRIAL_OUT)/pse_trial.v
	status=0; \
	$(call trial_step,trial-layout) || status=1; \
	$(call trial_step,trial-reach) || status=1; \
	$(call trial_step,trial-markers) || status=1; \
	$(call trial_step,trial-timing) || status=1; \
	if [ $$status -ne 0 ]; then echo "trial: FAIL in $(TRIAL_OUT)"; else echo "trial: PASS in $(TRIAL_OUT)"; fi; \
	exit $$status

trial-layout:
	PLATFORM_DIR=$(KIT_PLATFORM_DIR) BLOCK_LEF=$(TRIAL_LEF) TRIAL_OUT=$(TRIAL_OUT) \
		TRIAL_SLOW_LIBS='$(call trial_cell_libs,SS) $(TRIAL_SLOW)' \
		TRIAL_FAST_LIBS='$(call trial_cell_libs,FF) $(TRIAL_FAST)' TRIAL_NETLIST=$(TRIAL_OUT)/pse_trial.v \
		TRIAL_SDC=flow/trial/trial.sdc \
		$(call pnr_script,flow/trial/layout.tcl,$(TRIAL_OUT)/layout.log)
	grep -E '^trial:' $(TRIAL_OUT)/layout.log

trial-reach:
	( TRIAL_LEFS='$(TRIAL_KIT_LEFS) $(TRIAL_LEF)' TRIAL_DEF=$(TRIAL_OUT)/pse_trial.def \
		TRIAL_REPORT=$(TRIAL_OUT)/pins.tsv \
		$(call pnr_script,flow/trial/pin_reach.tcl,$(TRIAL_OUT)/pin_reach.log) ) || status=1; \
	grep -E '^reach:' $(TRIAL_OUT)/pin_reach.log; exit $${status:-0}

trial-markers:
	python3 flow/trial/markers.py --drc $(TRIAL_OUT)/drc.rpt --pins $(TRIAL_OUT)/pins.tsv \
		--out $(TRIAL_OUT)/markers.txt

trial-timing:
	status=0; \
	for corner in SS FF; do \
		libs="$(call trial_cell_libs,SS) $(TRIAL_SLOW)"; \
		if [ $$corner = FF ]; then libs="$(call trial_cell_libs,FF) $(TRIAL_FAST)"; fi; \
		( PLATFORM_DIR=$(KIT_PLATFORM_DIR) TRIAL_LEFS='$(TRIAL_KIT_LEFS) $(TRIAL_LEF)' TRIAL_LIBS="$$libs" \
			TRIAL_DEF=$(TRIAL_OUT)/pse_trial.def TRIAL_SDC=flow/trial/trial.sdc TRIAL_CORNER=$$corner \
			TRIAL_REPORT=$(TRIAL_OUT)/timing_$$corner.rpt \
			$(call pnr_script,flow/trial/timing.tcl,$(TRIAL_OUT)/timing_$$corner.log) ) || status=1; \
		grep -E '^timing:' $(TRIAL_OUT)/timing_$$corner.log || status=1; \
	done; exit $$status

# The trial on the top's hand-off views as they are
integration-trial:
	$(call trial_run,$(TRIAL_VIEWS)/pse_top.lef,$(TRIAL_VIEWS)/pse_top_slow.lib,$(TRIAL_VIEWS)/pse_top_fast.lib,$(TRIAL_DIR)/handed)

# The same trial with the abstract's obstructions clipped to the L outline, first alone and then
# with a cleared way from each notch pin up to the notch edge
integration-trial-reshaped:
	mkdir -p $(TRIAL_DIR)/outline $(TRIAL_DIR)/channels
	python3 flow/trial/reshape_abstract.py $(TRIAL_VIEWS)/pse_top.lef --out $(TRIAL_DIR)/outline/pse_top.lef
	python3 flow/trial/reshape_abstract.py $(TRIAL_VIEWS)/pse_top.lef --channels \
		--out $(TRIAL_DIR)/channels/pse_top.lef
	status=0; \
	for variant in outline channels; do \
		$(call trial_run,$(TRIAL_DIR)/$$variant/pse_top.lef,$(TRIAL_VIEWS)/pse_top_slow.lib,$(TRIAL_VIEWS)/pse_top_fast.lib,$(TRIAL_DIR)/$$variant) \
			|| status=1; \
	done; exit $$status

# A dry run on stand-in views whose pins lie where the top's pin step puts them
integration-trial-dry:
	python3 flow/trial/stand_in_views.py --out $(TRIAL_DIR)/dry/views
	$(call trial_run,$(TRIAL_DIR)/dry/views/pse_top.lef,$(TRIAL_DIR)/dry/views/pse_top_slow.lib,$(TRIAL_DIR)/dry/views/pse_top_fast.lib,$(TRIAL_DIR)/dry/handed)

# The reach and marker checks must both fail on the hand-made case
integration-trial-case:
	rm -rf $(TRIAL_DIR)/case && mkdir -p $(TRIAL_DIR)/case
	cp $(TRIAL_CASE)/wrapper.def $(TRIAL_DIR)/case/pse_trial.def
	cp $(TRIAL_CASE)/drc.rpt $(TRIAL_DIR)/case/drc.rpt
	@echo "trial-case: the reach check must fail on pin b"
	! $(call trial_step,trial-reach TRIAL_LEF=$(TRIAL_CASE)/block.lef TRIAL_OUT=$(TRIAL_DIR)/case)
	grep -q '^reach: not reached: b on M5' $(TRIAL_DIR)/case/pin_reach.log
	@echo "trial-case: the marker check must fail on pin a"
	! $(call trial_step,trial-markers TRIAL_OUT=$(TRIAL_DIR)/case)
	grep -q '^  a on M5 at (1.500, 1.000): Short on M5' $(TRIAL_DIR)/case/markers.txt
	@echo "trial-case: PASS, both checks failed on $(TRIAL_CASE)"
