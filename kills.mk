# Bench cases that must fail on an edited copy of the RTL
# Each patch in tests/cases/bench_kills applies to a copy of the sources, and one bench test
# must fail on it: guards of a function against small edits of it, and each mended fault
# against the RTL as it was before the mend.

KILLS_DIR := build/kills
KILLS_CASES := tests/cases/bench_kills
KILLS ?= arm_every_write no_slope_check first_address_preset arm_before_select merge_release_2_1 merge_release_2_2

# Test that must fail on each edit
kill_arm_every_write ?= reload_other_preset
kill_no_slope_check ?= reload_bad_slope
kill_first_address_preset ?= reload_crossing
kill_arm_before_select ?= reload_before_select
kill_merge_release_2_1 ?= set_period
kill_merge_release_2_2 ?= far_period

.PHONY: bench-kills kill-src kill-run

OWN_CHECKS += bench-kills

# A run counts as failed only where the bench itself says so. A crash, a build error or a
# patch that does not apply leaves no verdict, and the check then fails.
bench-kills:
	@mkdir -p $(KILLS_DIR); failed=0; \
	for pair in $(foreach kill,$(KILLS),$(kill):$(kill_$(kill))); do \
	  kill=$${pair%%:*}; test=$${pair#*:}; log=$(KILLS_DIR)/$$kill/$$test.log; \
	  echo "bench-kills: running $$test on $$kill"; \
	  if ! $(MAKE) --no-print-directory kill-src KILL=$$kill > $(KILLS_DIR)/$$kill.prepare.log 2>&1; then \
	    echo "bench-kills: FAIL $$kill could not be applied, see $(KILLS_DIR)/$$kill.prepare.log"; failed=1; \
	  elif $(MAKE) --no-print-directory kill-run KILL=$$kill > /dev/null 2>&1; then \
	    echo "bench-kills: FAIL $$kill survives $$test"; failed=1; \
	  elif tail -n 1 $$log 2>/dev/null | grep -q "^BENCH FAIL"; then \
	    echo "bench-kills: ok $$kill killed by $$test: $$(grep -m 1 '^BENCH FAIL cycle' $$log)"; \
	  else \
	    echo "bench-kills: FAIL $$kill gave no bench verdict, see $$log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Copy of the sources with one edit, and its design file
kill-src:
	test -n "$(kill_$(KILL))"
	rm -rf $(KILLS_DIR)/$(KILL) && mkdir -p $(KILLS_DIR)/$(KILL)/src
	cp -r rtl tb $(KILLS_DIR)/$(KILL)/src/
	patch -p1 --no-backup-if-mismatch -d $(KILLS_DIR)/$(KILL)/src < $(KILLS_CASES)/$(KILL).patch
	sed -E 's#"(rtl/|tb/pse_)#"$(KILLS_DIR)/$(KILL)/src/\1#' design.json > $(KILLS_DIR)/$(KILL)/design.json
	grep -q '"$(KILLS_DIR)/$(KILL)/src/rtl/' $(KILLS_DIR)/$(KILL)/design.json

kill-run:
	$(call sim_run,$(KILLS_DIR)/$(KILL)/design.json,pse_top_tb,$(kill_$(KILL)),$(KILLS_DIR)/$(KILL))
