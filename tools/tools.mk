# team tools: every command that names the synthesis, layout, simulation or
# equivalence tool is defined in this folder
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

-include $(filter-out $(TOOLS_DIR)/tools.mk,$(wildcard $(TOOLS_DIR)/*.mk))
