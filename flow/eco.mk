# functional ECOs on the released top: each one a folder under eco/ with its RTL and bench
# patches, applied to a copy of the frozen sources and carried into the routed top by
# flow/eco/*.tcl
ECO_NAME := count_snapshot
ECO_DIR := $(BUILD)/eco/$(ECO_NAME)
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_FROZEN_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*))

# the frozen RTL and bench copied and patched, every patch from the copy's root
.PHONY: eco-source
eco-source:
	$(call stage_run,$(ECO_SOURCE)/stamp,$(ECO_FROZEN_SOURCES) $(ECO_PATCHES),$(ECO_SOURCE)/rtl/tcf.sv,\
	    { rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb && mkdir -p $(ECO_SOURCE) && cp -r rtl tb $(ECO_SOURCE)/ && \
	    for patch in $(ECO_PATCHES); do \
	        patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	    done; })

ECO_FILES = $(call design_files,tcf_$(ECO_NAME))

# the patch: cones of the endpoints that the ECO's netlist changes, against the released top's
# final netlist, which both simulate from the same random register and port values
ECO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
ECO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*
RELEASE_FINAL := $(TOP_DIR)/final

.PHONY: eco-cones
eco-cones: eco-synth tcf-final
	$(call stage_run,$(ECO_DIR)/netlist/patch.stamp,$(ECO_DIR)/synth/stamp $(RELEASE_FINAL)/stamp scripts/eco_cones.py flow/eco.mk,$(ECO_DIR)/netlist/patch.tcl,\
	    python3 scripts/eco_cones.py --released $(RELEASE_FINAL)/tcf.v --new $(ECO_DIR)/synth/tcf.v \
	        $(addprefix --lef ,$(ECO_LEFS) $(VIEW_DIR)/tcf_slice.lef) --liberty "$(ECO_LIBERTY)" \
	        --reuse starts --hold scan_en=0 --hold test_mode=0 --kept-port 'scan_out*' \
	        --out $(ECO_DIR)/netlist/patch.tcl --report $(ECO_DIR)/netlist/cones.txt)

# scripted stages on the released database, each saving its own
ECO_LEAF_ROOM ?= 4
eco_run = STAGE_DIR=$(ECO_DIR)/$(1) VIEW_DIR=$(VIEW_DIR) THREADS=$(TOP_THREADS) RELEASE_DATABASE=$(RELEASE_FINAL)/tcf.odb \
    PATCH=$(ECO_DIR)/netlist/patch.tcl LEAF_ROOM=$(ECO_LEAF_ROOM) $(call top_layout_run,$(2),$(ECO_DIR)/$(1)/log)

ECO_INPUTS_netlist := $(ECO_DIR)/netlist/patch.stamp $(RELEASE_FINAL)/stamp flow/eco/netlist.tcl flow/scan.tcl
ECO_INPUTS_place := $(ECO_DIR)/netlist/stamp flow/eco/place.tcl flow/scan.tcl constraints/tcf.sdc flow/eco.mk
ECO_INPUTS_route := $(ECO_DIR)/place/stamp flow/eco/route.tcl flow/top/corners.tcl constraints/tcf.sdc tools/top_pnr.mk
ECO_INPUTS_final := $(ECO_DIR)/route/stamp flow/top/final.tcl flow/top/corners.tcl constraints/tcf.sdc \
    $(VIEW_DIR)/tcf_slice_tt.lib $(VIEW_DIR)/tcf_slice_ff.lib

# $(call eco_stage,STAGE,PREVIOUS,SCRIPT)
define eco_stage
.PHONY: eco-$(1)
eco-$(1): eco-$(2)
	$$(call stage_run,$$(ECO_DIR)/$(1)/stamp,$$(ECO_INPUTS_$(1)) $$(TOP_COMMON) $$(VIEW_FILES),$$(ECO_DIR)/$(1)/tcf.odb,$$(call eco_run,$(1),$(3)))
endef

$(eval $(call eco_stage,netlist,cones,flow/eco/netlist.tcl))
$(eval $(call eco_stage,place,netlist,flow/eco/place.tcl))
$(eval $(call eco_stage,route,place,flow/eco/route.tcl))
$(eval $(call eco_stage,final,route,flow/top/final.tcl))

# GDS of the patched top, the slices' own GDS inside
.PHONY: eco-gds eco-image
eco-gds: eco-final tcf_slice-gds
	$(call stage_run,$(ECO_DIR)/final/gds.stamp,$(ECO_DIR)/final/tcf.def $(SLICE_GDS) $(VIEW_DIR)/tcf_slice.lef flow/top/stream.py,$(ECO_DIR)/final/tcf.gds,\
	    taskset -c $(TOP_CPUS) klayout -zz -r flow/top/stream.py -rd top_name=tcf -rd slice_name=tcf_slice \
	        -rd def_file=$(ECO_DIR)/final/tcf.def -rd gds_file=$(ECO_DIR)/final/tcf.gds \
	        -rd slice_lef=$(VIEW_DIR)/tcf_slice.lef -rd slice_gds=$(SLICE_GDS) 2>&1 | tee $(ECO_DIR)/final/stream.log)

