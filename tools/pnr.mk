# layout stages run as plain Tcl in the layout tool, and flow/flow.mk names the stages
SLICE_CPUS ?= 7-14

# $(call layout_run,LEVEL,STAGE)
layout_run = LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/$(2) NETLIST=$(BUILD)/$(1)/synth/$(1).v \
    taskset -c $(SLICE_CPUS) laypnr -exit flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/$(2)/log
