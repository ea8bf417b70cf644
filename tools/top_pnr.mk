# top level and slice views in the layout tool, pinned to TOP_CPUS

# the top's tree is bounded in skew and sink slew like the slice's, and is left free to
# balance each slice pin against the slice's own insertion delay
TOP_CTS_ARGS ?= -max_skew 30 -max_sink_slew 60

# $(call top_layout_run,SCRIPT,LOG)
top_layout_run = CTS_ARGS="$(TOP_CTS_ARGS)" taskset -c $(TOP_CPUS) laypnr -exit $(1) 2>&1 | tee $(2)

# the second revision's tree builds the latency plan's pin latencies as skew (-latency_as_skew) and
# keeps the top's bounds within each group
REVISION2_CTS_ARGS ?= -max_skew 30 -max_sink_slew 60 -latency_as_skew

# $(call revision2_layout_run,SCRIPT,LOG)
revision2_layout_run = CTS_ARGS="$(REVISION2_CTS_ARGS)" LAYOUT_HOOKS=tools/layout_hooks.tcl taskset -c $(TOP_CPUS) laypnr -exit $(1) 2>&1 | tee $(2)
