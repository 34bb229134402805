# Mutant equivalence proofs

MUTANT_DIR := build/mutant_proofs
MUTANT_CASES := tests/cases/mutants
MUTANT_PROOFS ?= part_24 top_25 top_104 top_106
MUTANT_HUB := $(MUTANT_CASES)/pse_part_hubbed.sv

# The synthesis script and the proof each start eight threads. Each recipe
# binds its shell to four cores, to leave the rest of the machine to other runs.
MUTANT_CPUS ?= 0-3
MUTANT_PIN = taskset -p -c $(MUTANT_CPUS) $$$$ > /dev/null

.PHONY: mutant-proofs mutant-proofs-case mutant-references

# Write a design file for a copy of the RTL, optionally inside a wrapper
# $(call mutant_json,SOURCE_FOLDER,WRAPPER_OR_NONE,OUT_FILE)
mutant_json = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; \
	wrapper = sys.argv[3]; \
	d["files"] += [] if wrapper == "none" else [wrapper]; \
	d["top"] = d["top"] if wrapper == "none" else wrapper.rsplit("/", 1)[-1][:-3]; \
	json.dump(d, open(sys.argv[4], "w"), indent=2)' $(PART_JSON) $(1) $(2) $(3)

# Copy the RTL and apply a mutant: $(call mutant_copy,PATCH,FOLDER)
mutant_copy = rm -rf $(2) && mkdir -p $(2)/source && cp -r rtl $(2)/source/ && \
	patch -p1 -s -d $(2)/source < $(1)

# Unmutated netlists for the reverse direction, bare and behind the hub's rules
mutant-references: $(MUTANT_DIR)/reference/synth/pse_part.v $(MUTANT_DIR)/reference_hubbed/synth/pse_part_hubbed.v

$(MUTANT_DIR)/reference/synth/pse_part.v: $(KIT_DIR)/macros.mk $(PART_JSON) $(PART_RTL) constraints/pse_part.sdc tools/synth.tcl
	@echo "mutant-proofs: reference synthesizing"
	@rm -rf $(MUTANT_DIR)/reference && mkdir -p $(MUTANT_DIR)/reference
	@$(call mutant_json,.,none,$(MUTANT_DIR)/reference/design.json)
	@$(MUTANT_PIN) && $(call synthesize,$(MUTANT_DIR)/reference/design.json,$(KIT_DIR),$(MUTANT_DIR)/reference/synth)

$(MUTANT_DIR)/reference_hubbed/synth/pse_part_hubbed.v: $(KIT_DIR)/macros.mk $(PART_JSON) $(PART_RTL) $(MUTANT_HUB) constraints/pse_part.sdc tools/synth.tcl
	@echo "mutant-proofs: reference behind the hub's rules synthesizing"
	@rm -rf $(MUTANT_DIR)/reference_hubbed && mkdir -p $(MUTANT_DIR)/reference_hubbed
	@$(call mutant_json,.,$(MUTANT_HUB),$(MUTANT_DIR)/reference_hubbed/design.json)
	@$(MUTANT_PIN) && $(call synthesize,$(MUTANT_DIR)/reference_hubbed/design.json,$(KIT_DIR),$(MUTANT_DIR)/reference_hubbed/synth)

# Prove every mutant both ways
# The mutated netlist must act as the design's RTL from every power-up, and the
# design's netlist as the mutated RTL. A top mutant sits in a copy of the
# partition, so its proof takes the partition behind the hub's rules.
mutant-proofs: mutant-references
	@$(MUTANT_PIN); failed=""; \
	for mutant in $(MUTANT_PROOFS); do \
		level=$${mutant%_*}; number=$${mutant#*_}; out=$(MUTANT_DIR)/$$mutant; \
		if [ $$level = top ]; then wrapper=$(MUTANT_HUB); reference=reference_hubbed; top=pse_part_hubbed; \
		else wrapper=none; reference=reference; top=pse_part; fi; \
		echo "mutant-proofs: $$level $$number synthesizing"; \
		if ! ( $(call mutant_copy,$(MUTANT_CASES)/$$mutant/mutant.diff,$$out) && \
			$(call mutant_json,$$out/source,$$wrapper,$$out/design.json) && \
			$(call synthesize,$$out/design.json,$(KIT_DIR),$$out/synth) ) > $(MUTANT_DIR)/$$mutant.log 2>&1; then \
			echo "mutant-proofs: $$level $$number FAIL, the mutated copy did not build ($(MUTANT_DIR)/$$mutant.log)"; \
			failed="$$failed $$mutant"; continue; \
		fi; \
		for direction in forward reverse; do \
			if [ $$direction = forward ]; then \
				golden=$(MUTANT_DIR)/$$reference/design.json; netlist=$$out/synth/$$top.v; stages=$$out/synth/stages; \
			else \
				golden=$$out/design.json; netlist=$(MUTANT_DIR)/$$reference/synth/$$top.v; \
				stages=$(MUTANT_DIR)/$$reference/synth/stages; \
			fi; \
			echo "mutant-proofs: $$level $$number $$direction proving"; \
			if $(call prove_equal,$$golden,$(KIT_DIR),$$netlist,$$stages,$$out/$$direction) \
				> $$out/$$direction.log 2>&1; then \
				echo "mutant-proofs: $$level $$number $$direction equal"; \
			else \
				echo "mutant-proofs: $$level $$number $$direction FAIL, not proved equal ($$out/$$direction.log)"; \
				failed="$$failed $$mutant/$$direction"; \
			fi; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant-proofs: FAIL$$failed"; exit 1; fi; \
	echo "mutant-proofs: PASS $(words $(MUTANT_PROOFS)) of $(words $(MUTANT_PROOFS)) mutants proved equal both ways"

# Bad case: a mutant that the bench catches must fail its proof
mutant-proofs-case: $(MUTANT_DIR)/reference/synth/pse_part.v
	@echo "mutant-proofs-case: part 10 synthesizing"
	@$(call mutant_copy,$(MUTANT_CASES)/part_10/mutant.diff,$(MUTANT_DIR)/case_part_10)
	@$(call mutant_json,$(MUTANT_DIR)/case_part_10/source,none,$(MUTANT_DIR)/case_part_10/design.json)
	@$(MUTANT_PIN) && $(call synthesize,$(MUTANT_DIR)/case_part_10/design.json,$(KIT_DIR),$(MUTANT_DIR)/case_part_10/synth)
	@echo "mutant-proofs-case: part 10 forward proving"
	@$(MUTANT_PIN); if $(call prove_equal,$(MUTANT_DIR)/reference/design.json,$(KIT_DIR),$(MUTANT_DIR)/case_part_10/synth/pse_part.v,$(MUTANT_DIR)/case_part_10/synth/stages,$(MUTANT_DIR)/case_part_10/forward) \
		> $(MUTANT_DIR)/case_part_10/forward.log 2>&1; then \
		echo "mutant-proofs-case: FAIL, the caught mutant was proved equal"; exit 1; fi; \
	tail -n 3 $(MUTANT_DIR)/case_part_10/forward.log; \
	echo "mutant-proofs-case: PASS, the caught mutant failed its proof"
