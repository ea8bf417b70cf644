# second top revision (release 1.4): the metal-only change's RTL synthesized and laid out anew, with
# a clock latency plan by register group, scan order by clock leaf, repeater trunks held to M5 to
# M7 and delay cells for hold. Its stages and settings are its own, in flow/revision2/.
REVISION2_DIR := $(BUILD)/tcf_revision2
REVISION2_NETLIST := $(CHANGE_DIR)/synth/tcf.v
REVISION2_COMMON := flow/revision2/settings.tcl flow/revision2/groups.tcl flow/revision2/hold.tcl flow/revision2/edges.tcl flow/revision2/ports.tcl flow/revision/rows.tcl tools/top_pnr.mk tools/layout_hooks.tcl

revision2_run = STAGE_DIR=$(REVISION2_DIR)/$(1) NETLIST=$(REVISION2_NETLIST) VIEW_DIR=$(VIEW_DIR) THREADS=$(TOP_THREADS) ECO_PASS=$(ECO_PASS) \
    $(call revision2_layout_run,$(2),$(REVISION2_DIR)/$(1)/log)

REVISION2_INPUTS_scan_swap := flow/top/scan_swap.tcl flow/scan.tcl flow/revision/spares.tcl rtl/tcf_pkg.sv
REVISION2_INPUTS_scan_stitch := flow/scan.tcl
REVISION2_INPUTS_cts := flow/top/corners.tcl $(VIEW_DIR)/tcf_slice_ff.lib
REVISION2_INPUTS_scan_order := flow/top/corners.tcl flow/scan.tcl $(VIEW_DIR)/tcf_slice_ff.lib
REVISION2_INPUTS_route_base := flow/top/corners.tcl $(VIEW_DIR)/tcf_slice_ff.lib
REVISION2_INPUTS_route_eco := flow/top/corners.tcl $(VIEW_DIR)/tcf_slice_ff.lib
REVISION2_INPUTS_route := flow/top/corners.tcl $(VIEW_DIR)/tcf_slice_ff.lib
REVISION2_INPUTS_final := flow/top/corners.tcl $(VIEW_DIR)/tcf_slice_tt.lib $(VIEW_DIR)/tcf_slice_ff.lib

# $(call revision2_stage,STAGE,PREVIOUS_TARGET,PREVIOUS_STAMP,SCRIPT)
define revision2_stage
.PHONY: revision2-$(1)
revision2-$(1): $(2) $$(TOP_VIEWS_TARGET)
	$$(call stage_run,$$(REVISION2_DIR)/$(1)/stamp,$(3) $(4) $$(TOP_COMMON) $$(REVISION2_COMMON) $$(REVISION2_INPUTS_$(1)) constraints/tcf.sdc $$(VIEW_FILES),$$(REVISION2_DIR)/$(1)/tcf.odb,$$(call revision2_run,$(1),$(4)))
endef

