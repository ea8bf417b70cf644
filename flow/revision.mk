# top revision (release 1.2): the ECO's netlist laid out anew with a floorplan by data flow,
# planned repeaters on the spine's buses and spare cells. The released top's stages serve where
# the revision changes nothing; flow/revision/ holds the stages that only the revision takes.
REVISION_DIR := $(BUILD)/tcf_revision
REVISION_NETLIST := $(ECO_DIR)/synth/tcf.v
REVISION_COMMON := flow/revision/settings.tcl flow/revision/rows.tcl

revision_run = STAGE_DIR=$(REVISION_DIR)/$(1) NETLIST=$(REVISION_NETLIST) VIEW_DIR=$(VIEW_DIR) THREADS=$(TOP_THREADS) ECO_PASS=$(ECO_PASS) \
    $(call top_layout_run,$(2),$(REVISION_DIR)/$(1)/log)

REVISION_INPUTS_scan_swap := flow/top/scan_swap.tcl flow/scan.tcl flow/revision/spares.tcl rtl/tcf_pkg.sv
REVISION_INPUTS_scan_stitch := flow/scan.tcl
REVISION_INPUTS_cts := flow/top/corners.tcl tools/top_pnr.mk $(VIEW_DIR)/tcf_slice_ff.lib
REVISION_INPUTS_route_base := flow/top/corners.tcl $(VIEW_DIR)/tcf_slice_ff.lib
REVISION_INPUTS_route_eco := flow/top/corners.tcl $(VIEW_DIR)/tcf_slice_ff.lib
REVISION_INPUTS_route := flow/top/corners.tcl $(VIEW_DIR)/tcf_slice_ff.lib
REVISION_INPUTS_final := flow/top/corners.tcl $(VIEW_DIR)/tcf_slice_tt.lib $(VIEW_DIR)/tcf_slice_ff.lib

# $(call revision_stage,STAGE,PREVIOUS_TARGET,PREVIOUS_STAMP,SCRIPT)
define revision_stage
.PHONY: revision-$(1)
revision-$(1): $(2) $$(TOP_VIEWS_TARGET)
	$$(call stage_run,$$(REVISION_DIR)/$(1)/stamp,$(3) $(4) $$(TOP_COMMON) $$(REVISION_COMMON) $$(REVISION_INPUTS_$(1)) constraints/tcf.sdc $$(VIEW_FILES),$$(REVISION_DIR)/$(1)/tcf.odb,$$(call revision_run,$(1),$(4)))
endef

$(eval $(call revision_stage,floorplan,eco-synth,$(ECO_DIR)/synth/stamp,flow/top/floorplan.tcl))
$(eval $(call revision_stage,grid,revision-floorplan,$(REVISION_DIR)/floorplan/stamp,flow/top/grid.tcl))
$(eval $(call revision_stage,scan_swap,revision-grid,$(REVISION_DIR)/grid/stamp,flow/revision/scan_swap.tcl))
$(eval $(call revision_stage,global_place,revision-scan_swap,$(REVISION_DIR)/scan_swap/stamp,flow/revision/global_place.tcl))
$(eval $(call revision_stage,scan_stitch,revision-global_place,$(REVISION_DIR)/global_place/stamp,flow/top/scan_stitch.tcl))
$(eval $(call revision_stage,repeaters,revision-scan_stitch,$(REVISION_DIR)/scan_stitch/stamp,flow/revision/repeaters.tcl))
$(eval $(call revision_stage,detail_place,revision-repeaters,$(REVISION_DIR)/repeaters/stamp,flow/revision/detail_place.tcl))
$(eval $(call revision_stage,cts,revision-detail_place,$(REVISION_DIR)/detail_place/stamp,flow/revision/cts.tcl))
# the released route stage, then two passes of a timing ECO on its routed database, the second
# in the folder that the final stage reads
$(eval $(call revision_stage,route_base,revision-cts,$(REVISION_DIR)/cts/stamp,flow/top/route.tcl))
$(eval $(call revision_stage,route_eco,revision-route_base,$(REVISION_DIR)/route_base/stamp,flow/revision/timing_eco.tcl))
$(eval $(call revision_stage,route,revision-route_eco,$(REVISION_DIR)/route_eco/stamp,flow/revision/timing_eco.tcl))
revision-route_eco: ECO_PASS = both
revision-route: ECO_PASS = fast
$(eval $(call revision_stage,final,revision-route,$(REVISION_DIR)/route/stamp,flow/top/final.tcl))

