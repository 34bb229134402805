# Depth-bank map for memory test

include tools/bank_map.mk

BANK_MAP_DIR := build/bank_map
BANK_MAP_CSV := $(BANK_MAP_DIR)/pse_bank_map.csv
BANK_MAP_DOC := doc/bank_map.rst

# Final layouts, read and never rebuilt here
BANK_MAP_TOP_NETLIST ?= build/pse_top/final/pse_top.v
BANK_MAP_TOP_DEF ?= build/pse_top/final/pse_top.def
BANK_MAP_TOP_GDS ?= build/pse_top/final/pse_top.gds
BANK_MAP_PART_NETLIST ?= build/pse_part/final/pse_part.v
BANK_MAP_PART_DEF ?= build/pse_part/final/pse_part.def
BANK_MAP_PART_LEF ?= build/pse_part/views/pse_part.lef
BANK_MAP_LEFS ?= $(foreach macro,fakeram7_128x64 fakeram_32x46 fakeram7_2048x39,build/kit/asap7/lef/$(macro).lef)

# Bench run on the layout netlists, or on the RTL with BANK_MAP_RUN=rtl
BANK_MAP_RUN ?= netlist
BANK_MAP_SIM_DIR := build/bank_map_sim
BANK_MAP_OUT := $(BANK_MAP_SIM_DIR)/$(BANK_MAP_RUN)
BANK_MAP_MODELS := tb/models/pse_bank_log.sv tb/models/fakeram7_128x64.sv tb/models/fakeram_32x46.sv \
	tb/models/fakeram7_2048x39.sv
BANK_MAP_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BANK_MAP_CELLS := $(BANK_MAP_SIM_DIR)/cells

bank_map_make = python3 scripts/bank_map.py --top-netlist $(BANK_MAP_TOP_NETLIST) --top-def $(BANK_MAP_TOP_DEF) \
	--part-lef $(BANK_MAP_PART_LEF) $(addprefix --lef ,$(BANK_MAP_LEFS))
bank_map_check = python3 scripts/check_bank_map.py --record $(BANK_MAP_OUT)/bank_writes.txt \
	--beats $(BANK_MAP_OUT)/beats.hex

.PHONY: bank-map bank-map-sim bank-map-check bank-map-case bank-map-proof

# Write the map and its page from the RTL and the final layouts
bank-map:
	$(bank_map_make) --part-netlist $(BANK_MAP_PART_NETLIST) --part-def $(BANK_MAP_PART_DEF) --gds $(BANK_MAP_TOP_GDS) \
		--csv $(BANK_MAP_CSV) --doc $(BANK_MAP_DOC)