$(eval $(call revision2_stage,floorplan,change-synth,$(CHANGE_DIR)/synth/stamp,flow/top/floorplan.tcl))
$(eval $(call revision2_stage,grid,revision2-floorplan,$(REVISION2_DIR)/floorplan/stamp,flow/top/grid.tcl))
$(eval $(call revision2_stage,scan_swap,revision2-grid,$(REVISION2_DIR)/grid/stamp,flow/revision2/scan_swap.tcl))
$(eval $(call revision2_stage,global_place,revision2-scan_swap,$(REVISION2_DIR)/scan_swap/stamp,flow/revision2/global_place.tcl))
$(eval $(call revision2_stage,scan_stitch,revision2-global_place,$(REVISION2_DIR)/global_place/stamp,flow/revision2/scan_stitch.tcl))
$(eval $(call revision2_stage,repeaters,revision2-scan_stitch,$(REVISION2_DIR)/scan_stitch/stamp,flow/revision2/repeaters.tcl))
$(eval $(call revision2_stage,detail_place,revision2-repeaters,$(REVISION2_DIR)/repeaters/stamp,flow/revision2/detail_place.tcl))
$(eval $(call revision2_stage,cts,revision2-detail_place,$(REVISION2_DIR)/detail_place/stamp,flow/revision2/cts.tcl))
$(eval $(call revision2_stage,scan_order,revision2-cts,$(REVISION2_DIR)/cts/stamp,flow/revision2/scan_order.tcl))
$(eval $(call revision2_stage,route_base,revision2-scan_order,$(REVISION2_DIR)/scan_order/stamp,flow/revision2/route.tcl))
$(eval $(call revision2_stage,route_eco,revision2-route_base,$(REVISION2_DIR)/route_base/stamp,flow/revision2/timing_eco.tcl))
$(eval $(call revision2_stage,route,revision2-route_eco,$(REVISION2_DIR)/route_eco/stamp,flow/revision2/timing_eco.tcl))
revision2-route_eco: ECO_PASS = both
revision2-route: ECO_PASS = fast
# the stage that the final one reads: the route stage, or in the 1.2 GHz grade the class counter
# correction's route on it (flow/repair.mk)
REVISION2_FINAL_TARGET ?= revision2-route
REVISION2_FINAL_STAMP ?= $(REVISION2_DIR)/route/stamp
REVISION2_FINAL_SCRIPT ?= flow/top/final.tcl
$(eval $(call revision2_stage,final,$(REVISION2_FINAL_TARGET),$(REVISION2_FINAL_STAMP),$(REVISION2_FINAL_SCRIPT)))

.PHONY: revision2-place revision2-image revision2-final-image revision2-gds
revision2-place: revision2-detail_place

revision2-image: revision2-detail_place
	QT_QPA_PLATFORM=offscreen DEF=$(REVISION2_DIR)/detail_place/tcf.def VIEW_DIR=$(VIEW_DIR) IMAGE=$(REVISION2_DIR)/tcf_place.png \
	    taskset -c $(TOP_CPUS) openroad -exit -no_init flow/top/image.tcl

revision2-final-image: revision2-final
	QT_QPA_PLATFORM=offscreen DEF=$(REVISION2_DIR)/final/tcf.def VIEW_DIR=$(VIEW_DIR) IMAGE=$(REVISION2_DIR)/tcf_final.png \
	    taskset -c $(TOP_CPUS) openroad -exit -no_init flow/top/image.tcl

# GDS of the second revision, the slices' own GDS inside
revision2-gds: revision2-final tcf_slice-gds
	$(call stage_run,$(REVISION2_DIR)/final/gds.stamp,$(REVISION2_DIR)/final/tcf.def $(SLICE_GDS) $(VIEW_DIR)/tcf_slice.lef flow/top/stream.py,$(REVISION2_DIR)/final/tcf.gds,\
	    taskset -c $(TOP_CPUS) klayout -zz -r flow/top/stream.py -rd top_name=tcf -rd slice_name=tcf_slice \
	        -rd def_file=$(REVISION2_DIR)/final/tcf.def -rd gds_file=$(REVISION2_DIR)/final/tcf.gds \
	        -rd slice_lef=$(VIEW_DIR)/tcf_slice.lef -rd slice_gds=$(SLICE_GDS) 2>&1 | tee $(REVISION2_DIR)/final/stream.log)

# the second revision's whole sign-off, after the slice's, which its levels check reads
.PHONY: revision2-signoff
revision2-signoff: revision2-gds change-synth
	signoff run signoff/tcf_revision2.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tcf_revision2

