# layout stages run as plain Tcl in the layout tool, and flow/flow.mk names the stages
SLICE_CPUS ?= 7-14

# the tree builder spends skew on timing unless it is bounded. Clock slew at the registers is
# held to the typical corner's sign-off limit of 60 ps already at the slow corner.
SLICE_CTS_ARGS ?= -max_skew 20 -max_sink_slew 60

# $(call layout_run,LEVEL,STAGE)
layout_run = LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/$(2) NETLIST=$(BUILD)/$(1)/synth/$(1).v CTS_ARGS="$(SLICE_CTS_ARGS)" \
    taskset -c $(SLICE_CPUS) laypnr -exit flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/$(2)/log

# a check on a slice database, pinned to SLICE_CPUS
# $(call slice_check_run,SCRIPT,LOG)
slice_check_run = taskset -c $(SLICE_CPUS) laypnr -exit $(1) 2>&1 | tee $(2)
