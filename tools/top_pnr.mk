# top level and slice views in the layout tool, pinned to TOP_CPUS
# $(call top_layout_run,SCRIPT,LOG)
top_layout_run = taskset -c $(TOP_CPUS) laypnr -exit $(1) 2>&1 | tee $(2)