# the own checks and the hand-off on the second revision's layout, with the metal-only change's
# RTL and bench, which give release 1.4's function
REVISION2_SOURCE ?= $(CHANGE_SOURCE)
REVISION2_FILES ?= $(CHANGE_FILES)
REVISION2_VARS = CHECK_TOP_FINAL=$(REVISION2_DIR)/final CHECKS_DIR=$(REVISION2_DIR)/checks VERIFY_DIR=$(REVISION2_DIR)/verify \
    VERIFY_TOP_DEF=$(REVISION2_DIR)/final/tcf.def TB_DIR=$(REVISION2_DIR)/tb TB_RTL="$(REVISION2_FILES)" \
    TB_FILES="$(REVISION2_SOURCE)/tb/tcf_model.sv $(REVISION2_SOURCE)/tb/tcf_tb.sv" \
    IR_REPORTS="$(BUILD)/signoff/tcf_slice/report.json $(BUILD)/signoff/tcf_revision2/report.json" \
    FLAT_TOP_FINAL=$(REVISION2_DIR)/final FLAT_DIR=$(REVISION2_DIR)/flat_timing \
    TOP_FINAL=$(REVISION2_DIR)/final TOP_VIEW_DIR=$(REVISION2_DIR)/views TOP_GDS_TARGET=revision2-gds \
    HANDOFF_IR_DIR=$(REVISION2_DIR)/checks/ir_report HANDOFF_STAMP=$(REVISION2_DIR)/handoff.stamp \
    CONSTRAINT_DIR_tcf=$(REVISION2_DIR)/constraints

.PHONY: $(addprefix revision2-,$(ECO_CHECKS))
$(addprefix revision2-,$(ECO_CHECKS)): change-source $(REVISION2_SOURCE_TARGET)
	$(MAKE) $(patsubst revision2-%,%,$@) $(REVISION2_VARS)

# the change's own bench runs on the second revision's final netlist
.PHONY: revision2-read-clear-netlist
revision2-read-clear-netlist: revision2-final change-source
	$(MAKE) bench-netlist NETLIST_TESTS=$(CHANGE_NETLIST_TESTS) $(REVISION2_VARS)
	@echo "read-clear netlist: pass"

# repair cells by group on the routed top
.PHONY: revision2-groups
revision2-groups: revision2-final
	$(call repair_groups_run,$(REVISION2_DIR)/final,$(REVISION2_DIR)/groups)
	cat $(REVISION2_DIR)/groups/repair_groups.txt

# clock arrival by register group against the latency plan, each corner in a run of its own
# $(call group_arrival_run,FINAL_DIR,REPORT_DIR,PLAN)
group_arrival_run = @mkdir -p $(2); set -o pipefail; status=0; for corner in slow fast; do \
    CORNER=$$corner DATABASE=$(1)/tcf.odb SPEF=$(1)/tcf.spef VIEW_DIR=$(VIEW_DIR) \
    SLICE_NETLIST=$(BUILD)/tcf_slice/final/tcf_slice.v PLAN=$(3) REPORT=$(2)/group_arrival_$$corner.txt THREADS=$(TOP_THREADS) \
    $(call top_layout_run,scripts/group_arrival.tcl,$(2)/group_arrival_$$corner.log) > /dev/null || status=1; \
    cat $(2)/group_arrival_$$corner.txt; done; exit $$status

.PHONY: revision2-group-arrival revision2-group-arrival-selftest
revision2-group-arrival: revision2-final
	$(call group_arrival_run,$(REVISION2_DIR)/final,$(REVISION2_DIR)/arrival,flow/revision2/settings.tcl)

revision2-group-arrival-selftest: revision2-final
	@mkdir -p $(REVISION2_DIR)/arrival/selftest
	set -o pipefail; CORNER=fast DATABASE=$(REVISION2_DIR)/final/tcf.odb SPEF=$(REVISION2_DIR)/final/tcf.spef VIEW_DIR=$(VIEW_DIR) \
	    SLICE_NETLIST=$(BUILD)/tcf_slice/final/tcf_slice.v PLAN=flow/revision2/settings.tcl \
	    REPORT=$(REVISION2_DIR)/arrival/selftest/group_arrival.txt THREADS=$(TOP_THREADS) \
	    $(call top_layout_run,scripts/group_arrival_selftest.tcl,$(REVISION2_DIR)/arrival/selftest/log) > /dev/null
	@echo "group arrival self-test: pass"

