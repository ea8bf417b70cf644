# metal-only change on the top revision (release 1.3): the patched RTL and bench come from a
# copy of the frozen sources with the count snapshot patches and then the change's own, and the
# change itself is a script of pin connections on release 1.2's routed top
CHANGE_NAME := miss_read_clear
CHANGE_DIR := $(BUILD)/change/$(CHANGE_NAME)
CHANGE_SOURCE := $(CHANGE_DIR)/src
CHANGE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/$(CHANGE_NAME)/*.patch))
CHANGE_FILES = $(call design_files,tcf_$(CHANGE_NAME))

.PHONY: change-source
change-source:
	$(call stage_run,$(CHANGE_SOURCE)/stamp,$(ECO_FROZEN_SOURCES) $(CHANGE_PATCHES),$(CHANGE_SOURCE)/rtl/tcf.sv,\
	    { rm -rf $(CHANGE_SOURCE)/rtl $(CHANGE_SOURCE)/tb && mkdir -p $(CHANGE_SOURCE) && cp -r rtl tb $(CHANGE_SOURCE)/ && \
	    for patch in $(CHANGE_PATCHES); do \
	        patch -d $(CHANGE_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	    done; })

# the change's stages on release 1.2's routed top, each saving its own database: the pin
# connections, the changed nets routed on the change's layers alone in a scratch session and their
# wiring copied into the patched database, and the released final stage
CHANGE_LAYERS := M2-M3
CHANGE_START := $(REVISION_DIR)/final
change_run = STAGE_DIR=$(CHANGE_DIR)/$(1) VIEW_DIR=$(VIEW_DIR) THREADS=$(TOP_THREADS) START_DATABASE=$(CHANGE_START)/tcf.odb \
    CHANGE_NAME=$(CHANGE_NAME) CHANGE_LAYERS=$(CHANGE_LAYERS) $(call top_layout_run,$(2),$(CHANGE_DIR)/$(1)/$(3))

CHANGE_COMMON := $(TOP_COMMON) $(VIEW_FILES) flow/change.mk
CHANGE_INPUTS_patch := $(CHANGE_START)/stamp flow/change/patch.tcl
CHANGE_INPUTS_route := $(CHANGE_DIR)/patch/stamp flow/change/route.tcl flow/change/import.tcl scripts/extract_routes.py
CHANGE_INPUTS_final := $(CHANGE_DIR)/route/stamp flow/top/final.tcl flow/top/corners.tcl constraints/tcf.sdc \
    $(VIEW_DIR)/tcf_slice_tt.lib $(VIEW_DIR)/tcf_slice_ff.lib

.PHONY: change-patch change-route change-final change-gds change-image
change-patch: revision-final
	$(call stage_run,$(CHANGE_DIR)/patch/stamp,$(CHANGE_INPUTS_patch) $(CHANGE_COMMON),$(CHANGE_DIR)/patch/tcf.odb,\
	    $(call change_run,patch,flow/change/patch.tcl,log))

change-route: change-patch
	$(call stage_run,$(CHANGE_DIR)/route/stamp,$(CHANGE_INPUTS_route) $(CHANGE_COMMON),$(CHANGE_DIR)/route/tcf.odb,\
	    $(call change_run,route,flow/change/route.tcl,log) > /dev/null && \
	    python3 scripts/extract_routes.py --layout $(CHANGE_DIR)/route/scratch.def --nets $(CHANGE_DIR)/patch/touched.txt \
	        --out $(CHANGE_DIR)/route/routes.txt && \
	    $(call change_run,route,flow/change/import.tcl,import.log))

change-final: change-route
	$(call stage_run,$(CHANGE_DIR)/final/stamp,$(CHANGE_INPUTS_final) $(CHANGE_COMMON),$(CHANGE_DIR)/final/tcf.odb,\
	    $(call change_run,final,flow/top/final.tcl,log))

# GDS of the changed top, the slices' own GDS inside
change-gds: change-final tcf_slice-gds
	$(call stage_run,$(CHANGE_DIR)/final/gds.stamp,$(CHANGE_DIR)/final/tcf.def $(SLICE_GDS) $(VIEW_DIR)/tcf_slice.lef flow/top/stream.py,$(CHANGE_DIR)/final/tcf.gds,\
	    taskset -c $(TOP_CPUS) klayout -zz -r flow/top/stream.py -rd top_name=tcf -rd slice_name=tcf_slice \
	        -rd def_file=$(CHANGE_DIR)/final/tcf.def -rd gds_file=$(CHANGE_DIR)/final/tcf.gds \
	        -rd slice_lef=$(VIEW_DIR)/tcf_slice.lef -rd slice_gds=$(SLICE_GDS) 2>&1 | tee $(CHANGE_DIR)/final/stream.log)

change-image: change-final
	QT_QPA_PLATFORM=offscreen DEF=$(CHANGE_DIR)/final/tcf.def VIEW_DIR=$(VIEW_DIR) IMAGE=$(CHANGE_DIR)/tcf_final.png \
	    taskset -c $(TOP_CPUS) openroad -exit -no_init flow/top/image.tcl

# the change's whole sign-off, after the slice's, which its levels check reads
.PHONY: change-signoff
change-signoff: change-gds change-synth
	signoff run signoff/tcf_$(CHANGE_NAME).toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tcf_$(CHANGE_NAME)

# the own checks and the hand-off on the change's layout: the same targets as for the revision,
# run on the changed top with the change's RTL and bench
CHANGE_VARS = CHECK_TOP_FINAL=$(CHANGE_DIR)/final CHECKS_DIR=$(CHANGE_DIR)/checks VERIFY_DIR=$(CHANGE_DIR)/verify \
    VERIFY_TOP_DEF=$(CHANGE_DIR)/final/tcf.def TB_DIR=$(CHANGE_DIR)/tb TB_RTL="$(CHANGE_FILES)" \
    TB_FILES="$(CHANGE_SOURCE)/tb/tcf_model.sv $(CHANGE_SOURCE)/tb/tcf_tb.sv" \
    IR_REPORTS="$(BUILD)/signoff/tcf_slice/report.json $(BUILD)/signoff/tcf_$(CHANGE_NAME)/report.json" \
    FLAT_TOP_FINAL=$(CHANGE_DIR)/final FLAT_DIR=$(CHANGE_DIR)/flat_timing \
    TOP_FINAL=$(CHANGE_DIR)/final TOP_VIEW_DIR=$(CHANGE_DIR)/views TOP_GDS_TARGET=change-gds \
    HANDOFF_IR_DIR=$(CHANGE_DIR)/checks/ir_report HANDOFF_STAMP=$(CHANGE_DIR)/handoff.stamp \
    CONSTRAINT_DIR_tcf=$(CHANGE_DIR)/constraints

.PHONY: $(addprefix change-,$(ECO_CHECKS))
$(addprefix change-,$(ECO_CHECKS)): change-source
	$(MAKE) $(patsubst change-%,%,$@) $(CHANGE_VARS)

# the top's own standard-cell power at the workload and in the idle window, spares apart
.PHONY: change-top-power
change-top-power: change-idle-power
	python3 scripts/top_power.py --workload $(CHANGE_DIR)/checks/power/workload_instances.tsv \
	    --idle $(CHANGE_DIR)/checks/power/idle_instances.tsv

# masks that differ from release 1.2's GDS, by XOR of every layer; the self-test adds one M4
# shape to a copy of the change's GDS, which must fail
CHANGE_MASKS := V1,M2,V2,M3
CHANGE_MAX_MASKS := 4
mask_diff = python3 scripts/mask_diff.py --start $(REVISION_DIR)/final/tcf.gds --final $(1) \
    --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --allowed $(CHANGE_MASKS) --max $(CHANGE_MAX_MASKS) \
    --threads 4 --xor $(CHANGE_DIR)/masks/$(2)_xor.gds --report $(CHANGE_DIR)/masks/$(2).txt

.PHONY: change-masks change-masks-selftest
change-masks: change-gds revision-gds
	@mkdir -p $(CHANGE_DIR)/masks
	taskset -c $(TOP_CPUS) $(call mask_diff,$(CHANGE_DIR)/final/tcf.gds,masks)

change-masks-selftest: change-gds revision-gds
	@mkdir -p $(CHANGE_DIR)/masks
	taskset -c $(TOP_CPUS) klayout -zz -r scripts/gds_add_shape.py -rd input=$(CHANGE_DIR)/final/tcf.gds \
	    -rd output=$(CHANGE_DIR)/masks/bad.gds -rd layer=40/0 -rd box="150 380 151 381"
	! taskset -c $(TOP_CPUS) $(call mask_diff,$(CHANGE_DIR)/masks/bad.gds,selftest) 2> $(CHANGE_DIR)/masks/selftest.log
	grep -q 'masks outside .* differ: M4' $(CHANGE_DIR)/masks/selftest.log
	@echo "masks self-test: pass"

# each taken spare with its function and distances, and what each cluster has left; the self-test
# moves a taken spare into the south cluster and puts another's input back on its tie net
SPARE_USE = --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    --liberty "$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*" \
    --cluster spare_north_ --max-taken 30 --max-distance 100
.PHONY: change-spares change-spares-selftest
change-spares: change-final
	@mkdir -p $(CHANGE_DIR)/spares
	python3 scripts/spare_use.py --def $(CHANGE_DIR)/final/tcf.def $(SPARE_USE) --report $(CHANGE_DIR)/spares/spare_use.txt

change-spares-selftest: change-final
	@mkdir -p $(CHANGE_DIR)/spares
	python3 scripts/spare_use_selftest.py --def $(CHANGE_DIR)/final/tcf.def --folder $(CHANGE_DIR)/spares -- $(SPARE_USE)
	@echo "spare use self-test: pass"

# the changed nets and the taken spares over the APB block and the north cluster
CHANGE_MAP_WINDOW ?= 138 366 192 406
.PHONY: change-map
change-map: change-final
	python3 scripts/change_map.py --def $(CHANGE_DIR)/final/tcf.def --nets $(CHANGE_DIR)/patch/touched.txt \
	    --spares $(CHANGE_DIR)/patch/spares.txt $(addprefix --lef ,$(ECO_LEFS)) --window $(CHANGE_MAP_WINDOW) \
	    --pixels-per-um 14 --out $(CHANGE_DIR)/change_map.png

# the change's new bench runs on its final netlists
CHANGE_NETLIST_TESTS := id,miss_write,miss_error,miss_steady,miss_phase,miss_resets
.PHONY: change-read-clear-netlist
change-read-clear-netlist: change-final change-source
	$(MAKE) bench-netlist NETLIST_TESTS=$(CHANGE_NETLIST_TESTS) $(CHANGE_VARS)
	@echo "read-clear netlist: pass"
