# layout stages, one target a stage and level (make tcf_slice-detail_place)
LAYOUT_LEVELS := tcf_slice

SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v signoff)))/..)
export SIGNOFF_HOME FLOW_HOME THREADS

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
FLOW_COMMON := flow/common.tcl flow/cells.tcl

# inputs of single stages, beside the stage script and the common files
STAGE_INPUTS_scan_swap := flow/scan.tcl
STAGE_INPUTS_scan_stitch := flow/scan.tcl
STAGE_INPUTS_cts := flow/corners.tcl tools/pnr.mk
STAGE_INPUTS_route := flow/corners.tcl
STAGE_INPUTS_final := flow/corners.tcl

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
	$$(call stage_run,$$(BUILD)/$(1)/$(2)/stamp,$$(BUILD)/$(1)/$(3)/stamp flow/$(2).tcl flow/$(1).tcl $$(FLOW_COMMON) $$(STAGE_INPUTS_$(2)) constraints/$(1).sdc,$$(BUILD)/$(1)/$(2)/$(1).odb,$$(call layout_run,$(1),$(2)))
endef

define layout_level
$(eval $(call layout_stage,$(1),floorplan,synth))
$(eval $(call layout_stage,$(1),grid,floorplan))
$(eval $(call layout_stage,$(1),scan_swap,grid))
$(eval $(call layout_stage,$(1),global_place,scan_swap))
$(eval $(call layout_stage,$(1),scan_stitch,global_place))
$(eval $(call layout_stage,$(1),detail_place,scan_stitch))
$(eval $(call layout_stage,$(1),cts,detail_place))
$(eval $(call layout_stage,$(1),route,cts))
$(eval $(call layout_stage,$(1),final,route))

.PHONY: $(1)-place $(1)-image $(1)-early $(1)-gds $(1)-final-image
$(1)-place: $(1)-detail_place

# GDS from the final DEF, with the cells' own layout streamed in
$(1)-gds: $(1)-final
	$$(call stage_run,$$(BUILD)/$(1)/final/gds.stamp,$$(BUILD)/$(1)/final/$(1).def flow/stream.py,$$(BUILD)/$(1)/final/$(1).gds,\
	    taskset -c $$(SLICE_CPUS) klayout -zz -r flow/stream.py -rd top_name=$(1) \
	        -rd def_file=$$(BUILD)/$(1)/final/$(1).def -rd gds_file=$$(BUILD)/$(1)/final/$(1).gds 2>&1 | tee $$(BUILD)/$(1)/final/stream.log)

$(1)-final-image: $(1)-final
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) DEF=$$(BUILD)/$(1)/final/$(1).def IMAGE=$$(BUILD)/$(1)/$(1)_final.png \
	    openroad -exit -no_init flow/image.tcl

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

# gate for continuous integration after global placement: constraints in every mode, macros and supplies
GATE_MODES := func shift bist
GATE_DIR := $(BUILD)/tcf_slice/gate
GATE_TEST_DIR := $(BUILD)/tcf_slice/gate_selftest
GATE_DATABASE := $(BUILD)/tcf_slice/global_place/tcf_slice.odb
GATE_FAULTS := sdc_unmatched_port sdc_shift_only constrained_unclocked_register constrained_open_output \
    macro_off_grid macro_overlap macro_outside_core macro_unfixed supply_open_pin supply_stray_shape

# each mode is read in a run of its own, so that no constraint of one mode hides a gap in another
# $(call gate_check,DATABASE,SDC,REPORT_DIR)
define gate_check
mkdir -p $(3); failed=0; \
for mode in $(GATE_MODES); do \
    MODE=$$mode LEVEL=tcf_slice DATABASE=$(1) SDC=$(2) REPORT_DIR=$(3) \
        $(call slice_check_run,scripts/check_gate.tcl,$(3)/$$mode.log) || failed=1; \
done; \
[ $$failed = 0 ]
endef

.PHONY: tcf_slice-gate gate-selftest
tcf_slice-gate: tcf_slice-global_place
	@set -o pipefail; $(call gate_check,$(GATE_DATABASE),constraints/tcf_slice.sdc,$(GATE_DIR))

# each fault is planted in a copy of the database or the constraints, and the gate must fail on it
# for the reason that the fault's name begins with
gate-selftest: tcf_slice-global_place
	@set -o pipefail; \
	if ! { $(call gate_check,$(GATE_DATABASE),constraints/tcf_slice.sdc,$(GATE_TEST_DIR)/clean); } > /dev/null; then \
	    grep -h '^FAIL' $(GATE_TEST_DIR)/clean/*.log; \
	    echo "gate-selftest: the clean database fails"; \
	    exit 1; \
	fi; \
	echo "passed clean database"; \
	missed=0; \
	for fault in $(GATE_FAULTS); do \
	    dir=$(GATE_TEST_DIR)/$$fault; \
	    mkdir -p $$dir; \
	    FAULT=$$fault FAULT_DIR=$$dir LEVEL=tcf_slice DATABASE=$(GATE_DATABASE) \
	        $(call slice_check_run,scripts/check_gate_fault.tcl,$$dir/plant.log) > /dev/null || exit 1; \
	    if { $(call gate_check,$$dir/tcf_slice.odb,$$dir/tcf_slice.sdc,$$dir); } > /dev/null; then \
	        echo "MISSED $$fault"; \
	        missed=$$((missed + 1)); \
	    elif grep -q "^FAIL $${fault%%_*}:" $$dir/*.log; then \
	        echo "caught $$fault: $$(grep -h -m1 '^FAIL' $$dir/func.log $$dir/shift.log $$dir/bist.log | head -1)"; \
	    else \
	        echo "MISSED $$fault, failed for another reason"; \
	        grep -h '^FAIL' $$dir/*.log | head -3; \
	        missed=$$((missed + 1)); \
	    fi; \
	done; \
	if [ $$missed != 0 ]; then echo "gate-selftest: $$missed faults missed"; exit 1; fi; \
	echo "gate-selftest: every fault was caught"