eco-image: eco-final
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_DIR)/final/tcf.def VIEW_DIR=$(VIEW_DIR) IMAGE=$(ECO_DIR)/tcf_final.png \
	    taskset -c $(TOP_CPUS) openroad -exit -no_init flow/top/image.tcl

# the [frozen] exceptions of the ECO's sign-off configuration, written from the netlist stage's
# lists and committed beside it
.PHONY: eco-frozen
eco-frozen: eco-netlist
	python3 scripts/eco_frozen.py --removed $(ECO_DIR)/netlist/removed.txt --added $(ECO_DIR)/netlist/added.txt \
	    --flop-prefix 'u_apb.snapshot_' --flop-prefix 'u_counters.update_number' --generator "make eco-frozen" \
	    --out signoff/tcf_$(ECO_NAME)_frozen.toml

# the own checks and the hand-off on the ECO's layout: the same targets, run on its final top,
# its patched RTL and bench and its sign-off report, each result in a folder of its own
ECO_VARS = CHECK_TOP_FINAL=$(ECO_DIR)/final CHECKS_DIR=$(ECO_DIR)/checks VERIFY_DIR=$(ECO_DIR)/verify \
    VERIFY_TOP_DEF=$(ECO_DIR)/final/tcf.def TB_DIR=$(ECO_DIR)/tb TB_RTL="$(ECO_FILES)" \
    TB_FILES="$(ECO_SOURCE)/tb/tcf_model.sv $(ECO_SOURCE)/tb/tcf_tb.sv" \
    IR_REPORTS="$(BUILD)/signoff/tcf_slice/report.json $(BUILD)/signoff/tcf_$(ECO_NAME)/report.json" \
    FLAT_TOP_FINAL=$(ECO_DIR)/final FLAT_DIR=$(ECO_DIR)/flat_timing \
    TOP_FINAL=$(ECO_DIR)/final TOP_VIEW_DIR=$(ECO_DIR)/views TOP_GDS_TARGET=eco-gds \
    HANDOFF_IR_DIR=$(ECO_DIR)/checks/ir_report HANDOFF_STAMP=$(ECO_DIR)/handoff.stamp \
    CONSTRAINT_DIR_tcf=$(ECO_DIR)/constraints

ECO_CHECKS := scan-test bench-4state vt-share bist-netlist idle-power ir-total ir-report flat-timing \
    scan-test-selftest vt-share-selftest bist-netlist-selftest idle-power-selftest ir-total-selftest ir-report-selftest \
    peak-load peak-load-selftest

.PHONY: $(addprefix eco-,$(ECO_CHECKS)) eco-signoff
$(addprefix eco-,$(ECO_CHECKS)): eco-source
	$(MAKE) $(patsubst eco-%,%,$@) $(ECO_VARS)

# the ECO's whole sign-off, after the slice's, which its levels check reads
eco-signoff: eco-gds
	signoff run signoff/tcf_$(ECO_NAME).toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tcf_$(ECO_NAME)

# hold into and out of the released sinks of every clock leaf that the ECO loads, on the
# released top and on the ECO's, for the record
.PHONY: eco-leaf-hold
eco-leaf-hold: eco-final
	@mkdir -p $(ECO_DIR)/leaf_hold
	set -o pipefail; for build in release:$(RELEASE_FINAL) eco:$(ECO_DIR)/final; do \
	    SLICE_FINAL=$(BUILD)/tcf_slice/final TOP_FINAL=$${build#*:} LEAVES=$(ECO_DIR)/place/clock_leaves.txt THREADS=4 \
	        $(call top_layout_run,scripts/eco_leaf_hold.tcl,$(ECO_DIR)/leaf_hold/$${build%%:*}.log) > /dev/null || exit 1; \
	    grep -A100 '^leaf ' $(ECO_DIR)/leaf_hold/$${build%%:*}.log > $(ECO_DIR)/leaf_hold/$${build%%:*}.txt; \
	done
	paste $(ECO_DIR)/leaf_hold/release.txt $(ECO_DIR)/leaf_hold/eco.txt | awk '{ printf "%-22s %6s %6s %10s %10s %10s %10s\n", $$1, $$2, $$3, $$4, $$5, $$9, $$10 }'

# the cells that the ECO added (red) and removed (blue) over the spine's APB and counter rows
ECO_MAP_WINDOW ?= 140 320 180 400
.PHONY: eco-map
eco-map: eco-final
	python3 scripts/eco_map.py --released $(RELEASE_FINAL)/tcf.def --patched $(ECO_DIR)/final/tcf.def \
	    $(addprefix --lef ,$(ECO_LEFS)) --window $(ECO_MAP_WINDOW) --pixels-per-um 6 --out $(ECO_DIR)/eco_map.png
