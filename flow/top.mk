# top level with the slice's views: make tcf-place, tcf-image, tcf-early
# views of the placed slice: make tcf_slice-views

TOP_THREADS ?= 6
TOP_CPUS ?= 0-5
TOP_DIR := $(BUILD)/tcf
TOP_COMMON := flow/top/load.tcl flow/top/tcf.tcl flow/cells.tcl

VIEW_DIR := $(BUILD)/tcf_slice/views
SLICE_PLACED := $(BUILD)/tcf_slice/final
VIEW_FILES := $(VIEW_DIR)/tcf_slice.lef $(VIEW_DIR)/tcf_slice_ss.lib

# the target that writes the slice's views (left empty, the top takes the views as they stand)
TOP_VIEWS_TARGET ?= tcf_slice-views

# the target that places the slice (left empty, the views come from the database as it stands)
SLICE_PLACE_TARGET ?= tcf_slice-gds

view_run = DATABASE=$(SLICE_PLACED)/tcf_slice.odb VIEW_DIR=$(VIEW_DIR) $(call top_layout_run,flow/views/$(1).tcl,$(VIEW_DIR)/$(2).log)

.PHONY: tcf_slice-views tcf_slice-abstract
tcf_slice-views: tcf_slice-abstract tcf_slice-timing-ss tcf_slice-timing-tt tcf_slice-timing-ff

tcf_slice-abstract: $(SLICE_PLACE_TARGET)
	$(call stage_run,$(VIEW_DIR)/abstract.stamp,$(SLICE_PLACED)/stamp flow/views/abstract.tcl flow/cells.tcl,$(VIEW_DIR)/tcf_slice.lef,$(call view_run,abstract,abstract))

# one run a corner, since a run with several corners gives every view the slow clock-to-output
# $(call view_corner,CORNER)
define view_corner
.PHONY: tcf_slice-timing-$(1)
tcf_slice-timing-$(1): $$(SLICE_PLACE_TARGET)
	$$(call stage_run,$$(VIEW_DIR)/timing_$(1).stamp,$$(SLICE_PLACED)/stamp flow/views/timing.tcl flow/cells.tcl constraints/tcf_slice.sdc,$$(VIEW_DIR)/tcf_slice_$(1).lib,CORNER=$(2) $$(call view_run,timing,timing_$(1)))
endef

$(eval $(call view_corner,ss,SS))
$(eval $(call view_corner,tt,TT))
$(eval $(call view_corner,ff,FF))

top_run = STAGE_DIR=$(TOP_DIR)/$(1) NETLIST=$(TOP_DIR)/synth/tcf.v VIEW_DIR=$(VIEW_DIR) THREADS=$(TOP_THREADS) \
    $(call top_layout_run,flow/top/$(1).tcl,$(TOP_DIR)/$(1)/log)

# inputs of single stages, beside the stage script and the common files
TOP_INPUTS_scan_swap := flow/scan.tcl
TOP_INPUTS_scan_stitch := flow/scan.tcl
TOP_INPUTS_cts := flow/top/corners.tcl tools/top_pnr.mk $(VIEW_DIR)/tcf_slice_ff.lib
TOP_INPUTS_route := flow/top/corners.tcl $(VIEW_DIR)/tcf_slice_ff.lib
TOP_INPUTS_final := flow/top/corners.tcl $(VIEW_DIR)/tcf_slice_tt.lib $(VIEW_DIR)/tcf_slice_ff.lib

# $(call top_stage,STAGE,PREVIOUS)
define top_stage
.PHONY: tcf-$(1)
tcf-$(1): tcf-$(2) $$(TOP_VIEWS_TARGET)
	$$(call stage_run,$$(TOP_DIR)/$(1)/stamp,$$(TOP_DIR)/$(2)/stamp flow/top/$(1).tcl $$(TOP_COMMON) $$(TOP_INPUTS_$(1)) constraints/tcf.sdc $$(VIEW_FILES),$$(TOP_DIR)/$(1)/tcf.odb,$$(call top_run,$(1)))
endef