# Rename the kit's RVT cell models for the LVT and SLVT cells of the netlists
$(BANK_MAP_CELLS)/cells.f:
	mkdir -p $(BANK_MAP_CELLS)
	for model in $(BANK_MAP_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v $(BANK_MAP_KIT_CELLS)/empty.v; do \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(BANK_MAP_CELLS)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	ls $(BANK_MAP_CELLS)/*_L.v $(BANK_MAP_CELLS)/*_SL.v > $@

# File lists of the two runs
bank_map_list_netlist = for file in $(BANK_MAP_MODELS) $$(cat $(BANK_MAP_CELLS)/cells.f) $(BANK_MAP_TOP_NETLIST) \
	$(BANK_MAP_PART_NETLIST) tb/pse_bank_map_tb.sv; do \
	test -f $$file || { echo "bank-map-sim: missing $$file" >&2; exit 1; }; echo $$file; done
bank_map_list_rtl = python3 scripts/filelist.py design.json bench | grep -v '^tb/pse_top'; echo tb/pse_bank_map_tb.sv

# Write a tagged word into every channel and depth through the input port
bank-map-sim: $(if $(filter netlist,$(BANK_MAP_RUN)),$(BANK_MAP_CELLS)/cells.f)
	rm -rf $(BANK_MAP_OUT)
	mkdir -p $(BANK_MAP_OUT)
	{ $(bank_map_list_$(BANK_MAP_RUN)); } > $(BANK_MAP_OUT)/files.f
	@echo "bank-map-sim: $(BANK_MAP_RUN) run, log $(BANK_MAP_OUT)/run.log"
	status=0; $(call bank_map_sim,$(BANK_MAP_OUT)/files.f,+beats=$(BANK_MAP_OUT)/beats.hex \
		+output=$(BANK_MAP_OUT)/output.txt +record=$(BANK_MAP_OUT)/bank_writes.txt,$(BANK_MAP_OUT)/run.log) \
		|| status=$$?; \
	grep '^bench:' $(BANK_MAP_OUT)/run.log || true; tail -n 1 $(BANK_MAP_OUT)/run.log; \
	test $$status -eq 0 && tail -n 1 $(BANK_MAP_OUT)/run.log | grep -qx "BENCH PASS"

# Find every word of the bench's set where the map puts it
bank-map-check:
	$(bank_map_check) --map $(BANK_MAP_CSV) --output $(BANK_MAP_OUT)/output.txt

# Bad cases: two banks swapped in the map, a bank renamed in the partition netlist, and a bank
# moved in the partition DEF
bank-map-case:
	@test -f $(BANK_MAP_CSV) || { echo "bank-map-case: missing $(BANK_MAP_CSV), run make bank-map"; exit 1; }
	@python3 tests/cases/bank_map_swapped/edit.py $(BANK_MAP_CSV) $(BANK_MAP_DIR)/swapped.csv
	@if $(bank_map_check) --map $(BANK_MAP_DIR)/swapped.csv > $(BANK_MAP_DIR)/swapped.log; then \
	  echo "bank-map-case: FAIL the swapped map passed"; exit 1; fi; \
	tail -n 1 $(BANK_MAP_DIR)/swapped.log; \
	grep -q "FAIL 256 of 8192 words not where the map puts them" $(BANK_MAP_DIR)/swapped.log \
	  || { echo "bank-map-case: FAIL the swapped map failed for another reason"; exit 1; }; \
	echo "bank-map-case: PASS the swapped map failed"
	@python3 tests/cases/bank_map_renamed/edit.py $(BANK_MAP_PART_NETLIST) $(BANK_MAP_DIR)/renamed_pse_part.v
	@if $(bank_map_make) --part-netlist $(BANK_MAP_DIR)/renamed_pse_part.v --part-def $(BANK_MAP_PART_DEF) \
	  --csv $(BANK_MAP_DIR)/renamed.csv > $(BANK_MAP_DIR)/renamed.log; then echo "bank-map-case: FAIL the renamed bank passed"; exit 1; fi; \
	grep -A2 "FAIL" $(BANK_MAP_DIR)/renamed.log; \
	grep -q "is mapped 0 times" $(BANK_MAP_DIR)/renamed.log \
	  || { echo "bank-map-case: FAIL the renamed bank failed for another reason"; exit 1; }; \
	echo "bank-map-case: PASS the renamed bank failed"
	@python3 tests/cases/bank_map_moved/edit.py $(BANK_MAP_PART_DEF) $(BANK_MAP_DIR)/moved_pse_part.def
	@if $(bank_map_make) --part-netlist $(BANK_MAP_PART_NETLIST) --gds $(BANK_MAP_TOP_GDS) \
	  --part-def $(BANK_MAP_DIR)/moved_pse_part.def --csv $(BANK_MAP_DIR)/moved.csv > $(BANK_MAP_DIR)/moved.log; then \
	  echo "bank-map-case: FAIL the moved bank passed"; exit 1; fi; \
	tail -n 1 $(BANK_MAP_DIR)/moved.log; \
	grep -q "4 map rows without a macro at their corner" $(BANK_MAP_DIR)/moved.log \
	  || { echo "bank-map-case: FAIL the moved bank failed for another reason"; exit 1; }; \
	echo "bank-map-case: PASS the moved bank failed"

# Map, bench run, check and bad cases in turn
bank-map-proof:
	$(MAKE) --no-print-directory bank-map
	$(MAKE) --no-print-directory bank-map-sim
	$(MAKE) --no-print-directory bank-map-check
	$(MAKE) --no-print-directory bank-map-case