.PHONY: revision-place revision-image
revision-place: revision-detail_place

revision-image: revision-detail_place
	QT_QPA_PLATFORM=offscreen DEF=$(REVISION_DIR)/detail_place/tcf.def VIEW_DIR=$(VIEW_DIR) IMAGE=$(REVISION_DIR)/tcf_place.png \
	    taskset -c $(TOP_CPUS) openroad -exit -no_init flow/top/image.tcl

# GDS of the revised top, the slices' own GDS inside
.PHONY: revision-gds revision-final-image
revision-gds: revision-final tcf_slice-gds
	$(call stage_run,$(REVISION_DIR)/final/gds.stamp,$(REVISION_DIR)/final/tcf.def $(SLICE_GDS) $(VIEW_DIR)/tcf_slice.lef flow/top/stream.py,$(REVISION_DIR)/final/tcf.gds,\
	    taskset -c $(TOP_CPUS) klayout -zz -r flow/top/stream.py -rd top_name=tcf -rd slice_name=tcf_slice \
	        -rd def_file=$(REVISION_DIR)/final/tcf.def -rd gds_file=$(REVISION_DIR)/final/tcf.gds \
	        -rd slice_lef=$(VIEW_DIR)/tcf_slice.lef -rd slice_gds=$(SLICE_GDS) 2>&1 | tee $(REVISION_DIR)/final/stream.log)

revision-final-image: revision-final
	QT_QPA_PLATFORM=offscreen DEF=$(REVISION_DIR)/final/tcf.def VIEW_DIR=$(VIEW_DIR) IMAGE=$(REVISION_DIR)/tcf_final.png \
	    taskset -c $(TOP_CPUS) openroad -exit -no_init flow/top/image.tcl

# the revision's whole sign-off, after the slice's, which its levels check reads
.PHONY: revision-signoff
revision-signoff: revision-gds
	signoff run signoff/tcf_revision.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tcf_revision

# repair buffers by group on a routed top, with its extracted parasitics
# $(call repair_groups_run,FINAL_DIR,REPORT_DIR)
repair_groups_run = @mkdir -p $(2); set -o pipefail; DATABASE=$(1)/tcf.odb SPEF=$(1)/tcf.spef REPORT=$(2)/repair_groups.txt \
    DETAILS=$(2)/repair_buffers.tsv STAGE_DIR=$(2) VIEW_DIR=$(VIEW_DIR) THREADS=$(TOP_THREADS) \
    $(call top_layout_run,scripts/repair_groups.tcl,$(2)/repair_groups.log) > /dev/null

.PHONY: revision-groups release-groups
revision-groups: revision-final
	$(call repair_groups_run,$(REVISION_DIR)/final,$(REVISION_DIR)/groups)
	cat $(REVISION_DIR)/groups/repair_groups.txt

# the same report on release 1.1's routed top, the revision's before column
release-groups: eco-final
	$(call repair_groups_run,$(ECO_DIR)/final,$(ECO_DIR)/groups)
	cat $(ECO_DIR)/groups/repair_groups.txt

# the own checks and the hand-off on the revision's layout: the same targets as for the ECO,
# run on the revised top with the ECO's RTL and bench
REVISION_VARS = CHECK_TOP_FINAL=$(REVISION_DIR)/final CHECKS_DIR=$(REVISION_DIR)/checks VERIFY_DIR=$(REVISION_DIR)/verify \
    VERIFY_TOP_DEF=$(REVISION_DIR)/final/tcf.def TB_DIR=$(REVISION_DIR)/tb TB_RTL="$(ECO_FILES)" \
    TB_FILES="$(ECO_SOURCE)/tb/tcf_model.sv $(ECO_SOURCE)/tb/tcf_tb.sv" \
    IR_REPORTS="$(BUILD)/signoff/tcf_slice/report.json $(BUILD)/signoff/tcf_revision/report.json" \
    FLAT_TOP_FINAL=$(REVISION_DIR)/final FLAT_DIR=$(REVISION_DIR)/flat_timing \
    TOP_FINAL=$(REVISION_DIR)/final TOP_VIEW_DIR=$(REVISION_DIR)/views TOP_GDS_TARGET=revision-gds \
    HANDOFF_IR_DIR=$(REVISION_DIR)/checks/ir_report HANDOFF_STAMP=$(REVISION_DIR)/handoff.stamp \
    CONSTRAINT_DIR_tcf=$(REVISION_DIR)/constraints

