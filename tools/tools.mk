# Implementation tools

PNR_EXE := /usr/local/bin/laypnr
PNR_THREADS := 8

# Synthesis: $(call synthesize,DESIGN_JSON,KIT_FOLDER,OUT_FOLDER)
synthesize = mkdir -p $(3) && \
	gatesyn --run-record $(3)/run.json tools/synth.tcl $(1) $(2) $(3) > $(3)/synth.log 2>&1 \
	|| { grep -E 'ERROR|error' $(3)/synth.log | head -20; exit 1; }

# Layout scripts: $(call pnr_script,SCRIPT,LOG)
pnr_script = $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# Variables that hand the stock flow to the router and to the synthesized netlist
pnr_flow_vars = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) SYNTH_NETLIST_FILES=$(1)

# Equivalence of a netlist with the RTL: $(call prove_equal,DESIGN_JSON,KIT_FOLDER,NETLIST,STAGES,OUT_FOLDER)
prove_equal = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)

# Constraints that matched nothing, in a layout log: $(call pnr_unmatched,LOG)
pnr_unmatched = grep -E '\[WARNING STA-0(36[0-9]|47[0-9])\]' $(1)
