# Reload cases on the release RTL and on edits of the fix

RELOAD_CASES_DIR := $(RELOAD_DIR)/cases
RELOAD_POSITIVE ?= reload_midset reload_last_beat reload_crossing
RELOAD_MUTANTS ?= arm_every_write no_slope_check first_address_preset arm_before_select
RELOAD_MUTANT_DIR := tests/cases/reload_mutants

# Case that must fail on each edit
reload_kill_arm_every_write ?= reload_other_preset
reload_kill_no_slope_check ?= reload_bad_slope
reload_kill_first_address_preset ?= reload_crossing
reload_kill_arm_before_select ?= reload_before_select

.PHONY: reload-cases-base reload-base-run reload-mutants reload-mutant-src reload-mutant-run

# Run each positive case on release 2.0's RTL, where the bench must fail it
# A run counts as failed only where the bench itself says so. A crash or a build error
# leaves no verdict, and the check then fails.
reload-cases-base: $(RELOAD_BASE_DESIGN)
	@failed=0; \
	for test in $(RELOAD_POSITIVE); do \
	  log=$(RELOAD_CASES_DIR)/base/$$test.log; \
	  echo "reload-cases-base: running $$test on release 2.0"; \
	  if $(MAKE) --no-print-directory reload-base-run TEST=$$test > /dev/null 2>&1; then \
	    echo "reload-cases-base: FAIL $$test passes on release 2.0"; failed=1; \
	  elif tail -n 1 $$log 2>/dev/null | grep -q "^BENCH FAIL"; then \
	    echo "reload-cases-base: ok $$test fails on release 2.0: $$(grep -m 1 '^BENCH FAIL cycle' $$log)"; \
	  else \
	    echo "reload-cases-base: FAIL $$test gave no bench verdict, see $$log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

reload-base-run:
	$(call sim_run,$(RELOAD_BASE_DESIGN),pse_top_tb,$(TEST),$(RELOAD_CASES_DIR)/base)

# Apply each edit to a copy of the patched sources and run the case that must kill it
reload-mutants: $(RELOAD_DESIGN)
	@mkdir -p $(RELOAD_CASES_DIR); failed=0; \
	for pair in $(foreach mutant,$(RELOAD_MUTANTS),$(mutant):$(reload_kill_$(mutant))); do \
	  mutant=$${pair%%:*}; test=$${pair#*:}; log=$(RELOAD_CASES_DIR)/$$mutant/$$test.log; \
	  echo "reload-mutants: running $$test on $$mutant"; \
	  if ! $(MAKE) --no-print-directory reload-mutant-src MUTANT=$$mutant > $(RELOAD_CASES_DIR)/$$mutant.prepare.log 2>&1; then \
	    echo "reload-mutants: FAIL $$mutant could not be applied, see $(RELOAD_CASES_DIR)/$$mutant.prepare.log"; failed=1; \
	  elif $(MAKE) --no-print-directory reload-mutant-run MUTANT=$$mutant > /dev/null 2>&1; then \
	    echo "reload-mutants: FAIL $$mutant survives $$test"; failed=1; \
	  elif tail -n 1 $$log 2>/dev/null | grep -q "^BENCH FAIL"; then \
	    echo "reload-mutants: ok $$mutant killed by $$test: $$(grep -m 1 '^BENCH FAIL cycle' $$log)"; \
	  else \
	    echo "reload-mutants: FAIL $$mutant gave no bench verdict, see $$log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Copy of the patched sources with one edit, and its design file
reload-mutant-src: $(RELOAD_DESIGN)
	test -n "$(reload_kill_$(MUTANT))"
	rm -rf $(RELOAD_CASES_DIR)/$(MUTANT)/src && mkdir -p $(RELOAD_CASES_DIR)/$(MUTANT)
	cp -r $(RELOAD_SRC) $(RELOAD_CASES_DIR)/$(MUTANT)/src
	patch -p1 --no-backup-if-mismatch -d $(RELOAD_CASES_DIR)/$(MUTANT)/src < $(RELOAD_MUTANT_DIR)/$(MUTANT).patch
	sed 's#"$(RELOAD_SRC)/#"$(RELOAD_CASES_DIR)/$(MUTANT)/src/#' $(RELOAD_DESIGN) > $(RELOAD_CASES_DIR)/$(MUTANT)/design.json
	grep -q '"$(RELOAD_CASES_DIR)/$(MUTANT)/src/rtl/' $(RELOAD_CASES_DIR)/$(MUTANT)/design.json

reload-mutant-run:
	$(call sim_run,$(RELOAD_CASES_DIR)/$(MUTANT)/design.json,pse_top_tb,$(reload_kill_$(MUTANT)),$(RELOAD_CASES_DIR)/$(MUTANT))
