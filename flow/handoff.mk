# hand-off folder

HANDOFF_FOLDER := $(BUILD)/handoff
TOP_VIEW_DIR ?= $(TOP_DIR)/views
TOP_FINAL ?= $(TOP_DIR)/final
TOP_GDS_TARGET ?= tcf-gds
HANDOFF_IR_DIR ?= $(BUILD)/checks/ir_report
HANDOFF_STAMP ?= $(BUILD)/handoff.stamp
HANDOFF_MODES := func shift bist

# views of the routed top, with the slices' views in place of their netlists
top_view_run = DATABASE=$(TOP_FINAL)/tcf.odb VIEW_DIR=$(VIEW_DIR) TOP_VIEW_DIR=$(TOP_VIEW_DIR) THREADS=$(TOP_THREADS) \
    $(call top_layout_run,flow/views/$(1).tcl,$(TOP_VIEW_DIR)/$(2).log)

.PHONY: tcf-views tcf-abstract
tcf-views: tcf-abstract tcf-timing-ss tcf-timing-tt tcf-timing-ff

tcf-abstract: tcf-final
	$(call stage_run,$(TOP_VIEW_DIR)/abstract.stamp,$(TOP_FINAL)/stamp flow/views/top_abstract.tcl flow/cells.tcl $(VIEW_DIR)/tcf_slice.lef,$(TOP_VIEW_DIR)/tcf.lef,$(call top_view_run,top_abstract,abstract))

# one run a corner, as for the slice
# $(call top_view_corner,CORNER,SUFFIX)
define top_view_corner
.PHONY: tcf-timing-$(1)
tcf-timing-$(1): tcf-final
	$$(call stage_run,$$(TOP_VIEW_DIR)/timing_$(1).stamp,$$(TOP_FINAL)/stamp flow/views/top_timing.tcl flow/cells.tcl flow/top/corners.tcl constraints/tcf.sdc $$(VIEW_DIR)/tcf_slice.lef $$(VIEW_DIR)/tcf_slice_$(1).lib,$$(TOP_VIEW_DIR)/tcf_$(1).lib,CORNER=$(2) $$(call top_view_run,top_timing,timing_$(1)))
endef

$(eval $(call top_view_corner,ss,SS))
$(eval $(call top_view_corner,tt,TT))
$(eval $(call top_view_corner,ff,FF))

# constraints of each level and mode with the budgets resolved against the routed tree
CONSTRAINT_FINAL_tcf_slice ?= $(BUILD)/tcf_slice/final
CONSTRAINT_FINAL_tcf ?= $(TOP_FINAL)
CONSTRAINT_DIR_tcf_slice ?= $(BUILD)/tcf_slice/constraints
CONSTRAINT_DIR_tcf ?= $(TOP_DIR)/constraints
CONSTRAINT_INPUTS_tcf_slice := flow/corners.tcl
CONSTRAINT_INPUTS_tcf := flow/top/corners.tcl $(VIEW_DIR)/tcf_slice_ss.lib $(VIEW_DIR)/tcf_slice_tt.lib $(VIEW_DIR)/tcf_slice_ff.lib

# $(call mode_constraints,LEVEL,MODE)
define mode_constraints
.PHONY: $(1)-sdc-$(2)
$(1)-sdc-$(2): $(1)-final
	$$(call stage_run,$$(CONSTRAINT_DIR_$(1))/$(2).stamp,$$(CONSTRAINT_FINAL_$(1))/stamp flow/views/constraints.tcl flow/cells.tcl $$(CONSTRAINT_INPUTS_$(1)) constraints/$(1).sdc,$$(CONSTRAINT_DIR_$(1))/$(1)_$(2).sdc,\
	    LEVEL=$(1) MODE=$(2) VIEW_DIR=$$(VIEW_DIR) NETLIST=$$(CONSTRAINT_FINAL_$(1))/$(1).v SPEF=$$(CONSTRAINT_FINAL_$(1))/$(1).spef \
	        OUTPUT=$$(CONSTRAINT_DIR_$(1))/$(1)_$(2).sdc \
	        taskset -c $$(TOP_CPUS) sta -no_init -no_splash -exit flow/views/constraints.tcl 2>&1 | tee $$(CONSTRAINT_DIR_$(1))/$(2).log)
