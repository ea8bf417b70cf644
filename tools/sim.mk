# the bench is built and run by verilator, and by poppy in four states, which also runs the
# netlists: the scan shift, and the memory bist and switching activity of the final ones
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

# $(call sim_netlist_activity,TOP,FILELIST,PLUSARGS,SAIF,SCOPE,FROM_PS[,TO_PS]): the same, writing
# SCOPE's net activity from FROM_PS on as SAIF. With TO_PS the run is cut off there and exits 1.
sim_netlist_activity = $(call sim_netlist,$(1),$(2),--activity $(4) --activity-scope $(5) \
    --activity-from $(6) $(if $(7),-timeout $(7)) $(3))

.PHONY: sim-poppy
sim-poppy: bench-4state