$(eval $(call top_stage,floorplan,synth))
$(eval $(call top_stage,grid,floorplan))
$(eval $(call top_stage,scan_swap,grid))
$(eval $(call top_stage,global_place,scan_swap))
$(eval $(call top_stage,scan_stitch,global_place))
$(eval $(call top_stage,detail_place,scan_stitch))
$(eval $(call top_stage,cts,detail_place))
$(eval $(call top_stage,route,cts))
$(eval $(call top_stage,final,route))

.PHONY: tcf-place tcf-image tcf-early
tcf-place: tcf-detail_place

tcf-image: tcf-detail_place
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/detail_place/tcf.def VIEW_DIR=$(VIEW_DIR) IMAGE=$(TOP_DIR)/tcf.png \
	    taskset -c $(TOP_CPUS) openroad -exit -no_init flow/top/image.tcl

tcf-early: tcf-detail_place
	signoff run signoff/tcf.toml --early $(TOP_DIR)/detail_place/tcf.def --out $(BUILD)/signoff_early_top

# GDS from the final DEF, with the cells' layout from the kit and the slices' from their own GDS
SLICE_GDS := $(BUILD)/tcf_slice/final/tcf_slice.gds

.PHONY: tcf-gds tcf-final-image
tcf-gds: tcf-final
	$(call stage_run,$(TOP_DIR)/final/gds.stamp,$(TOP_DIR)/final/tcf.def $(SLICE_GDS) $(VIEW_DIR)/tcf_slice.lef flow/top/stream.py,$(TOP_DIR)/final/tcf.gds,\
	    taskset -c $(TOP_CPUS) klayout -zz -r flow/top/stream.py -rd top_name=tcf -rd slice_name=tcf_slice \
	        -rd def_file=$(TOP_DIR)/final/tcf.def -rd gds_file=$(TOP_DIR)/final/tcf.gds \
	        -rd slice_lef=$(VIEW_DIR)/tcf_slice.lef -rd slice_gds=$(SLICE_GDS) 2>&1 | tee $(TOP_DIR)/final/stream.log)

tcf-final-image: tcf-final
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/final/tcf.def VIEW_DIR=$(VIEW_DIR) IMAGE=$(TOP_DIR)/tcf_final.png \
	    taskset -c $(TOP_CPUS) openroad -exit -no_init flow/top/image.tcl

# sign-off groups on the routed top, each in a folder of its own
.PHONY: tcf-signoff-timing tcf-signoff-layout
tcf-signoff-timing: tcf-final
	taskset -c $(TOP_CPUS) signoff run signoff/tcf.toml --only timing -j $(TOP_THREADS) --out $(BUILD)/signoff/top_timing

tcf-signoff-layout: tcf-gds
	taskset -c $(TOP_CPUS) signoff run signoff/tcf.toml --only layout -j $(TOP_THREADS) --out $(BUILD)/signoff/top_layout

# timing of both levels at once, from each level's final netlist and parasitics
FLAT_DIR ?= $(TOP_DIR)/flat_timing
FLAT_TOP_FINAL ?= $(TOP_DIR)/final
FLAT_SKEW_LIMIT ?= 100
FLAT_SLACK_LIMIT ?= 0

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	set -o pipefail; SLICE_FINAL=$(BUILD)/tcf_slice/final TOP_FINAL=$(FLAT_TOP_FINAL) \
	    REPORT_DIR=$(FLAT_DIR) SKEW_LIMIT=$(FLAT_SKEW_LIMIT) SLACK_LIMIT=$(FLAT_SLACK_LIMIT) THREADS=$(TOP_THREADS) \
	    $(call top_layout_run,scripts/flat_timing.tcl,$(FLAT_DIR)/log)

# hand-off views of the slice: the built views without the generator's first line
HANDOFF_DIR := $(BUILD)/tcf_slice/handoff
.PHONY: tcf_slice-handoff
tcf_slice-handoff: tcf_slice-views
	@mkdir -p $(HANDOFF_DIR)
	for view in tcf_slice.lef tcf_slice_ss.lib tcf_slice_tt.lib tcf_slice_ff.lib; do \
	    sed '1{/generated-by:/d}' $(VIEW_DIR)/$$view > $(HANDOFF_DIR)/$$view; \
	done
