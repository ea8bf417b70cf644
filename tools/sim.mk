# the bench is built and run by verilator, and by poppy in four states, which also shifts the
# netlists' scan chains
SIM_THREADS ?= 4

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 \
    --threads 1 --build-jobs $(SIM_THREADS)

# $(call sim_build,TOP,DIR,FILES): executable DIR/TOP
sim_build = $(VERILATOR) $(VERILATOR_FLAGS) --top-module $(1) -Mdir $(2) -o $(1) $(3)

# $(call sim_run,TOP,DIR,PLUSARGS)
sim_run = $(2)/$(1) $(3)

# lines that the simulator prints after $finish
SIM_TRAILER := ^-[ ]

POPPY ?= poppy

# $(call sim_4state,TOP,FILELIST,SEED,PLUSARGS): compiles and runs in one step
sim_4state = $(POPPY) sim -f $(2) --top $(1) --seed $(3) --timescale 1ns/1ps \
    --threads 1 --build-threads $(SIM_THREADS) $(4)

# $(call sim_netlist,TOP,FILELIST,PLUSARGS): a netlist with the kit's cell models, from X and
# without timing checks
sim_netlist = $(POPPY) sim -f $(2) --top $(1) --timescale 1ns/1ps -nospecify \
    --threads 1 --build-threads $(SIM_THREADS) $(3)

.PHONY: sim-poppy
sim-poppy: bench-4state