# worst hold by row at FF, on the trial tree with estimated wires and on the routed top
# $(call row_hold_run,DATABASE,SPEF,REPORT)
row_hold_run = @mkdir -p $(dir $(3)); set -o pipefail; DATABASE=$(1) $(if $(2),SPEF=$(2)) VIEW_DIR=$(VIEW_DIR) \
    REPORT=$(3) THREADS=$(TOP_THREADS) $(call top_layout_run,scripts/row_hold.tcl,$(basename $(3)).log) > /dev/null; cat $(3)

.PHONY: revision2-row-hold revision2-row-hold-cts
revision2-row-hold: revision2-final
	$(call row_hold_run,$(REVISION2_DIR)/final/tcf.odb,$(REVISION2_DIR)/final/tcf.spef,$(REVISION2_DIR)/arrival/row_hold.txt)

revision2-row-hold-cts: revision2-cts
	$(call row_hold_run,$(REVISION2_DIR)/cts/tcf.odb,,$(REVISION2_DIR)/arrival/row_hold_cts.txt)

# the planned repeaters' trunk wire by layer on the routed top; release 1.2's trunks, a third of
# them on M3, are the case that the report must fail
.PHONY: revision2-trunks revision2-trunks-selftest
revision2-trunks: revision2-final
	@mkdir -p $(REVISION2_DIR)/trunks
	python3 scripts/trunk_layers.py --def $(REVISION2_DIR)/final/tcf.def --report $(REVISION2_DIR)/trunks/trunk_layers.txt

revision2-trunks-selftest: revision-final
	@mkdir -p $(REVISION2_DIR)/trunks
	! python3 scripts/trunk_layers.py --def $(REVISION_DIR)/final/tcf.def --report $(REVISION2_DIR)/trunks/selftest.txt > /dev/null
	grep -q 'trunk layers: FAIL' $(REVISION2_DIR)/trunks/selftest.txt
	@echo "trunk layers self-test: pass"

# the crosstalk cures of a route stage by driver, place and length
# $(call cure_classes_run,CTS_DIR,ROUTE_BASE_DIR,REPORT_DIR)
cure_classes_run = @mkdir -p $(3); set -o pipefail; DATABASE=$(1)/tcf.odb REPAIRED=$(2)/tcf.odb \
    DETAILS=$(3)/cure_nets.tsv REPORT=$(3)/cure_classes.txt STAGE_DIR=$(3) VIEW_DIR=$(VIEW_DIR) THREADS=$(TOP_THREADS) \
    $(call top_layout_run,scripts/cure_classes.tcl,$(3)/cure_classes.log) > /dev/null

.PHONY: revision-cures
revision-cures: revision-route_base
	$(call cure_classes_run,$(REVISION_DIR)/cts,$(REVISION_DIR)/route_base,$(REVISION_DIR)/cures)
	cat $(REVISION_DIR)/cures/cure_classes.txt

# the spare cells: each spare flop's leaf and chain, the ties and the prefix, as for release 1.2
.PHONY: revision2-spares revision2-spare-dry-map
revision2-spares: revision2-final
	@mkdir -p $(REVISION2_DIR)/spares
	ODB=$(REVISION2_DIR)/final/tcf.odb REPORT=$(REVISION2_DIR)/spares/report.txt VIEW_DIR=$(VIEW_DIR) \
	    $(call top_layout_run,scripts/spare_report.tcl,$(REVISION2_DIR)/spares/report.log) > /dev/null
	SELFTEST=1 ODB=$(REVISION2_DIR)/final/tcf.odb REPORT=$(REVISION2_DIR)/spares/selftest.txt VIEW_DIR=$(VIEW_DIR) \
	    $(call top_layout_run,scripts/spare_report.tcl,$(REVISION2_DIR)/spares/selftest.log) > /dev/null
	python3 scripts/spare_map.py --def $(REVISION2_DIR)/final/tcf.def $(addprefix --lef ,$(SPARE_LEFS)) \
	    --out $(REVISION2_DIR)/spares/spare_map.png
	@echo "spares: pass"

