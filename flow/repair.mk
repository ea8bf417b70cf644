# Release 1.5.1: the class counter correction as an ECO on the 1.2 GHz grade's routed top. The
# grade lays its top out from release 1.5's RTL as before; the corrected RTL (the metal-only
# change's sources with eco/speed_grade_repair/*.patch) is synthesized apart, and the cones of
# the endpoints that it changes are patched into the routed database, placed and routed, before
# the grade's final stage (flow/grade/top_final.tcl). Run in the grade's folder: make
# grade-repair-route, grade-repair-synth.
REPAIR_DIR := $(BUILD)/repair
REPAIR_SOURCE := $(REPAIR_DIR)/src
REPAIR_PATCHES := $(sort $(wildcard eco/speed_grade_repair/*.patch))
REPAIR_FILES = $(patsubst $(CHANGE_SOURCE)/%,$(REPAIR_SOURCE)/%,$(CHANGE_FILES))
REPAIR_BASE := $(REVISION2_DIR)/route
REPAIR_LEAF_ROOM ?= 4

.PHONY: repair-source
repair-source: change-source
	$(call stage_run,$(REPAIR_SOURCE)/stamp,$(CHANGE_SOURCE)/stamp $(REPAIR_PATCHES),$(REPAIR_SOURCE)/rtl/tcf.sv,\
	    { rm -rf $(REPAIR_SOURCE)/rtl $(REPAIR_SOURCE)/tb && mkdir -p $(REPAIR_SOURCE) && \
	    cp -r $(CHANGE_SOURCE)/rtl $(CHANGE_SOURCE)/tb $(REPAIR_SOURCE)/ && \
	    for patch in $(REPAIR_PATCHES); do \
	        patch -d $(REPAIR_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	    done; })

# scripted stages on the routed top, each saving its own database
repair_run = STAGE_DIR=$(REPAIR_DIR)/$(1) VIEW_DIR=$(VIEW_DIR) THREADS=$(TOP_THREADS) RELEASE_DATABASE=$(REPAIR_BASE)/tcf.odb \
    PATCH=$(REPAIR_DIR)/netlist/patch.tcl LEAF_ROOM=$(REPAIR_LEAF_ROOM) $(call top_layout_run,$(2),$(REPAIR_DIR)/$(1)/$(3))

# the patch: the corrected netlist's cones of the endpoints that differ, rebuilt back to their
# starting registers and ports, with the slices' scan inputs left to the scan port registers.
# Cones that stop at routed nets which carry the same values in random simulation left a
# difference that the equivalence proof found, and every count and update register takes its new
# cone, since that simulation missed the one difference at the top bit of a latched count.
REPAIR_INPUTS_netlist := $(REPAIR_BASE)/stamp $(REPAIR_DIR)/synth/stamp scripts/eco_cones.py flow/repair.mk \
    flow/grade/repair_released.tcl flow/grade/repair_netlist.tcl flow/scan.tcl
REPAIR_INPUTS_place := $(REPAIR_DIR)/netlist/stamp flow/eco/place.tcl flow/scan.tcl constraints/tcf.sdc flow/repair.mk
REPAIR_INPUTS_route := $(REPAIR_DIR)/place/stamp flow/grade/repair_route.tcl flow/top/corners.tcl flow/revision2/settings.tcl \
    constraints/tcf.sdc tools/top_pnr.mk

.PHONY: repair-netlist repair-place repair-route
repair-netlist: revision2-route repair-synth
	$(call stage_run,$(REPAIR_DIR)/netlist/stamp,$(REPAIR_INPUTS_netlist) $(TOP_COMMON) $(VIEW_FILES),$(REPAIR_DIR)/netlist/tcf.odb,\
	    { $(call repair_run,netlist,flow/grade/repair_released.tcl,released.log) > /dev/null && \
	    python3 scripts/eco_cones.py --released $(REPAIR_DIR)/netlist/released.v --new $(REPAIR_DIR)/synth/tcf.v \
	        $(addprefix --lef ,$(ECO_LEFS) $(VIEW_DIR)/tcf_slice.lef) --liberty "$(ECO_LIBERTY)" \
	        --reuse starts --changed 'u_counters.latched*' --changed 'u_counters.running*' \
        --changed 'u_counters.update_number*' --hold scan_en=0 --hold test_mode=0 --kept-port 'scan_out*' \
        --kept-pin 'u_slice*/scan_in*' \
	        --out $(REPAIR_DIR)/netlist/patch.tcl --report $(REPAIR_DIR)/netlist/cones.txt && \
	    $(call repair_run,netlist,flow/grade/repair_netlist.tcl,log); })

repair-place: repair-netlist
	$(call stage_run,$(REPAIR_DIR)/place/stamp,$(REPAIR_INPUTS_place) $(TOP_COMMON) $(VIEW_FILES),$(REPAIR_DIR)/place/tcf.odb,\
	    $(call repair_run,place,flow/eco/place.tcl,log))

repair-route: repair-place
	$(call stage_run,$(REPAIR_DIR)/route/stamp,$(REPAIR_INPUTS_route) $(TOP_COMMON) $(VIEW_FILES),$(REPAIR_DIR)/route/tcf.odb,\
	    $(call repair_run,route,flow/grade/repair_route.tcl,log))
