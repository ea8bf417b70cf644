# layout stages run as plain Tcl in the layout tool, and flow/flow.mk names the stages
SLICE_CPUS ?= 7-14

# $(call layout_run,LEVEL,STAGE)
layout_run = LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/$(2) NETLIST=$(BUILD)/$(1)/synth/$(1).v \
    taskset -c $(SLICE_CPUS) laypnr -exit flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/$(2)/log

# a check on a slice database, pinned to SLICE_CPUS
# $(call slice_check_run,SCRIPT,LOG)
slice_check_run = taskset -c $(SLICE_CPUS) laypnr -exit $(1) 2>&1 | tee $(2)