# the 1.1 change's cells and repair buffers mapped onto the new north cluster
revision2-spare-dry-map: revision2-final eco-final
	@mkdir -p $(REVISION2_DIR)/spares
	python3 scripts/spare_dry_map.py --def $(REVISION2_DIR)/final/tcf.def --cluster north \
	    --patch $(ECO_DIR)/netlist/patch.tcl --added $(ECO_DIR)/netlist/added.txt \
	    --patched $(ECO_DIR)/final/tcf.def --released $(TOP_DIR)/final/tcf.def \
	    --out $(REVISION2_DIR)/spares/dry_map.txt

# the top's own standard-cell power at the workload and in the idle window, spares apart, and at
# the peak where that is the full load
.PHONY: revision2-top-power
revision2-top-power: revision2-idle-power
	$(MAKE) $(REVISION2_DIR)/checks/power/workload.summary $(REVISION2_VARS)
	python3 scripts/top_power.py --workload $(REVISION2_DIR)/checks/power/workload_instances.tsv \
	    --idle $(REVISION2_DIR)/checks/power/idle_instances.tsv \
	    $(if $(filter peak,$(POWER_LOAD)),--peak $(REVISION2_DIR)/checks/power/peak_instances.tsv)

# register groups and the top's scan chains on the routed top; the map is drawn even when the
# arrival rules fail at FF, since the groups are written before they are judged
.PHONY: revision2-group-map
revision2-group-map: revision2-final
	@mkdir -p $(REVISION2_DIR)/arrival
	rm -f $(REVISION2_DIR)/arrival/groups.tsv
	set -o pipefail; CORNER=fast DATABASE=$(REVISION2_DIR)/final/tcf.odb SPEF=$(REVISION2_DIR)/final/tcf.spef VIEW_DIR=$(VIEW_DIR) \
	    SLICE_NETLIST=$(BUILD)/tcf_slice/final/tcf_slice.v PLAN=flow/revision2/settings.tcl \
	    REPORT=$(REVISION2_DIR)/arrival/group_map_fast.txt GROUPS_OUT=$(REVISION2_DIR)/arrival/groups.tsv THREADS=$(TOP_THREADS) \
	    $(call top_layout_run,scripts/group_arrival.tcl,$(REVISION2_DIR)/arrival/group_map_fast.log) > /dev/null \
	    || echo "group map: the group arrival failed at FF, see $(REVISION2_DIR)/arrival/group_map_fast.log"
	python3 scripts/group_map.py --def $(REVISION2_DIR)/final/tcf.def $(addprefix --lef ,$(SPARE_LEFS)) \
	    --groups $(REVISION2_DIR)/arrival/groups.tsv --out $(REVISION2_DIR)/tcf_groups.png

# the same report after each repair step on the routed top: the route stage's repair (its database
# with the extraction that the first ECO pass starts from), the first ECO pass and the second
.PHONY: revision2-group-arrival-steps
revision2-group-arrival-steps: revision2-final
	@mkdir -p $(REVISION2_DIR)/arrival/steps
	set -o pipefail; status=0; for step in route_base:route_eco route_eco:route; do \
	    for corner in slow fast; do \
	        CORNER=$$corner DATABASE=$(REVISION2_DIR)/$${step%%:*}/tcf.odb SPEF=$(REVISION2_DIR)/$${step#*:}/base.spef VIEW_DIR=$(VIEW_DIR) \
	        SLICE_NETLIST=$(BUILD)/tcf_slice/final/tcf_slice.v PLAN=flow/revision2/settings.tcl \
	        REPORT=$(REVISION2_DIR)/arrival/steps/$${step%%:*}_$$corner.txt THREADS=$(TOP_THREADS) \
	        $(call top_layout_run,scripts/group_arrival.tcl,$(REVISION2_DIR)/arrival/steps/$${step%%:*}_$$corner.log) > /dev/null || status=1; \
	        echo "$${step%%:*} $$corner: $$(tail -n 1 $(REVISION2_DIR)/arrival/steps/$${step%%:*}_$$corner.txt)"; \
	    done; done; exit $$status