.PHONY: $(addprefix revision-,$(ECO_CHECKS))
$(addprefix revision-,$(ECO_CHECKS)): eco-source
	$(MAKE) $(patsubst revision-%,%,$@) $(REVISION_VARS)

# the revised top held to its floorplan: rows, end boxes, spare clusters, repeaters and layers,
# on the placed top and again on the routed one for the repeaters' layers
.PHONY: check-floorplan-revision check-floorplan-revision-place check-floorplan-revision-selftest
check-floorplan-revision-place: revision-detail_place
	@mkdir -p $(REVISION_DIR)/checks
	set -o pipefail; DEF=$(REVISION_DIR)/detail_place/tcf.def VIEW_DIR=$(VIEW_DIR) taskset -c $(TOP_CPUS) openroad -exit -no_init \
	    scripts/check_revision_floorplan.tcl 2>&1 | tee $(REVISION_DIR)/checks/floorplan_detail_place.log

check-floorplan-revision: revision-final
	@mkdir -p $(REVISION_DIR)/checks
	set -o pipefail; for stage in detail_place final; do \
	    DEF=$(REVISION_DIR)/$$stage/tcf.def VIEW_DIR=$(VIEW_DIR) taskset -c $(TOP_CPUS) openroad -exit -no_init \
	        scripts/check_revision_floorplan.tcl 2>&1 | tee $(REVISION_DIR)/checks/floorplan_$$stage.log || exit 1; \
	done
	@echo "floorplan: pass"

check-floorplan-revision-selftest: revision-detail_place
	@mkdir -p $(REVISION_DIR)/checks
	set -o pipefail; DEF=$(REVISION_DIR)/detail_place/tcf.def VIEW_DIR=$(VIEW_DIR) taskset -c $(TOP_CPUS) openroad -exit -no_init \
	    scripts/check_revision_floorplan_selftest.tcl 2>&1 | tee $(REVISION_DIR)/checks/floorplan_selftest.log
	@echo "floorplan self-test: pass"

# every spare cell by cluster and master, and each spare flop's clock leaf and chain, on the
# routed top; the self-test moves one flop onto a gated clock and drops another cell's hold
SPARE_LEFS := $(ECO_LEFS) $(VIEW_DIR)/tcf_slice.lef
.PHONY: revision-spares revision-spare-dry-map
revision-spares: revision-final
	@mkdir -p $(REVISION_DIR)/spares
	ODB=$(REVISION_DIR)/final/tcf.odb REPORT=$(REVISION_DIR)/spares/report.txt VIEW_DIR=$(VIEW_DIR) \
	    $(call top_layout_run,scripts/spare_report.tcl,$(REVISION_DIR)/spares/report.log) > /dev/null
	SELFTEST=1 ODB=$(REVISION_DIR)/final/tcf.odb REPORT=$(REVISION_DIR)/spares/selftest.txt VIEW_DIR=$(VIEW_DIR) \
	    $(call top_layout_run,scripts/spare_report.tcl,$(REVISION_DIR)/spares/selftest.log) > /dev/null
	python3 scripts/spare_map.py --def $(REVISION_DIR)/final/tcf.def $(addprefix --lef ,$(SPARE_LEFS)) \
	    --out $(REVISION_DIR)/spares/spare_map.png
	@echo "spares: pass"

# the 1.1 change's cells and repair buffers mapped onto the north cluster, for the record; it
# needs the released top and the ECO laid out
revision-spare-dry-map: revision-final eco-final
	@mkdir -p $(REVISION_DIR)/spares
	python3 scripts/spare_dry_map.py --def $(REVISION_DIR)/final/tcf.def --cluster north \
	    --patch $(ECO_DIR)/netlist/patch.tcl --added $(ECO_DIR)/netlist/added.txt \
	    --patched $(ECO_DIR)/final/tcf.def --released $(TOP_DIR)/final/tcf.def \
	    --out $(REVISION_DIR)/spares/dry_map.txt

# the top's own standard-cell power at the workload and in the idle window, spares apart, from
# the instance powers of idle-power on the revision and on release 1.1
.PHONY: revision-top-power release-top-power
revision-top-power: revision-idle-power
	python3 scripts/top_power.py --workload $(REVISION_DIR)/checks/power/workload_instances.tsv \
	    --idle $(REVISION_DIR)/checks/power/idle_instances.tsv

release-top-power: eco-idle-power
	python3 scripts/top_power.py --workload $(ECO_DIR)/checks/power/workload_instances.tsv \
	    --idle $(ECO_DIR)/checks/power/idle_instances.tsv