endef

$(foreach level,tcf_slice tcf,$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_constraints,$(level),$(mode)))))

.PHONY: handoff-sdc
handoff-sdc: $(foreach level,tcf_slice tcf,$(addprefix $(level)-sdc-,$(HANDOFF_MODES)))

# every file as the SoC takes it, the IR report from its own target. Release 1.4's top files come
# from the second revision's layout (flow/revision2.mk), 1.3's from the metal-only change
# (flow/change.mk), 1.2's from the revision's layout (flow/revision.mk),
# 1.1's from the ECO's (flow/eco.mk), and ECO= gives release 1.0's.
ifeq ($(ECO),)
handoff: handoff-views
else ifeq ($(RELEASE),1.1)
handoff:
	$(MAKE) handoff-views $(ECO_VARS)
else ifeq ($(RELEASE),1.2)
handoff:
	$(MAKE) handoff-views $(REVISION_VARS)
else ifeq ($(RELEASE),1.3)
handoff:
	$(MAKE) handoff-views $(CHANGE_VARS)
else ifeq ($(RELEASE),1.5)
handoff: grade-handoff-copy
else
handoff:
	$(MAKE) handoff-views $(REVISION2_VARS)
endif

HANDOFF_SLICE_VIEWS := $(addprefix $(HANDOFF_DIR)/,tcf_slice.lef tcf_slice_ss.lib tcf_slice_tt.lib tcf_slice_ff.lib)
HANDOFF_TOP_VIEWS := $(addprefix $(TOP_VIEW_DIR)/,tcf.lef tcf_ss.lib tcf_tt.lib tcf_ff.lib)
HANDOFF_CONSTRAINTS := $(foreach level,tcf_slice tcf,$(foreach mode,$(HANDOFF_MODES),$(CONSTRAINT_DIR_$(level))/$(level)_$(mode).sdc))
HANDOFF_SOURCES := $(SLICE_GDS) $(TOP_FINAL)/tcf.gds $(HANDOFF_SLICE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_CONSTRAINTS) \
    $(SLICE_PLACED)/tcf_slice.v $(TOP_FINAL)/tcf.v $(SLICE_PLACED)/tcf_slice.spef $(TOP_FINAL)/tcf.spef

.PHONY: handoff handoff-views
handoff-views: ir-report tcf_slice-gds $(TOP_GDS_TARGET) tcf_slice-handoff tcf-views handoff-sdc
	@if [ ! -d $(HANDOFF_IR_DIR) ]; then \
	    echo "handoff: $(HANDOFF_IR_DIR) is missing, and the folder needs the IR report; make ir-report writes it" >&2; \
	    exit 1; \
	fi
	$(call stage_run,$(HANDOFF_STAMP),$(HANDOFF_SOURCES) $(shell find $(HANDOFF_IR_DIR) -type f 2>/dev/null | sort),$(HANDOFF_FOLDER)/tcf.gds,\
	    { mkdir -p $(HANDOFF_FOLDER) && cp $(SLICE_GDS) $(TOP_FINAL)/tcf.gds $(SLICE_PLACED)/tcf_slice.v $(TOP_FINAL)/tcf.v $(HANDOFF_FOLDER)/ && \
	    cp $(HANDOFF_SLICE_VIEWS) $(HANDOFF_CONSTRAINTS) $(HANDOFF_FOLDER)/ && \
	    for view in $(notdir $(HANDOFF_TOP_VIEWS)); do \
	        sed '1{/generated-by:/d}' $(TOP_VIEW_DIR)/$$view > $(HANDOFF_FOLDER)/$$view || exit 1; \
	    done && \
	    cp $(SLICE_PLACED)/tcf_slice.spef $(HANDOFF_FOLDER)/tcf_slice_nominal.spef && \
	    cp $(TOP_FINAL)/tcf.spef $(HANDOFF_FOLDER)/tcf_nominal.spef && \
	    rm -rf $(HANDOFF_FOLDER)/ir_report && cp -r $(HANDOFF_IR_DIR) $(HANDOFF_FOLDER)/ir_report; })
