# Simulator command of the depth-bank map bench

BANK_MAP_THREADS ?= 2

# Run the bench from a file list: $(call bank_map_sim,FILES.f,PLUSARGS,LOG)
bank_map_sim = poppy sim -nospecify --threads $(BANK_MAP_THREADS) --seed 1 --timescale 1ns/1ps \
	-f $(1) --top pse_bank_map_tb $(2) > $(3) 2>&1
