# layout stages, one target a stage and level (make tcf_slice-detail_place)
LAYOUT_LEVELS := tcf_slice

SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v signoff)))/..)
export SIGNOFF_HOME FLOW_HOME THREADS

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
FLOW_COMMON := flow/common.tcl flow/cells.tcl

# a stage runs again only when the content of its inputs (previous stamp included) changes
# $(call stage_run,STAMP,INPUTS,OUTPUT,COMMAND)
define stage_run
	@mkdir -p $(dir $(1)); \
	sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$(cat $(1) 2>/dev/null)" = "$$sum" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(1); \
	    set -o pipefail; \
	    $(4) && echo $$sum > $(1); \
	fi
endef

# $(call layout_stage,LEVEL,STAGE,PREVIOUS_STAMP)
define layout_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(1)-$(3)
	$$(call stage_run,$$(BUILD)/$(1)/$(2)/stamp,$$(BUILD)/$(1)/$(3)/stamp flow/$(2).tcl flow/$(1).tcl $$(FLOW_COMMON) constraints/$(1).sdc,$$(BUILD)/$(1)/$(2)/$(1).odb,$$(call layout_run,$(1),$(2)))
endef

define layout_level
$(eval $(call layout_stage,$(1),floorplan,synth))
$(eval $(call layout_stage,$(1),grid,floorplan))
$(eval $(call layout_stage,$(1),scan_swap,grid))
$(eval $(call layout_stage,$(1),global_place,scan_swap))
$(eval $(call layout_stage,$(1),scan_stitch,global_place))
$(eval $(call layout_stage,$(1),detail_place,scan_stitch))

.PHONY: $(1)-place $(1)-image $(1)-early
$(1)-place: $(1)-detail_place

$(1)-image: $(1)-detail_place
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) DEF=$$(BUILD)/$(1)/detail_place/$(1).def IMAGE=$$(BUILD)/$(1)/$(1).png \
	    openroad -exit -no_init flow/image.tcl

$(1)-early: $(1)-detail_place
	signoff run signoff/$(1).toml --early $$(BUILD)/$(1)/detail_place/$(1).def --out $$(BUILD)/$(1)/signoff_early
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# floorplan and scan targets against the placed slice
.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: tcf_slice-detail_place
	LEVEL=tcf_slice DEF=$(BUILD)/tcf_slice/detail_place/tcf_slice.def \
	    openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-selftest: tcf_slice-detail_place
	LEVEL=tcf_slice DEF=$(BUILD)/tcf_slice/detail_place/tcf_slice.def \
	    openroad -exit -no_init scripts/check_floorplan_selftest.tcl
