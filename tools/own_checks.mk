# Commands of the project's own sign-off checks

OWN_THREADS := 3
PNR_EXE ?= /usr/local/bin/laypnr

# Four-state simulation of netlists with the kit's cell models, timing checks off
OWN_SIM := poppy sim -nospecify --threads $(OWN_THREADS) --seed 1 --timescale 1ns/1ps

# Layout and timing scripts: $(call own_pnr,SCRIPT,LOG)
own_pnr = status=0; $(PNR_EXE) -exit -no_init -threads $(OWN_THREADS) $(1) > $(2) 2>&1 || status=$$?; \
	grep -E '^[a-z0-9]+: ' $(2) || true; exit $$status
