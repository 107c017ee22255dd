# SCAN SHIFT AND RESET SIMULATION
SIM_THREADS ?= 3

# $(call simulate_gates,FILELIST,TOP,SEED)
# Gate netlists run on the cells' zero-delay function, with specify paths and timing checks off.
simulate_gates = $(SIMULATOR) -f $(1) --top $(2) --seed $(3) -nospecify --threads $(SIM_THREADS)

# $(call simulate_four_state,FILELIST,TOP,SEED)
# Registers start at X in the simulator's four-state mode. The RTL has no time unit of its own.
simulate_four_state = $(SIMULATOR) -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --timescale 1ns/1ps
